# =============================================================================
# clock_report.py   Clock insertion and skew by sink group
# =============================================================================

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORNERS = ["slow", "typical", "fast"]
MODES   = {"func": "flow/sdc/txe_func.sdc", "shift": "flow/sdc/txe_shift.sdc"}
CLOCKS  = ["clk", "ring_clk"]
GROUPS  = ["flops", "macros", "ports", "west", "east", "gates", "all"]
LIMIT   = 1e6    # ps, an arrival beyond it means the pin is not reached

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff", "txe_clock.rpt"))
parser.add_argument("--spef-dir", default="", help="folder of txe_CORNER.spef, used where present")
parser.add_argument("--spef-stamp", default="", help="input stamp of the extraction, which names its database")
parser.add_argument("--corners", default=",".join(CORNERS))
parser.add_argument("--modes", default=",".join(MODES))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--measure", action="store_true", help=argparse.SUPPRESS)
parser.add_argument("--corner", help=argparse.SUPPRESS)
parser.add_argument("--mode", help=argparse.SUPPRESS)
parser.add_argument("--spef", default="", help=argparse.SUPPRESS)
parser.add_argument("--part", help=argparse.SUPPRESS)
args = parser.parse_args()


# =============================================================================
# Port registers
# =============================================================================

# The same tracing as scripts/targets.py. A port register takes an input
# port through buffers alone, or drives an output port so.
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


def port_registers(block, prefix=""):
    found = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or re.match(r"(clk|ring_clk|rst_n|ring_rst_n|scan_)", name):
            continue
        if not name.startswith(prefix):
            continue
        if bterm.getIoType() == "INPUT":
            registers_after(bterm.getNet(), found, set())
        elif bterm.getIoType() == "OUTPUT":
            source = register_before(bterm.getNet())
            if source:
                found.add(source)
    return {name.replace("\\", "") for name in found}


def port_count(block, prefix):
    return sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(prefix))


# =============================================================================
# Measurement, one corner and mode in an OpenROAD session
# =============================================================================

# Every register clock pin, every Liberty clock pin of a macro (the register
# files' wclk carries checks only, so all_registers leaves it out) and the
# clock pin of every clock gate, with its clocks and latest rise arrival.
SINK_SCRIPT = r"""
set rows {}
set seen {}
set macros [get_cells -quiet -filter "ref_name =~ fake*" *]
set gates  [get_cells -quiet -filter "ref_name =~ ICG*" *]
set pins   [concat [all_registers -clock_pins] \
                   [get_pins -quiet -of_objects $macros -filter "is_clock == 1"] \
                   [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"]]
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set instance [get_cells -of_objects $pin]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  lappend rows [join [list [get_property $instance ref_name] [get_full_name $instance] $name \
                           [get_property $pin arrival_max_rise] [join $clocks ,]] \t]
}
join $rows \n
"""


def measure():
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        sys.exit(f"FAIL  no block in {args.database}")
    ports = port_registers(block)
    west = port_registers(block, "pass_in")
    east = port_registers(block, "pass_out")

    design.evalTclString(f"set ::env(HANDOFF_CORNER) {args.corner}")
    design.evalTclString(f"source {ROOT}/flow/scripts/handoff_corner.tcl")
    design.evalTclString(f"read_sdc {ROOT}/{MODES[args.mode]}")
    design.evalTclString("set_propagated_clock [all_clocks]")

    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
    # shift is timed with scan_en free. The gates are open in shift anyway.
    if args.mode == "shift":
        design.evalTclString("unset_case_analysis [get_ports scan_en]")

    if args.spef:
        design.evalTclString(f"read_spef {args.spef}")
    else:
        design.evalTclString("estimate_parasitics -placement")
    annotation = design.evalTclString(
        "sta::with_output_to_variable text { report_parasitic_annotation }; set text")
    match = re.search(r"Found (\d+) unannotated drivers", annotation)
    if not match:
        sys.exit(f"FAIL  unparsed annotation report: {annotation.strip()}")

    sinks = []
    for line in design.evalTclString(SINK_SCRIPT).splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL  unparsed sink line: {line}")
        cell, instance, pin, arrival, clocks = fields
        if cell.startswith("fake"):
            group = "macros"
        elif cell.startswith("ICG"):
            group = "gates"
        elif instance.replace("\\", "") in ports:
            group = "ports"
        else:
            group = "flops"
        try:
            value = float(arrival)
        except ValueError:
            value = None
        plain = instance.replace("\\", "")
        stage = "west" if plain in west else "east" if plain in east else None
        sinks.append({"pin": pin, "group": group, "stage": stage, "arrival": value,
                      "clocks": [name for name in clocks.split(",") if name]})

    with open(args.part, "w") as part:
        json.dump({"corner": args.corner, "mode": args.mode,
                   "unannotated": int(match.group(1)), "port_registers": len(ports),
                   "pass_ports": [port_count(block, "pass_in"), port_count(block, "pass_out")],
                   "sinks": sinks}, part)


