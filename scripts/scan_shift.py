# =============================================================================
# scan_shift.py   Shift simulation of every scan chain
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

import cell_models
from cell_models import fail

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
MARGIN = 16
MAX_CYCLES = 65536

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Recorded chains
# -----------------------------------------------------------------------------

if not os.path.isfile(args.chains):
    fail(f"chain file {args.chains} is missing")
chains = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        continue
    match = re.match(r"^(\d+)\s+(clk|ring_clk)\s+(\d+)\s+([01])\s+\S+\s+\S+\s*$", line)
    if not match:
        fail(f"unparsed line in {args.chains}: {line.rstrip()}")
    chain, clock, length, inverted = match.groups()
    if int(chain) in chains:
        fail(f"chain {chain} is listed twice in {args.chains}")
    chains[int(chain)] = (clock, int(length), int(inverted))
if sorted(chains) != list(range(CHAINS)):
    fail(f"{args.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")

if not os.path.isfile(args.netlist):
    fail(f"netlist {args.netlist} is missing")
cell_models.check_flop_flavours(args.netlist)

# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

# Every chain gets the same sequence: a walking one that gives the length,
# then 64 bits of 0011 repeated. Zeros follow for one chain length, so that
# every bit shifted in passes every flop and comes out.
window = max(length for _, length, _ in chains.values()) + MARGIN
walk_start = MARGIN // 2
pattern = [0] * walk_start + [1] + [0] * (MARGIN // 2) + [(cycle >> 1) & 1 for cycle in range(64)]
pattern += [0] * window
cycles = len(pattern)
if cycles > MAX_CYCLES:
    fail(f"{cycles} shift cycles exceed the testbench's {MAX_CYCLES}")

os.makedirs(args.work, exist_ok=True)
stimulus_file = os.path.join(args.work, "stimulus.hex")
trace_file = os.path.join(args.work, "trace.txt")
with open(stimulus_file, "w") as handle:
    for bit in pattern:
        handle.write(f"{0xFFFF if bit else 0:04x}\n")
if os.path.exists(trace_file):
    os.remove(trace_file)

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# Icarus shifts 147,000 cells at 0.2 to 0.3 s a cycle. Verilator was still
# building the same netlist after 40 minutes.
image = os.path.join(args.work, "scan_shift.vvp")
files = [os.path.join(SCRIPTS, "scan_shift_tb.sv"), args.netlist] + cell_models.model_files(args.work)
build = ["iverilog", "-g2012", f"-Pscan_shift_tb.MAX_CYCLES={MAX_CYCLES}", "-s", "scan_shift_tb", "-o", image] + files
result = subprocess.run(build, capture_output=True, text=True)
with open(os.path.join(args.work, "build.log"), "w") as log:
    log.write(result.stdout + result.stderr)
unexpected = cell_models.unexpected_messages(result.stdout + result.stderr)
if result.returncode != 0 or unexpected:
    print("\n".join(unexpected[:10]))
    fail(f"Icarus could not build the netlist, see {args.work}/build.log")

run = ["vvp", "-n", image, f"+stimulus={stimulus_file}", f"+trace={trace_file}", f"+cycles={cycles}"]
try:
    result = subprocess.run(run, capture_output=True, text=True, timeout=3600)
except subprocess.TimeoutExpired:
    fail("the shift simulation ran out of time")
with open(os.path.join(args.work, "run.log"), "w") as log:
    log.write(result.stdout + result.stderr)
for line in (result.stdout + result.stderr).splitlines():
    if line.strip() and line != f"SCAN DONE {cycles} cycles" and not re.match(r"^\S+:\d+: \$finish called at", line):
        fail(f"unexpected simulator output: {line}")
if result.returncode != 0 or f"SCAN DONE {cycles} cycles" not in result.stdout:
    fail(f"the shift simulation did not finish, see {args.work}/run.log")

trace = []
for line in open(trace_file):
    if not re.fullmatch(r"[01xXzZ]{16}\n", line):
        fail(f"unparsed trace line {line.rstrip()}")
    trace.append(line.strip().lower())
if len(trace) != cycles:
    fail(f"the trace holds {len(trace)} cycles, not {cycles}")

# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

# scan_out after cycle t shows the bit shifted in at t - length, inverted
# when the chain has an odd number of flops.
def bit(word, chain):
    value = word[15 - chain]
    return int(value) if value in "01" else value


failures = 0
for chain in range(CHAINS):
    clock, length, inverted = chains[chain]
    outputs = [bit(word, chain) for word in trace]

    # The chain starts unknown, so the first change between two known bits
    # is the walking one.
    measured = None
    for cycle in range(walk_start + 1, walk_start + window + 1):
        known = outputs[cycle] in (0, 1) and outputs[cycle - 1] in (0, 1)
        if known and outputs[cycle] != outputs[cycle - 1]:
            measured = cycle - walk_start
            break

    mismatches = []
    for cycle in range(length, cycles):
        if outputs[cycle] != pattern[cycle - length] ^ inverted:
            mismatches.append(cycle)

    good = not mismatches and measured == length
    failures += not good
    found = "none" if measured is None else measured
    print(f"{'PASS' if good else 'FAIL'}  chain {chain:2d}  {clock:<8}  length {length:5d}  measured {found:>5}"
          f"  inverted {inverted}  mismatches {len(mismatches):5d} of {cycles - length}")
    if mismatches:
        print(f"      first mismatch in cycle {mismatches[0]}")

print(f"{'FAIL' if failures else 'PASS'}  scan_shift  {CHAINS - failures} of {CHAINS} chains shift {cycles} cycles correctly")
sys.exit(1 if failures else 0)
