# =============================================================================
# clock_sinks.py   Latest clk sinks and their leaf drivers (read-out)
# =============================================================================

# Read-out for the layout records, not a check: at SS in func, with an
# extracted SPEF, each of the N latest clk sinks with its leaf net, the leaf
# driver's input and output arrival, the wire delay to the sink and the leaf
# net's wire length by layer, with a histogram of all sink arrivals.
#
#   openroad -python -exit -no_init scripts/clock_sinks.py DB SPEF OUT N
import os, sys, re
from openroad import Design, Tech
db, spef, out = sys.argv[1], sys.argv[2], sys.argv[3]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tech = Tech(); design = Design(tech); design.readDb(db)
block = design.getBlock()
ev = design.evalTclString
ev("set ::env(HANDOFF_CORNER) slow")
ev(f"source {ROOT}/flow/scripts/handoff_corner.tcl")
ev(f"read_sdc {ROOT}/flow/sdc/txe_func.sdc")
ev("set_propagated_clock [all_clocks]")
ev(f"read_spef {spef}")
rows = ev(r"""
set rows {}
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "is_clock == 1"]] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq ""} continue
  set clks {}
  foreach c [get_property $pin clocks] { lappend clks [get_name $c] }
  if {[lsearch $clks clk] < 0} continue
  lappend rows "[get_full_name $pin]\t$a"
}
join $rows \n
""").splitlines()
sinks = sorted(((float(r.split("\t")[1]), r.split("\t")[0]) for r in rows), reverse=True)
def layers(net):
    wire = net.getWire()
    d = {}
    if wire is None: return d
    import odb
    it = odb.dbWirePathItr(); it.begin(wire)
    path = odb.dbWirePath()
    while it.getNextPath(path):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            sh = ps.shape
            if sh.isVia(): continue
            L = ps.layer.getName()
            d[L] = d.get(L, 0) + max(sh.getDX(), sh.getDY()) / block.getDbUnitsPerMicron()
    return d
with open(out, "w") as f:
    f.write(f"sinks {len(sinks)} latest {sinks[0][0]:.1f} earliest {sinks[-1][0]:.1f}\n")
    hist = {}
    for a, p in sinks:
        b = int(a // 5) * 5; hist[b] = hist.get(b, 0) + 1
    f.write("histogram (5 ps bins): " + " ".join(f"{k}:{hist[k]}" for k in sorted(hist)) + "\n")
    leafs = {}
    for a, p in sinks[:int(sys.argv[4])]:
        net = ev(f"get_full_name [get_nets -of_objects [get_pins {{{p}}}]]")
        drv = ev(f"get_full_name [get_pins -of_objects [get_nets {{{net}}}] -filter direction==output]")
        dcell = drv.rsplit("/", 1)[0]
        ref = ev(f"get_property [get_cells {{{dcell}}}] ref_name")
        ain = float(ev(f"get_property [get_pins {{{dcell}/A}}] arrival_max_rise"))
        aout = float(ev(f"get_property [get_pins {{{drv}}}] arrival_max_rise"))
        leafs.setdefault(net, []).append((a, p, ref, ain, aout))
    for net, items in sorted(leafs.items(), key=lambda kv: -kv[1][0][0]):
        onet = block.findNet(net.replace("\\", ""))
        lay = layers(onet) if onet else {}
        a, p, ref, ain, aout = items[0]
        fan = int(ev(f"llength [get_pins -of_objects [get_nets {{{net}}}] -filter direction==input]"))
        f.write(f"{net} {ref} fanout {fan} in {ain:.1f} out {aout:.1f} latest sink {a:.1f} (wire {a-aout:.1f}) sinks listed {len(items)} "
                + " ".join(f"{k}:{v:.0f}um" for k, v in sorted(lay.items())) + "\n")
        for a, p, *_ in items[:3]:
            f.write(f"    {a:.1f} {p}\n")