if args.measure:
    measure()
    sys.exit(0)


# =============================================================================
# Sessions
# =============================================================================

failures = []

if not os.path.isfile(args.database):
    sys.exit(f"FAIL  database {args.database} is missing")

corners = args.corners.split(",")
modes = args.modes.split(",")
for name in corners:
    if name not in CORNERS:
        sys.exit(f"FAIL  unknown corner {name}")
for name in modes:
    if name not in MODES:
        sys.exit(f"FAIL  unknown mode {name}")

work = os.path.join(os.path.dirname(os.path.abspath(args.out)), "work", "clock")
os.makedirs(work, exist_ok=True)


# A SPEF is used only when the extraction's stamp names this very database,
# so a report never mixes a new layout with old wires.
def database_hash():
    digest = hashlib.sha256()
    with open(args.database, "rb") as database:
        for block in iter(lambda: database.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


spef = {}
for corner in corners:
    path = os.path.abspath(os.path.join(args.spef_dir, f"txe_{corner}.spef")) if args.spef_dir else ""
    spef[corner] = path if path and os.path.isfile(path) else ""
if any(spef.values()):
    stamp = open(args.spef_stamp).read() if args.spef_stamp and os.path.isfile(args.spef_stamp) else ""
    if database_hash() not in stamp:
        sys.exit(f"FAIL  the SPEF in {args.spef_dir} was not extracted from {args.database} "
                 f"(stamp {args.spef_stamp or 'not given'}): run make handoff, or remove the SPEF")


def run(corner, mode):
    name = f"{corner}_{mode}"
    part = os.path.join(work, f"{name}.json")
    log = os.path.join(work, f"{name}.log")
    if os.path.exists(part):
        os.remove(part)
    command = ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__), os.path.abspath(args.database),
               "--measure", "--corner", corner, "--mode", mode, "--part", part]
    if spef[corner]:
        command += ["--spef", spef[corner]]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0 or not os.path.isfile(part):
        return name, None, f"the session for {corner} {mode} failed (exit {status}), see {log}"
    with open(part) as data:
        return name, json.load(data), None


jobs = [(corner, mode) for mode in modes for corner in corners]
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    for name, result, error in pool.map(lambda job: run(*job), jobs):
        if error:
            failures.append(error)
        else:
            results[name] = result


# =============================================================================
# Table
# =============================================================================

def row(clock, mode, corner, group, values):
    if not values:
        return f"{clock:<9}{mode:<7}{corner:<9}{group:<8}{0:>7}{'-':>9}{'-':>11}{'-':>9}{'-':>9}"
    low, middle, high = min(values), statistics.median(values), max(values)
    return (f"{clock:<9}{mode:<7}{corner:<9}{group:<8}{len(values):>7}"
            f"{low:>9.1f}{middle:>11.1f}{high:>9.1f}{high - low:>9.1f}")


header = f"{'clock':<9}{'mode':<7}{'corner':<9}{'group':<8}{'sinks':>7}{'min_ps':>9}{'median_ps':>11}{'max_ps':>9}{'skew_ps':>9}"
table = [header, "-" * len(header)]
port_counts = set()

