#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py   Placed txe against its floorplan and scan targets
# =============================================================================

import argparse
import glob
import os
import re
import sys

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"]

# =============================================================================
# Targets
# =============================================================================

UTILIZATION           = 54.0    # percent of the core, netlist cells and macros
UTILIZATION_TOLERANCE = 1.0     # points
ASPECT                = 1.6     # die width over height
ASPECT_TOLERANCE      = 0.01    # relative
KEEPOUT_UM            = 6.0     # west and east columns free of macros
STACK_GAP_UM          = 0.096   # between the banks of a stack
CHANNEL_UM            = (8.0, 40.0)   # 8 um and a share by facing pins
CHANNELS              = 5
CENTRE_UM             = 2.0     # clk and rst_n from the north centre
TOP_LAYER             = 7       # M7
CORE_CHAINS           = 15
CHAIN_LIMIT           = 2000
BAND_ORDER            = [
    "fakeram7_256x32", "fakeram7_256x32",
    "fakeram_256x128", "fakeram_256x128", "fakeram_256x128", "fakeram_256x128",
    "fakeram7_256x256", "fakeram7_256x256",
    "fakeregfile_128x64", "fakeregfile_128x64",
    "fakeram_256x64",
]

results = []
pending = {}


def report(name, passed, detail):
    # A pending row turns a failed item into PENDING. A row for an item that
    # passes fails the item, because the row must then be removed.
    if name in pending and passed:
        results.append("FAIL")
        print(f"FAIL  {name:<16} {detail}; passes, but the pending list still holds a row for it")
    elif name in pending:
        results.append("PENDING")
        print(f"PENDING  {name:<16} {detail} (pending: {pending[name]})")
    else:
        results.append("PASS" if passed else "FAIL")
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")


