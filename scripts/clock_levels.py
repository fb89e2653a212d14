# =============================================================================
# clock_levels.py   Arrivals of the clk tree's buffers by level
# =============================================================================

# Read-out for the layout records, not a check: in one OpenROAD session at
# the slow corner in func mode, with propagated clocks and the constraints'
# derates, each clk tree buffer's latest rise arrival at its input and
# output and its input slew, grouped by the level that its name gives
# (flow/scripts/cts.tcl names them clk_LEVEL_N). The parasitics are a SPEF
# or, with 'estimate', the placement estimate that the tree stage uses.
#
#   openroad -python -exit -no_init scripts/clock_levels.py DB SPEF|estimate OUT

import os
import re
import statistics
import sys

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

if len(sys.argv) != 4:
    sys.exit("usage: clock_levels.py DB SPEF|estimate OUT")
database, parasitics, out = sys.argv[1:]
for path in [database] + ([] if parasitics == "estimate" else [parasitics]):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} is missing")

tech = Tech()
design = Design(tech)
design.readDb(database)
evaluate = design.evalTclString
evaluate("set ::env(HANDOFF_CORNER) slow")
evaluate(f"source {ROOT}/flow/scripts/handoff_corner.tcl")
evaluate(f"read_sdc {ROOT}/flow/sdc/txe_func.sdc")
evaluate("set_propagated_clock [all_clocks]")
if parasitics == "estimate":
    evaluate("estimate_parasitics -placement")
else:
    evaluate(f"read_spef {parasitics}")
# The timing graph is built before any pin's arrival is asked for.
evaluate("report_wns")

rows = evaluate(r"""
set rows {}
foreach cell [get_cells clk_*] {
  set name [get_full_name $cell]
  set in  [get_pins -quiet $name/A]
  set out [get_pins -quiet $name/Y]
  if {[llength $in] == 0 || [llength $out] == 0} {
    continue
  }
  lappend rows [join [list $name [get_property $in arrival_max_rise] [get_property $out arrival_max_rise] \
                           [get_property $in slew_max_rise]] \t]
}
join $rows \n
""").splitlines()

levels = {}
for row in rows:
    fields = row.split("\t")
    if len(fields) != 4:
        sys.exit(f"FAIL  unparsed line: {row}")
    name = fields[0]
    try:
        arrival_in, arrival_out, slew = (float(value) for value in fields[1:])
    except ValueError:
        sys.exit(f"FAIL  {name} has no arrival: {row}")
    level = re.sub(r"_\d+(_split)?$", r"\1", name)
    levels.setdefault(level, []).append((arrival_in, arrival_out, slew, name))
if not levels:
    sys.exit("FAIL  no clk tree buffer found")

with open(out, "w") as report:
    report.write(f"database    {database}\nparasitics  {parasitics}\n"
                 "slow corner, func, propagated clocks with the constraints' derates, ps\n\n")
    report.write(f"{'level':20s} {'cells':>6s} {'in med':>7s} {'in max':>7s} {'out med':>7s} {'out max':>7s} "
                 f"{'dly med':>7s} {'dly max':>7s} {'slew max':>8s}  latest output\n")
    for level, cells in sorted(levels.items(), key=lambda item: statistics.median(c[1] for c in item[1])):
        ins = [c[0] for c in cells]
        outs = [c[1] for c in cells]
        delays = [c[1] - c[0] for c in cells]
        latest = max(cells, key=lambda c: c[1])
        report.write(f"{level:20s} {len(cells):6d} {statistics.median(ins):7.1f} {max(ins):7.1f} "
                     f"{statistics.median(outs):7.1f} {max(outs):7.1f} {statistics.median(delays):7.1f} "
                     f"{max(delays):7.1f} {max(c[2] for c in cells):8.1f}  {latest[3]}\n")
print(f"clock_levels: {sum(len(c) for c in levels.values())} buffers in {len(levels)} levels, {out}")
