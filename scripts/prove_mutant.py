#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time

BUDGET_S = 900
MAX_JOBS = 4

# KIT CELLS AND MACROS
# The clock gate is modelled as a latch so that the clock stays a free input.
# Macros are cut out: their outputs become inputs shared by both copies and
# their inputs become compared outputs, so a change at a macro pin counts.
CELLS = """
module AO22x1_ASAP7_75t_L(output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_L(output Y, input A);
  assign Y = ~A;
endmodule
module ICGx1_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
(* blackbox *)
module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in,
                       input [31:0] wd_in, output [31:0] rd_out);
endmodule
(* blackbox *)
module fakeregfile_64x64(input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
                         input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in,
                         input [63:0] wmask_in);
endmodule
"""

SELECT = re.compile(r"^module signoff_select\(output \[(\d+):0\] on\);.*?^endmodule\n", re.M | re.S)


def copy_design(run_dir, out_dir):
    text = open(os.path.join(run_dir, "mutated.v")).read()
    found = SELECT.search(text)
    if not found:
        sys.exit(f"prove_mutant: no mutant select module in {run_dir}/mutated.v")
    with open(os.path.join(out_dir, "design.v"), "w") as f:
        f.write(SELECT.sub("", text))
    with open(os.path.join(out_dir, "cells.v"), "w") as f:
        f.write(CELLS)
    return int(found.group(1)) + 1


def select_file(path, width, number):
    value = 0 if number is None else 1 << number
    with open(path, "w") as f:
        f.write(f"module signoff_select(output [{width - 1}:0] on);\n"
                f"  assign on = {width}'h{value:x};\n"
                "endmodule\n")


# one flattened copy: read, flatten, cut the macros out
def read_copy(name, select):
    return f"""
read_verilog -sv -mem2reg design.v cells.v {select}
hierarchy -top pimc
proc
flatten
expose -evert t:fakeram7_256x32 t:fakeregfile_64x64
hierarchy -top pimc -purge_lib
setattr -unset init
setundef -undriven -zero
opt_clean
rename pimc {name}
"""


def run_logged(command, log, cwd):
    start = time.monotonic()
    with open(log, "w") as f:
        proc = subprocess.Popen(command, cwd=cwd, stdout=f, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
        try:
            _, status, usage = os.wait4(proc.pid, 0)
            proc.returncode = os.waitstatus_to_exitcode(status)
        except KeyboardInterrupt:
            proc.kill()
            raise
    return proc.returncode, time.monotonic() - start, usage.ru_utime + usage.ru_stime


def build_reference(out_dir, width):
    select_file(os.path.join(out_dir, "select_ref.v"), width, None)
    script = read_copy("gold", "select_ref.v") + "write_rtlil gold.il\n"
    with open(os.path.join(out_dir, "gold.ys"), "w") as f:
        f.write(script)
    code, _, _ = run_logged(["yosys", "-q", "-l", "gold.log", "gold.ys"],
                            os.path.join(out_dir, "gold.out"), out_dir)
    if code != 0 or not os.path.exists(os.path.join(out_dir, "gold.il")):
        sys.exit(f"prove_mutant: the reference model failed, see {out_dir}/gold.log")


def prove(out_dir, width, number, budget_s):
    work = os.path.join(out_dir, str(number))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    select_file(os.path.join(work, "select.v"), width, number)

    # sequential miter, every clock and reset a free input
    script = read_copy("gate", os.path.join(work, "select.v")) + f"""
read_rtlil gold.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
setundef -zero -init
clk2fflogic
techmap
opt -fast
setundef -undriven -zero
setundef -zero -init
dffunmap
aigmap
write_aiger -zinit {work}/miter.aig
"""
    with open(os.path.join(work, "miter.ys"), "w") as f:
        f.write(script)
    code, model_s, model_cpu = run_logged(["yosys", "-q", "-l", os.path.join(work, "miter.log"),
                                           os.path.join(work, "miter.ys")],
                                          os.path.join(work, "miter.out"), out_dir)
    if code != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        return number, "error", f"miter not built (exit {code})", model_s, model_cpu

    # equivalence by induction, interpolation and PDR; BMC for a difference
    left = max(60, int(budget_s - model_s))
    abc = (f"read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; "
           f"dprove -v -T {left}")
    code, proof_s, proof_cpu = run_logged(["timeout", "--signal=KILL", str(left + 30),
                                           "yosys-abc", "-c", abc],
                                          os.path.join(work, "proof.log"), work)
    seconds, cpu = model_s + proof_s, model_cpu + proof_cpu
    log = open(os.path.join(work, "proof.log")).read()
    if code == 137 or code == -9:
        return number, "undecided", f"budget of {budget_s} s reached", seconds, cpu
    if code != 0:
        return number, "error", f"ABC exit {code}", seconds, cpu
    if re.search(r"was asserted in frame|networks are not equivalent", log, re.I):
        frame = re.search(r"asserted in frame (\d+)", log)
        step = frame.group(1) if frame else "?"
        return number, "differs", f"an output differs at step {step}", seconds, cpu
    if re.search(r"Networks are equivalent|Property proved", log):
        return number, "equivalent", "no output differs in any reachable state", seconds, cpu
    if re.search(r"UNDECIDED|undecided|Timeout|[Tt]ime ?out", log):
        return number, "undecided", f"no verdict within {budget_s} s", seconds, cpu
    return number, "error", "no result line in the ABC log", seconds, cpu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="mutants folder of a sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=BUDGET_S, help="seconds for each mutant")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("numbers", type=int, nargs="+")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "timeout"):
        if not shutil.which(tool):
            sys.exit(f"prove_mutant: {tool} not found")
    listed = {}
    with open(os.path.join(args.run, "mutants.csv")) as f:
        for row in csv.DictReader(f):
            listed.setdefault(int(row["number"]), row)
    for number in args.numbers:
        if number not in listed:
            sys.exit(f"prove_mutant: mutant {number} is not in {args.run}/mutants.csv")

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    width = copy_design(args.run, out_dir)
    build_reference(out_dir, width)

    results = []
    jobs = max(1, min(args.jobs, MAX_JOBS))
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(prove, out_dir, width, n, args.budget) for n in args.numbers]
        for future in concurrent.futures.as_completed(futures):
            number, verdict, detail, seconds, cpu = future.result()
            print(f"MUTANT {number}: {verdict}, {detail} ({seconds:.0f} s wall, {cpu:.0f} s CPU)", flush=True)
            results.append((number, verdict, detail, round(seconds), round(cpu), listed[number]["verdict"]))

    results.sort()
    with open(os.path.join(out_dir, "results.csv"), "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["number", "verdict", "detail", "wall_s", "cpu_s", "bench"])
        writer.writerows(results)
    # undecided and error fail as a difference does
    failed = [r[0] for r in results if r[1] != "equivalent"]
    if failed:
        print(f"PROVE_MUTANT FAIL: not proved equivalent: {' '.join(map(str, failed))}")
        sys.exit(1)
    print("PROVE_MUTANT PASS")


if __name__ == "__main__":
    main()