def read_pending(path):
    """Rows under project keys, which carry no colon. Other rows are sign-off's own."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if ":" in fields[0]:
                continue
            if len(fields) < 2:
                raise RuntimeError(f"{path}: row without a reason: {text}")
            rows[fields[0]] = fields[1]
    return rows


# =============================================================================
# Database
# =============================================================================

def load(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    else:
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        tech.readLef(os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for flavour in ("R", "L", "SL"):
            tech.readLef(os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        for macro in MACROS:
            tech.readLef(os.path.join(lef, f"{macro}.lef"))
        design.readDef(path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError(f"no block in {path}")
    return tech, design, block


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


# =============================================================================
# Outline
# =============================================================================

def check_outline(block, um):
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    netlist_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getType().startswith("ENDCAP"):
            continue
        elif inst.getSourceType() in ("DIST", "TIMING"):
            continue
        else:
            netlist_area += area
    utilization = 100.0 * (netlist_area + macro_area) / core_area
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.2f}% of the core (netlist cells and macros; target {UTILIZATION:.0f} +/- "
           f"{UTILIZATION_TOLERANCE:.0f})")

    die = block.getDieArea()
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    report("aspect", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
           f"die {(die.xMax() - die.xMin()) * um:.3f} x {(die.yMax() - die.yMin()) * um:.3f} um, "
           f"{aspect:.4f} (target {ASPECT} +/- {100 * ASPECT_TOLERANCE:.0f}%); "
           f"core {(core.xMax() - core.xMin()) * um:.3f} x {(core.yMax() - core.yMin()) * um:.3f} um")


# =============================================================================
# Macros
# =============================================================================

def check_macros(block, um):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 16:
        report("macro_count", False, f"{len(macros)} macros, 16 expected")
    else:
        report("macro_count", True, "16 macros")

    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report("macro_placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "all placed and fixed")

    # A stack of two banks is as tall as the tallest macro, plus its gap.
    stack_gap = round(STACK_GAP_UM * dbu)
    band_top = core.yMin() + max(inst.getMaster().getHeight() for inst in macros) + stack_gap
    outside = []
    floating = []
    for inst in macros:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > band_top:
            outside.append(inst.getName())
        resting = box.yMin() == core.yMin() or any(
            other.getBBox().yMax() + stack_gap == box.yMin() and other.getBBox().xMin() < box.xMax()
            and other.getBBox().xMax() > box.xMin() for other in macros if other is not inst)
        if not resting:
            floating.append(inst.getName())
    report("macro_band", not outside and not floating,
           f"band {core.yMin() * um:.3f} to {band_top * um:.3f} um; "
           + (f"outside: {' '.join(outside)} " if outside else "")
           + (f"not on the south edge or {STACK_GAP_UM} um above a bank: {' '.join(floating)}" if floating else
              f"every macro inside, stacks from the south edge with {STACK_GAP_UM} um gaps"))

    overlaps = []
    for index, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[index + 1:]:
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()} / {second.getName()}")
    report("macro_overlap", not overlaps, "; ".join(overlaps) if overlaps else "no two macros overlap")

    # Site grid in x from the core origin, M4 track grid in y.
    site = 54 * dbu // 1000
    track = 48 * dbu // 1000
    off_grid = [inst.getName() for inst in macros
                if (inst.getBBox().xMin() - core.xMin()) % site or inst.getBBox().yMin() % track]
    report("macro_grid", not off_grid, f"off grid: {' '.join(off_grid)}" if off_grid else
           "x on the 0.054 um site grid, y on the 0.048 um M4 track grid")

    keepout = round(KEEPOUT_UM * dbu)
    west = min(inst.getBBox().xMin() for inst in macros) - core.xMin()
    east = core.xMax() - max(inst.getBBox().xMax() for inst in macros)
    report("keepout", west >= keepout and east >= keepout,
           f"west column {west * um:.3f} um, east column {east * um:.3f} um (at least {KEEPOUT_UM} um)")

    # Column order from west to east, by the master of each column
    columns = []
    for inst in sorted(macros, key=lambda item: item.getBBox().xMin()):
        if not columns or inst.getBBox().xMin() >= columns[-1][1]:
            columns.append([inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getMaster().getName()])
    order = [column[2] for column in columns]
    report("band_order", order == BAND_ORDER, " ".join(order))

    # Pin edges face a mirrored partner across a channel, or the open core.
    low, high = (round(value * dbu) for value in CHANNEL_UM)
    faults = []
    channels = set()
    for inst in macros:
        orient = inst.getOrient()
        if orient not in ("R0", "MY"):
            faults.append(f"{inst.getName()} is {orient}")
            continue
        box = inst.getBBox()
        facing_east = orient == "MY"
        ahead = []
        for other in macros:
            if other is inst:
                continue
            o = other.getBBox()
            if o.yMin() >= box.yMax() or o.yMax() <= box.yMin():
                continue
            gap = o.xMin() - box.xMax() if facing_east else box.xMin() - o.xMax()
            if gap >= 0:
                ahead.append((gap, other))
        if not ahead:
            room = core.xMax() - box.xMax() if facing_east else box.xMin() - core.xMin()
            if room < keepout:
                faults.append(f"{inst.getName()} faces the core edge at {room * um:.3f} um")
            continue
        gap, partner = min(ahead, key=lambda item: item[0])
        partner_east = partner.getOrient() == "MY"
        if partner_east == facing_east:
            faults.append(f"{inst.getName()} faces the back of {partner.getName()}")
        elif not low <= gap <= high:
            faults.append(f"{inst.getName()} channel {gap * um:.3f} um")
        else:
            left = box.xMax() if facing_east else partner.getBBox().xMax()
            channels.add(left)
    for inst in macros:
        if inst.getMaster().getName() == "fakeram_256x64" and inst.getOrient() != "MY":
            faults.append(f"{inst.getName()} does not face the east column")
    if len(channels) != CHANNELS:
        faults.append(f"{len(channels)} channels, {CHANNELS} expected")
    report("macro_facing", not faults, "; ".join(faults) if faults else
           f"{len(channels)} channels of {CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g} um, pin edges facing, "
           "completion queue facing east")

    context = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "fakeram7_256x256"),
                     key=lambda box: box.xMin())
    central = (context[0].xMax(), context[1].xMin()) if len(context) == 2 else None
    return band_top, central


# =============================================================================
# Pins
# =============================================================================

def side_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def check_pins(block, um, band_top, central):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) // 2
    dbu = block.getDbUnitsPerMicron()
    faults = []
    heights = {}
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None:
            faults.append(f"{name} unplaced")
            continue
        side = side_of(box, die)
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.getTechLayer().getRoutingLevel() > TOP_LAYER:
            faults.append(f"{name} on {box.getTechLayer().getName()}")
        if re.match(r"host_(db|rreq|rdata)_", name):
            rule = side == "north" and x <= centre
        elif re.match(r"host_(wr|wack)_", name):
            rule = side == "north" and x >= centre
        elif name in ("clk", "rst_n"):
            rule = side == "north" and abs(x - centre) <= round(CENTRE_UM * dbu)
        elif name.startswith("ring_") or name in ("scan_in[15]", "scan_out[15]"):
            rule = side == "south" and central is not None and central[0] <= x <= central[1]
        elif name.startswith("tx_"):
            rule = side == "east" and y >= band_top
        elif name.startswith("pass_in["):
            rule = side == "west"
            heights.setdefault(name[len("pass_in"):], [None, None])[0] = y
        elif name.startswith("pass_out["):
            rule = side == "east"
            heights.setdefault(name[len("pass_out"):], [None, None])[1] = y
        elif name.startswith(("scan_in[", "scan_out[")) or name == "scan_en":
            rule = side == "west"
        else:
            faults.append(f"{name} has no planned side")
            continue
        counts[side] = counts.get(side, 0) + 1
        if not rule:
            faults.append(f"{name} on the {side} edge at ({x * um:.3f}, {y * um:.3f})")
    report("pin_sides", not faults, "; ".join(faults[:8]) + (f" and {len(faults) - 8} more" if len(faults) > 8 else "")
           if faults else ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

    unpaired = [bit for bit, (west, east) in heights.items() if west is None or west != east]
    report("pass_heights", bool(heights) and not unpaired,
           f"{len(unpaired)} of {len(heights)} bits differ, e.g. {sorted(unpaired)[:4]}" if unpaired else
           f"{len(heights)} bits of pass_in and pass_out at equal heights")


# =============================================================================
# Routing layers
# =============================================================================

def check_layers(block, root):
    import odb

    faults = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == decoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > TOP_LAYER:
                faults.append(f"{net.getName()} on {layer.getName()}")
                break

    settings = []
    for path in sorted(glob.glob(os.path.join(root, "flow", "scripts", "*.tcl"))) + [os.path.join(root, "flow", "config.mk")]:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0]
                for match in re.finditer(r"-(signal|clock)\s+M(\d)-M(\d)", line):
                    if "set_routing_layers" in line:
                        settings.append((os.path.basename(path), match.group(1), int(match.group(3))))
                match = re.match(r"\s*export\s+MAX(_CLK)?_ROUTING_LAYER\s*\??=\s*M(\d)", line)
                if match:
                    settings.append((os.path.basename(path), "MAX_ROUTING_LAYER", int(match.group(2))))
    if not settings:
        faults.append("no routing layer setting found under flow/")
    for source, kind, top in settings:
        if top > TOP_LAYER:
            faults.append(f"{source} {kind} up to M{top}")
    detail = f"{wired} routed signal nets, flow settings: " + ", ".join(f"{s} {k} M{t}" for s, k, t in settings)
    report("routing_layers", not faults, "; ".join(faults) if faults else detail)


# =============================================================================
# Scan chains
# =============================================================================

def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def clock_port(net, cache):
    trail = []
    port = None
    while net is not None:
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        trail.append(net.getName())
        port = input_port(net)
        if port:
            break
        driver = net.getFirstOutput()
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            break
    for name in trail:
        cache[name] = port
    return port


def next_links(net):
    """SI pins and output ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append((inst, inversions))
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inversions + (1 if master.startswith("INV") else 0)))
    return found


