# =============================================================================
# targets.py   Area, cell-mix and clock targets of a database
# =============================================================================

import argparse
import os
import re
import sys

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# =============================================================================
# Targets
# =============================================================================

UTILIZATION_PCT   = 54.0     # cells and macros over the core at the start
UTILIZATION_TOL   = 0.25     # points, for rounding the core to rows and sites
ASPECT            = 1.6      # core width over height
ASPECT_TOLERANCE  = 0.01     # relative
SLVT_SHARE_PCT    = 28.0     # of all cells, at most
HOLD_AREA_PCT     = 10.0     # of the standard-cell area, below
INSERTION_PS      = 350.0
SKEW_PS           = 80.0
TREE_FANOUT       = 100      # a clock net with more sinks means no tree yet
MODES             = {"func": "flow/sdc/txe_func.sdc", "shift": "flow/sdc/txe_shift.sdc"}
GROUPS            = ["all", "flops", "macros", "ports"]

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/3_place.odb")
parser.add_argument("--stage", default="")
parser.add_argument("--pending", default=os.path.join(ROOT, "signoff", "pending"))
parser.add_argument("--spef-dir", default="",
                    help="folder with txe_slow.spef and txe_fast.spef extracted from the database")
args = parser.parse_args()

failed = False


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0]:
            continue
        if len(fields) < 2:
            sys.exit(f"FAIL  {path} has a row without a reason: {line.strip()}")
        rows[fields[0]] = fields[1].strip()
    return rows


pending = read_pending(args.pending)


# A pending row turns a failed item into PENDING, and fails an item that
# passes, because the row must then be removed.
def report(name, passed, value, limit):
    global failed
    if name in pending:
        verdict = "FAIL" if passed else "PENDING"
    else:
        verdict = "PASS" if passed else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict:<8} {name:<30} {value:>12} {limit:>10}")
    if name in pending and passed:
        print(f"note: {name} passes, but signoff/pending still holds a row for it")


# =============================================================================
# Database
# =============================================================================

if not os.path.isfile(args.database):
    sys.exit(f"FAIL  database {args.database} is missing")
tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL  no block in {args.database}")
print(f"note: {args.database}")

# =============================================================================
# Area and cell mix
# =============================================================================

core = block.getCoreArea()
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
cell_area = 0
macro_area = 0
hold_area = 0
cells = 0
slvt_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP") \
            or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
        continue
    cells += 1
    cell_area += area
    if master.getName().endswith("_ASAP7_75t_SL"):
        slvt_cells += 1
    if re.search(r"(^|/)hold\d+$", inst.getName()):
        hold_area += area
if cells == 0 or core_area == 0:
    sys.exit(f"FAIL  {args.database} holds no cells or no core")

# The target is the starting utilization, which the floorplan sets from the
# area after the scan swap. Later stages add repair, hold and clock buffers,
# so their figure is printed and not judged.
utilization = 100.0 * (cell_area + macro_area) / core_area
if args.stage == "floorplan":
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOL, f"{utilization:.2f}%",
           f"{UTILIZATION_PCT:g}%")
else:
    print(f"note: utilization {utilization:.2f}%, judged at stage floorplan only")

aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
report("aspect", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, f"{aspect:.4f}", f"{ASPECT:g}")

slvt_share = 100.0 * slvt_cells / cells
report("slvt_share", slvt_share <= SLVT_SHARE_PCT, f"{slvt_share:.2f}%", f"{SLVT_SHARE_PCT:g}%")

hold_share = 100.0 * hold_area / cell_area
report("hold_buffer_area", hold_share < HOLD_AREA_PCT, f"{hold_share:.2f}%", f"{HOLD_AREA_PCT:g}%")

# =============================================================================
# Clock tree
# =============================================================================

# Before clock tree synthesis one net carries most of the flops.
fanout = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    sinks = sum(1 for iterm in net.getITerms() if iterm.getMTerm().getName() in ("CLK", "clk", "rclk", "wclk"))
    fanout = max(fanout, sinks)
tree = fanout <= TREE_FANOUT
print(f"note: the largest clock net has {fanout} sinks, so a clock tree {'exists' if tree else 'does not exist yet'}")

if not tree and args.stage in ("floorplan", "place"):
    print(f"note: clock items skipped at stage {args.stage}")
    sys.exit(1 if failed else 0)

if not tree:
    for mode in MODES:
        for group in GROUPS:
            report(f"clock_insertion_{mode}_{group}", False, "unmeasured", f"{INSERTION_PS:g}ps")
            report(f"clock_skew_{mode}_{group}", False, "unmeasured", f"{SKEW_PS:g}ps")
    print("note: clock items cannot be measured before a tree exists (STAGE=place skips them)")
    sys.exit(1 if failed else 0)

