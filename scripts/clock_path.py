# =============================================================================
# clock_path.py   The clk tree path above named leaf nets (read-out)
# =============================================================================

# Read-out for the layout records, not a check: at SS in func, with an
# extracted SPEF, each buffer from the named leaf nets up to the root, with
# its input and output arrival, input slew, place, fanout and the wire of
# its output net by layer. A path through a clock gate stops at the gate
# with an error (the gate's pins give no arrival here).
#
#   openroad -python -exit -no_init scripts/clock_path.py DB SPEF OUT NET[,NET...]
import os, sys
from openroad import Design, Tech
import odb
db, spef, out = sys.argv[1], sys.argv[2], sys.argv[3]
leaves = sys.argv[4].split(",")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
tech = Tech(); design = Design(tech); design.readDb(db)
block = design.getBlock(); ev = design.evalTclString
ev("set ::env(HANDOFF_CORNER) slow")
ev(f"source {ROOT}/flow/scripts/handoff_corner.tcl")
ev(f"read_sdc {ROOT}/flow/sdc/txe_func.sdc")
ev("set_propagated_clock [all_clocks]")
ev(f"read_spef {spef}")
ev("report_wns")
def layers(net):
    d = {}
    wire = net.getWire()
    if wire is None: return d
    it = odb.dbWirePathItr(); it.begin(wire); path = odb.dbWirePath()
    while it.getNextPath(path):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            if ps.shape.isVia(): continue
            L = ps.layer.getName()
            d[L] = d.get(L, 0) + max(ps.shape.getDX(), ps.shape.getDY()) / block.getDbUnitsPerMicron()
    return " ".join(f"{k}:{v:.0f}" for k, v in sorted(d.items()))
with open(out, "w") as f:
    for leaf in leaves:
        f.write(f"== {leaf}\n")
        net = leaf
        while True:
            drv = ev(f"get_full_name [get_pins -quiet -of_objects [get_nets {{{net}}}] -filter direction==output]")
            if not drv: 
                f.write(f"  {net} driven by a port\n"); break
            cell = drv.rsplit("/", 1)[0]
            ref = ev(f"get_property [get_cells {{{cell}}}] ref_name")
            inpins = ev(f"get_full_name [get_pins -of_objects [get_cells {{{cell}}}] -filter direction==input]").split()
            inp = [p for p in inpins if p.endswith("/A") or p.endswith("/CLK")]
            inp = inp[0] if inp else inpins[0]
            ain = ev(f"get_property [get_pins {{{inp}}}] arrival_max_rise")
            aout = ev(f"get_property [get_pins {{{drv}}}] arrival_max_rise")
            sin = ev(f"get_property [get_pins {{{inp}}}] slew_max_rise")
            fan = ev(f"llength [get_pins -of_objects [get_nets {{{net}}}] -filter direction==input]")
            onet = block.findNet(net.replace("\\", ""))
            inst = block.findInst(cell.replace("\\", ""))
            loc = inst.getLocation() if inst else (0, 0)
            f.write(f"  {cell} {ref} at ({loc[0]/1000:.0f},{loc[1]/1000:.0f}) in {float(ain):.1f} (slew {float(sin):.1f}) out {float(aout):.1f} -> {net} fanout {fan} {layers(onet) if onet else ''}\n")
            net = ev(f"get_full_name [get_nets -of_objects [get_pins {{{inp}}}]]")
