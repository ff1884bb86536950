-nospecify
--top pimc_scan_tb
../../rtl/models/fakeram7_256x32.sv
../../rtl/models/fakeregfile_64x64.sv
../../tests/checks/pimc_scan_tb.sv
