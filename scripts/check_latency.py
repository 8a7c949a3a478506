#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# exact values, in clk edges
EXPECTED = {
    "request_latency_cycles": 4,
    "response_latency_cycles": 3,
    "pass_latency_cycles": 1,
    "credit_return_cycles": 1,
}

# The macro models are those of the tile's sign-off configuration. The clock
# gate cell has no Verilog model in the PDK's _L library, so a latch model of
# its function stands in.
MACRO_MODELS = [
    "models/fakeregfile_128x64.v",
    "models/fakeregfile_32x46.v",
    "models/pmc_bond_array.sv",
]

CLOCK_GATE = """module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
    reg enable_latch;
    always @*
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def build(build_dir, jobs):
    with open(os.path.join(ROOT, "designs/pmc_tile.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    os.makedirs(build_dir, exist_ok=True)
    models = os.path.join(build_dir, "models.sv")
    with open(models, "w") as handle:
        for path in MACRO_MODELS:
            handle.write('`include "%s"\n' % os.path.join(ROOT, path))
        handle.write(CLOCK_GATE)

    # packages first, then the macro models ahead of the RTL's black-box stub
    packages = [f for f in bench["files"] if f.endswith("_pkg.sv") or "model/" in f]
    others = [f for f in bench["files"] if f not in packages]
    files = packages + [models] + design["files"] + others
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
               "--Mdir", os.path.join(build_dir, "obj"), "-o", "bench"]
    command += ["-I" + os.path.join(ROOT, d) for d in ["tb", "model", "rtl/common", "rtl/slice", "rtl/tile"]]
    command += [f if os.path.isabs(f) else os.path.join(ROOT, f) for f in files]
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("check_latency: Verilator build failed, see %s" % os.path.join(build_dir, "build.log"))
    return os.path.join(build_dir, "obj", "bench")


def run(binary, build_dir, plusargs):
    log_path = os.path.join(build_dir, "latency.log")
    command = [binary, "+test=latency"] + plusargs + ["+period_ns=1.111"]
    with open(log_path, "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    return log_path


def check(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)

    failed = False
    for name, value in EXPECTED.items():
        seen = figures.get(name)
        if seen is None:
            print("FAIL %s: no FIGURE line" % name)
            failed = True
        elif not re.fullmatch(r"-?\d+", seen) or int(seen) != value:
            print("FAIL %s: %s, expected exactly %d" % (name, seen, value))
            failed = True
        else:
            print("pass %s: %s" % (name, seen))

    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(v.startswith("BENCH FAIL") for v in verdicts):
        print("FAIL bench: the latency run did not end with BENCH PASS (%s)" % (verdicts[-1] if verdicts else "no verdict"))
        failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check the latency figures of the tile testbench against the Interface manual.")
    parser.add_argument("--log", help="check this log of the latency run instead of running the bench")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/bench/latency"), help="build directory")
    parser.add_argument("--jobs", type=int, default=1, help="Verilator build threads")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the run")
    arguments = parser.parse_args()

    if arguments.log:
        log_path = arguments.log
    else:
        binary = build(arguments.build, arguments.jobs)
        log_path = run(binary, arguments.build, arguments.plusargs)
    print("log: %s" % log_path)
    if check(log_path):
        print("LATENCY FAIL")
        return 1
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