# Extracted parasitics must cover every driver, or the report mixes wire
# estimates into the tree.
for result in results.values():
    for sink in result["sinks"]:
        if not sink["clocks"]:
            failures.append(f"{sink['pin']} is reached by no clock in {result['mode']} at {result['corner']}")
    if spef[result["corner"]] and result["unannotated"]:
        failures.append(f"{result['unannotated']} drivers are not annotated by {spef[result['corner']]} "
                        f"in {result['mode']} at {result['corner']}")

for clock in CLOCKS:
    for mode in modes:
        for corner in corners:
            result = results.get(f"{corner}_{mode}")
            if result is None:
                table.append(f"{clock:<9}{mode:<7}{corner:<9}{'all':<8}  unmeasured")
                continue
            port_counts.add(result["port_registers"])
            arrivals = {group: [] for group in GROUPS}
            for sink in result["sinks"]:
                if clock not in sink["clocks"]:
                    continue
                value = sink["arrival"]
                if value is None or abs(value) > LIMIT:
                    failures.append(f"{sink['pin']} has no {clock} arrival in {mode} at {corner}")
                    continue
                arrivals[sink["group"]].append(value)
                if sink.get("stage"):
                    arrivals[sink["stage"]].append(value)
                if sink["group"] != "gates":
                    arrivals["all"].append(value)
            for group in ("flops", "ports"):
                if not arrivals[group]:
                    failures.append(f"{clock} reaches no sink in {group} in {mode} at {corner}")

            # Each pass-through stage holds one flop a bit, on clk.
            if clock == "clk":
                for group, ports in zip(("west", "east"), result["pass_ports"]):
                    if len(arrivals[group]) != ports:
                        failures.append(f"{group} stage has {len(arrivals[group])} flops on clk against {ports} "
                                        f"pass-through ports in {mode} at {corner}")
            for group in GROUPS:
                table.append(row(clock, mode, corner, group, arrivals[group]))
        table.append("")


# =============================================================================
# Report
# =============================================================================

def describe(corner):
    found = [result for result in results.values() if result["corner"] == corner]
    if not found:
        return "unmeasured"
    unannotated = max(result["unannotated"] for result in found)
    source = f"extracted, {os.path.relpath(spef[corner], ROOT)}" if spef[corner] else "estimated from placement"
    return f"{source} ({unannotated} unannotated drivers)"


lines = [
    "TXE clock insertion and skew",
    "",
    f"database     {args.database}",
    f"constraints  " + ", ".join(f"{MODES[mode]} ({mode})" for mode in modes),
]
for corner in corners:
    lines.append(f"parasitics   {corner:<8} {describe(corner)}")
lines += [
    "",
    "Arrivals are the latest rise at each sink clock pin, with propagated clocks and the",
    "constraints' derates (5% OCV), in one OpenROAD session for each corner and mode.",
    "Insertion is max_ps and skew is max_ps minus min_ps. Shift is timed with scan_en free,",
    "since OpenSTA passes no rising edge through a clock gate whose SE is held at 1. The macro",
    "pin loads come from their typical views at every corner.",
    "",
    "Flops, macros and ports are grouped as in scripts/targets.py, and all is their union.",
    "Macros also hold the write clocks (wclk) of the register files, which carry checks only",
    "and which scripts/targets.py does not count. West and east are the two pass-through",
    "stages (the flops after pass_in and before pass_out), which are also counted in ports.",
    "Gates are the clock pins of the ICG cells, which are not in all. Port registers found:",
    f"{', '.join(str(count) for count in sorted(port_counts)) or 'none'}.",
    "",
]
lines += table
for failure in failures:
    lines.append(f"FAIL  {failure}")
lines.append(f"{'FAIL' if failures else 'PASS'}  clock report, {len(results)} of {len(jobs)} sessions measured")

text = "\n".join(lines) + "\n"
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as report:
    report.write(text)
print(text, end="")
sys.exit(1 if failures else 0)
