{
  "top": "pimc",
  "files": [
    "rtl/pimc_engine_map.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_clock_mux.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_sram_sp.sv",
    "rtl/pimc_sram_rf.sv",
    "rtl/pimc_stream_in.sv",
    "rtl/pimc_align_line.sv",
    "rtl/pimc_basis.sv",
    "rtl/pimc_output_stage.sv",
    "rtl/pimc_ring_node.sv",
    "rtl/pimc_ring_cdc.sv",
    "rtl/pimc_regfile.sv",
    "rtl/pimc_mbist.sv",
    "rtl/pimc_sample_ctrl.sv",
    "rtl/pimc_monitor.sv",
    "rtl/pimc_rescue.sv",
    "rtl/pimc_engine_program.sv",
    "rtl/pimc_sequencer.sv",
    "rtl/pimc_recip.sv",
    "rtl/pimc_scalar_shift.sv",
    "rtl/pimc_scalar_round.sv",
    "rtl/pimc_scalar_norm2.sv",
    "rtl/pimc_scalar_norm.sv",
    "rtl/pimc_scalar.sv",
    "rtl/pimc_regressor.sv",
    "rtl/pimc_lane.sv",
    "rtl/pimc_engine.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_scan",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_ring_master.sv",
      "tb/pimc_stream_source.sv",
      "tb/pimc_stream_sink.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=back_to_back +seed=2",
      "+test=delay_limits +seed=3",
      "+test=rollback +case=rollback,repeat,drift +replay +seed=4",
      "+test=windows +case=power_window,muted +seed=5",
      "+test=stopped +replay +seed=7",
      "+test=overrun +case=overrun,exact_basis,negative_shift +seed=8",
      "+test=ring +seed=9",
      "+test=resets +case=back_to_back +samples=160 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=bist +seed=11",
      "+test=bist +seed=12 +bist_fault=u_line1 +bist_expect=002",
      "+test=bist +seed=13 +bist_fault=u_ckpt +bist_fault_bit=37 +bist_fault_value=0 +bist_expect=0a8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pimc_func.sdc",
      "flow/pimc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