# =============================================================================
# Clock arrivals
# =============================================================================

# Port registers take an input port through buffers alone, or drive an
# output port so.
BUFFER = re.compile(r"(BUF|HB|INV)")
FLOP = re.compile(r"(SDF|DFF)")


def registers_after(net, found, seen):
    if net is None or net.getName() in seen:
        return
    seen.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if not iterm.isInputSignal():
            continue
        if BUFFER.match(master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal():
                    registers_after(output.getNet(), found, seen)
        elif FLOP.match(master) and iterm.getMTerm().getName() == "D":
            found.add(iterm.getInst().getName())


def register_before(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if FLOP.match(master):
            return inst.getName()
        if not BUFFER.match(master):
            return None
        net = inst.findITerm("A").getNet()
    return None


port_registers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND") or re.match(r"(clk|ring_clk|rst_n|ring_rst_n|scan_)", name):
        continue
    if bterm.getIoType() == "INPUT":
        registers_after(bterm.getNet(), port_registers, set())
    elif bterm.getIoType() == "OUTPUT":
        source = register_before(bterm.getNet())
        if source:
            port_registers.add(source)
port_registers = {name.replace("\\", "") for name in port_registers}
print(f"note: {len(port_registers)} port registers")

# Each clk sink is listed with its latest rise arrival, which comes from the
# slow corner. Derates are taken off, since the targets are those of the
# tree itself.
arrival_script = r"""
set rows {}
foreach pin [all_registers -clock_pins] {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {"clk" ni $names} {
    continue
  }
  set instance [get_cells -of_objects $pin]
  lappend rows "[get_property $instance ref_name] [get_property $pin arrival_max_rise] [get_full_name $instance]"
}
join $rows \n
"""

design.evalTclString(f"source {ROOT}/flow/scripts/common.tcl")
spef_files = {corner: os.path.join(args.spef_dir, f"txe_{corner}.spef") for corner in ("slow", "fast")}
if args.spef_dir:
    for path in spef_files.values():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"FAIL  parasitics {path} are missing or empty")
    for corner, path in spef_files.items():
        design.evalTclString(f"read_spef -corner {corner} {path}")
for mode, sdc in MODES.items():
    design.evalTclString(f"read_sdc {ROOT}/{sdc}")
    design.evalTclString("set_propagated_clock [all_clocks]")
    if mode == "shift":
        # OpenSTA passes no rising edge through an ICG whose SE is held at 1,
        # so the case value is lifted. The gates are open in shift anyway.
        design.evalTclString("unset_case_analysis [get_ports scan_en]")
        print("note: shift is timed with scan_en free, since OpenSTA blocks the clock gates at SE = 1")
    if not args.spef_dir:
        design.evalTclString("estimate_parasitics -placement")

    arrivals = {group: [] for group in GROUPS}
    for line in design.evalTclString(arrival_script).splitlines():
        match = re.fullmatch(r"(\S+) (-?[0-9.]+(?:e[-+]?\d+)?) (\S+)", line.strip())
        if not match:
            sys.exit(f"FAIL  unparsed arrival line: {line}")
        cell, arrival, name = match.groups()
        if cell.startswith("fake"):
            group = "macros"
        elif name.replace("\\", "") in port_registers:
            group = "ports"
        else:
            group = "flops"
        arrivals[group].append(float(arrival))
    if not arrivals["ports"]:
        sys.exit("FAIL  no port register was found among the clk sinks")
    arrivals["all"] = arrivals["flops"] + arrivals["macros"] + arrivals["ports"]

    for group in GROUPS:
        values = arrivals[group]
        if not values or max(values) > 1e6 or min(values) < -1e6:
            report(f"clock_insertion_{mode}_{group}", False, "unmeasured", f"{INSERTION_PS:g}ps")
            report(f"clock_skew_{mode}_{group}", False, "unmeasured", f"{SKEW_PS:g}ps")
            continue
        insertion = max(values)
        skew = max(values) - min(values)
        report(f"clock_insertion_{mode}_{group}", insertion <= INSERTION_PS, f"{insertion:.1f}ps", f"{INSERTION_PS:g}ps")
        report(f"clock_skew_{mode}_{group}", skew <= SKEW_PS, f"{skew:.1f}ps", f"{SKEW_PS:g}ps")

if args.spef_dir:
    print(f"note: parasitics are extracted, read from {args.spef_dir}")
else:
    print("note: parasitics are estimated from placement")
sys.exit(1 if failed else 0)
