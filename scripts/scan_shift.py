#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain order written by flow/scan_stitch.tcl")
parser.add_argument("--work", required=True, help="folder for the run-time cell models, the build and the log")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
arguments = parser.parse_args()

for path in (arguments.netlist, arguments.chains):
    if not os.path.isfile(path):
        sys.exit(f"scan_shift: {path} is missing")
os.makedirs(arguments.work, exist_ok=True)

# chain lengths
lengths = collections.Counter()
with open(arguments.chains) as chains:
    for line in chains:
        chain, position, name, kind, clock = line.rstrip("\n").split("\t")
        if kind == "flop":
            lengths[int(chain)] += 1
if sorted(lengths) != list(range(16)):
    sys.exit(f"scan_shift: {arguments.chains} names chains {sorted(lengths)}, not 0 to 15")

# cell models
# The kit ships RVT models only, so the LVT and SLVT cells are run-time copies
# with the suffix changed. Every register and latch output also gets 20 ps
# from its clock, because in a zero-delay run a flop behind more buffers or a
# clock gate would otherwise take the value that its neighbour launched on the
# same edge.
kit = os.path.join(arguments.flow_home, "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(kit, "empty.v")]
if len(sources) != 6:
    sys.exit(f"scan_shift: expected five cell model files and empty.v in {kit}, found {sources}")
output_buffer = re.compile(r"^(\tbuf) (\((?:Q|QN), int_fwire_\w+\);)$", re.M)
models = os.path.join(arguments.work, "cells.v")
with open(models, "w") as out:
    for flavour in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "_SEQ_" in source:
                text = output_buffer.sub(r"\1 #0.02 \2", text)
            out.write(text)
            out.write("\n")

# build
design_root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
bench = os.path.join(design_root, "tests/scan/scan_shift_tb.sv")
macro_models = sorted(glob.glob(os.path.join(design_root, "models/*.sv")))
simulation = os.path.join(arguments.work, "scan_shift.vvp")
build_log = os.path.join(arguments.work, "build.log")
start = time.time()
with open(build_log, "w") as log:
    built = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation,
                            bench, arguments.netlist, models] + macro_models, stdout=log, stderr=subprocess.STDOUT)
if built.returncode != 0:
    print(open(build_log).read()[-3000:])
    sys.exit(f"scan_shift: iverilog failed, see {build_log}")
print(f"scan_shift build {time.time() - start:.0f} s")

# run
run_log = os.path.join(arguments.work, "run.log")
start = time.time()
plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(16)]
with open(run_log, "w") as log:
    ran = subprocess.run(["vvp", "-n", simulation] + plusargs, stdout=log, stderr=subprocess.STDOUT)
print(f"scan_shift run {time.time() - start:.0f} s")
report = open(run_log).read()
for line in report.splitlines():
    if line.startswith(("chain ", "scan_out", "SCAN SHIFT")):
        print(line)
if ran.returncode != 0 or "SCAN SHIFT PASS" not in report or "SCAN SHIFT FAIL" in report:
    sys.exit(f"scan_shift: fail, see {run_log}")