def first_stage(inst, domain):
    if re.search(r"(^|[./])meta[^./]*$", inst.getName()):
        return True
    net = inst.findITerm("D").getNet()
    while net is not None:
        if any(bterm.getName() in ("rst_n", "ring_rst_n") for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None:
            return False
        source = driver.getInst()
        if re.match(r"(BUF|HB|INV)", source.getMaster().getName()):
            net = source.findITerm("A").getNet()
            continue
        return source.getName() in domain and domain[source.getName()] != domain[inst.getName()]
    return False


def read_chain_file(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4:
                raise RuntimeError(f"{path}: unparsed line: {line.strip()}")
            entries[int(fields[0])] = (fields[1], int(fields[2]), int(fields[3]))
    return entries


def check_chains(block, chain_file):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    domain = {}
    cache = {}
    for inst in flops:
        clock = inst.findITerm("CLK").getNet()
        domain[inst.getName()] = clock_port(clock, cache) if clock is not None else None
    untraced = [name for name, port in domain.items() if port not in ("clk", "ring_clk")]
    report("flop_clocks", not untraced and bool(flops),
           f"{len(untraced)} flops not traced to clk or ring_clk, e.g. {untraced[:3]}" if untraced else
           f"{len(flops)} scan flops, {sum(1 for p in domain.values() if p == 'clk')} on clk, "
           f"{sum(1 for p in domain.values() if p == 'ring_clk')} on ring_clk")

    recorded = read_chain_file(chain_file)
    visited = set()
    faults = []
    lengths = {"clk": [], "ring_clk": []}
    for chain in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            faults.append(f"scan_in[{chain}] is not connected")
            continue
        net = scan_in.getNet()
        length = 0
        inversions = 0
        clocks = set()
        last = None
        ended = False
        while not ended:
            links = next_links(net)
            if len(links) != 1:
                faults.append(f"chain {chain} branches or breaks after {length} flops ({len(links)} links)")
                break
            target, steps = links[0]
            inversions += steps
            if not hasattr(target, "getMaster"):
                ended = target.getName() == f"scan_out[{chain}]"
                if not ended:
                    faults.append(f"chain {chain} ends on {target.getName()}")
                break
            if target.getName() in visited:
                faults.append(f"chain {chain} meets {target.getName()} twice")
                break
            visited.add(target.getName())
            clocks.add(domain.get(target.getName()))
            length += 1
            inversions += 1
            last = target
            net = target.findITerm("QN").getNet()
            if net is None:
                faults.append(f"chain {chain} stops at {target.getName()}, QN unconnected")
                break
        if not ended:
            continue
        if len(clocks) != 1:
            faults.append(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
            continue
        clock = clocks.pop()
        lengths[clock].append(length)
        if last is not None and first_stage(last, domain):
            faults.append(f"chain {chain} ends on synchroniser first stage {last.getName()}")
        if chain not in recorded:
            faults.append(f"chain {chain} missing from {os.path.basename(chain_file)}")
        elif recorded[chain] != (clock, length, inversions % 2):
            faults.append(f"chain {chain} is {clock} {length} inverted {inversions % 2}, "
                          f"the chain file says {' '.join(map(str, recorded[chain]))}")
    outside = len(flops) - len(visited)
    if outside:
        faults.append(f"{outside} scan flops in no chain")
    if len(lengths["clk"]) != CORE_CHAINS or len(lengths["ring_clk"]) != 1:
        faults.append(f"{len(lengths['clk'])} chains on clk and {len(lengths['ring_clk'])} on ring_clk")
    elif max(lengths["clk"]) - min(lengths["clk"]) > 1:
        faults.append(f"clk chains range from {min(lengths['clk'])} to {max(lengths['clk'])} flops")
    summary = (f"{len(lengths['clk'])} on clk ({min(lengths['clk'], default=0)} to {max(lengths['clk'], default=0)} "
               f"flops), {len(lengths['ring_clk'])} on ring_clk ({sum(lengths['ring_clk'])} flops), "
               f"parity as recorded")
    report("scan_chains", not faults, "; ".join(faults[:6]) if faults else summary)

    traced = lengths["clk"] + lengths["ring_clk"]
    longest = max(traced, default=0)
    report("scan_chain_length", bool(traced) and longest <= CHAIN_LIMIT,
           f"{longest:,} flops in the longest of {len(traced)} traced chains against {CHAIN_LIMIT:,}; "
           f"{len(flops):,} scan flops")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a placed txe database against the floorplan and scan targets.")
    parser.add_argument("database", help="placed database (.odb) or DEF")
    parser.add_argument("--chains", help="chain file from scan_stitch.tcl (default: beside the database)")
    parser.add_argument("--root", default=ROOT, help="repository whose flow settings are read")
    parser.add_argument("--pending", help="pending list (default: signoff/pending under the root)")
    args = parser.parse_args()
    pending_file = args.pending or os.path.join(args.root, "signoff", "pending")
    chain_file = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.database)), "scan_chains.txt")

    for path in (args.database, chain_file):
        if not os.path.exists(path):
            print(f"FAIL  {'input':<16} {path} does not exist")
            sys.exit(2)
    try:
        # Tech and Design own the database, so both are kept for the run.
        pending.update(read_pending(pending_file))
        tech, design, block = load(os.path.abspath(args.database))
        um = 1.0 / block.getDbUnitsPerMicron()
        check_outline(block, um)
        band_top, central = check_macros(block, um)
        check_pins(block, um, band_top, central)
        check_layers(block, args.root)
        check_chains(block, chain_file)
    except Exception as error:
        print(f"FAIL  {'read':<16} {type(error).__name__}: {error}")
        sys.exit(2)

    failed = results.count("FAIL")
    waiting = results.count("PENDING")
    verdict = "FAIL" if failed else "OPEN" if waiting else "PASS"
    print(f"{verdict}  {'summary':<16} {results.count('PASS')} of {len(results)} checks pass, "
          f"{waiting} pending, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
