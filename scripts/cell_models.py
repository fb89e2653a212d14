# =============================================================================
# cell_models.py   Cell and macro model files for netlist simulation
# =============================================================================

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

KIT_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

MACRO_FILES = [
    "tests/models/fakeram7_256x256.v",
    "tests/models/fakeram_256x128.v",
    "tests/models/fakeram7_256x32.v",
    "tests/models/fakeram_256x64.v",
    "macros/fakeregfile_128x64.sv",
]

# Icarus prints a "sorry" for the edge-sensitive ifnone paths of
# DFFASRHQNx1 and still builds. The cell is never mapped, so these lines
# alone are let through.
KNOWN_NOTES = re.compile(r"asap7sc7p5t_SEQ_RVT_TT_220101\.v:(83|96|103): sorry: ifnone with an edge-sensitive path")

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Flavour wrappers
# -----------------------------------------------------------------------------

# The kit ships Verilog only for the RVT cells. The LVT and SLVT cells have
# the same function, so each gets a wrapper around its RVT model. The models
# have no delay, and a flop behind a clock gate sees its clock edge some
# delta cycles after an ungated one, so it could capture data launched on
# the same edge. Flop outputs are therefore delayed by 20 ps in the wrapper.
def write_flavour_wrappers(path):
    lines = []
    count = 0
    for name in KIT_FILES[:-1]:
        text = open(os.path.join(STDCELL, name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            base, port_list, body = match.groups()
            ports = [port.strip() for port in port_list.split(",")]
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", body, re.M)
            outputs = [port for port in ports if re.search(rf"output[^;]*\b{port}\b", body)]
            delayed = outputs if FLOP.match(base) else []
            connections = ", ".join(f".{port}({port}_cell)" if port in delayed else f".{port}({port})" for port in ports)
            for flavour in ("L", "SL"):
                lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                lines.extend(f"  {declaration}" for declaration in declarations)
                lines.extend(f"  wire {port}_cell;" for port in delayed)
                lines.append(f"  {base}_ASAP7_75t_R model ({connections});")
                lines.extend(f"  assign #0.02 {port} = {port}_cell;" for port in delayed)
                lines.append("endmodule")
            count += 1
    if count < 200:
        fail(f"only {count} RVT cell models found in {STDCELL}")
    for flavour in ("L", "SL"):
        lines.append(f"module TAPCELL_ASAP7_75t_{flavour};")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join(lines) + "\n")


# An RVT flop would use the kit model directly, without the delay.
def check_flop_flavours(netlist):
    text = open(netlist).read()
    found = sorted(set(re.findall(r"\b((?:SDF|DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_R)\b", text)))
    if found:
        fail(f"{netlist} holds RVT flops, which have no delayed model: {' '.join(found)}")


def model_files(work_dir):
    wrappers = os.path.join(work_dir, "flavour_wrappers.v")
    write_flavour_wrappers(wrappers)
    files = [os.path.join(STDCELL, name) for name in KIT_FILES]
    files += [os.path.join(ROOT, name) for name in MACRO_FILES]
    for name in files:
        if not os.path.isfile(name):
            fail(f"model file {name} is missing")
    return files + [wrappers]


def unexpected_messages(log_text):
    return [line for line in log_text.splitlines() if line.strip() and not KNOWN_NOTES.search(line)]
