# =============================================================================
# xcheck.py   Four-state reset check of the control outputs
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

import cell_models
from cell_models import fail

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CONTROL_OUTPUTS = ["host_db_ready", "host_rreq_valid", "host_rdata_credit", "host_wr_valid", "host_wack_ready",
                   "tx_cmd_valid", "tx_cpl_ready", "tx_msix_valid", "ring_out"]
CHECK_CYCLES = 200

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--work", required=True)
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------

if not os.path.isfile(args.netlist):
    fail(f"netlist {args.netlist} is missing")
cell_models.check_flop_flavours(args.netlist)

text = open(args.netlist).read()
top = re.search(r"^\s*module\s+txe\s*\((.*?)^\s*endmodule", text, re.S | re.M)
if not top:
    fail(f"{args.netlist} holds no module txe")
outputs = set(re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", top.group(1), re.M))
missing = [name for name in CONTROL_OUTPUTS if name not in outputs]
if missing:
    fail(f"{args.netlist} lacks the outputs {' '.join(missing)}")
del text, top

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# The RTL stops Icarus 13 with an internal assertion on the string compare in
# txe_sram_1rw, so the synthesised or final netlist is simulated instead.
os.makedirs(args.work, exist_ok=True)
image = os.path.join(args.work, "xcheck.vvp")
files = [os.path.join(SCRIPTS, "xcheck_tb.sv"), args.netlist] + cell_models.model_files(args.work)
build = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image] + files
result = subprocess.run(build, capture_output=True, text=True)
with open(os.path.join(args.work, "build.log"), "w") as log:
    log.write(result.stdout + result.stderr)
unexpected = cell_models.unexpected_messages(result.stdout + result.stderr)
if result.returncode != 0 or unexpected:
    print("\n".join(unexpected[:10]))
    fail(f"Icarus could not build the netlist, see {args.work}/build.log")

try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=1200)
except subprocess.TimeoutExpired:
    fail("the simulation ran out of time")
with open(os.path.join(args.work, "run.log"), "w") as log:
    log.write(result.stdout + result.stderr)

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

done = None
reports = []
for line in (result.stdout + result.stderr).splitlines():
    if line.startswith("XCHECK UNKNOWN"):
        reports.append(line)
    elif line.startswith("XCHECK DONE"):
        done = re.fullmatch(r"XCHECK DONE (\d+) samples (\d+) unknown", line)
    elif line.strip() and not re.match(r"^\S+:\d+: \$finish called at", line):
        fail(f"unexpected simulator output: {line}")
if result.returncode != 0 or not done:
    fail(f"the simulation did not finish, see {args.work}/run.log")

samples, unknown = int(done.group(1)), int(done.group(2))
for line in reports:
    print(f"      {line}")
good = samples == CHECK_CYCLES and unknown == 0
print(f"{'PASS' if good else 'FAIL'}  xcheck  {unknown} unknown values on {len(CONTROL_OUTPUTS)} control outputs"
      f" over {samples} cycles after reset")
sys.exit(0 if good else 1)
