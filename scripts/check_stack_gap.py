#!/usr/bin/env python3
# =============================================================================
# check_stack_gap.py   Pin to obstruction spacing across stacked macros
# =============================================================================

import argparse
import os
import sys

MACROS = ["fakeram7_256x256", "fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"]
JOINTS = 5      # avail cache 2, run state 2, completion queue 1
REACH  = 1000   # dbu searched above a macro for the next bank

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


def placed(inst, box):
    """A master shape in block coordinates, from the corner of the placed outline."""
    master = inst.getMaster()
    left, bottom = inst.getBBox().xMin(), inst.getBBox().yMin()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = master.getWidth() - x1, master.getWidth() - x0
    if orient in ("MX", "R180"):
        y0, y1 = master.getHeight() - y1, master.getHeight() - y0
    if orient not in ("R0", "MY", "MX", "R180"):
        raise RuntimeError(f"{inst.getName()} is {orient}")
    return (box.getTechLayer(), left + x0, bottom + y0, left + x1, bottom + y1)


def pin_shapes(inst, supply):
    return [placed(inst, box)
            for mterm in inst.getMaster().getMTerms()
            if (mterm.getSigType() in ("POWER", "GROUND")) == supply
            for mpin in mterm.getMPins()
            for box in mpin.getGeometry()
            if box.getTechLayer() is not None]


def obstructions(inst):
    return [placed(inst, box) for box in inst.getMaster().getObstructions() if box.getTechLayer() is not None]


# =============================================================================
# Spacing
# =============================================================================

def required(layer, pin, obstruction):
    """Spacing of the layer for the wider of the two shapes at their parallel run."""
    width = max(min(shape[3] - shape[1], shape[4] - shape[2]) for shape in (pin, obstruction))
    run_x = min(pin[3], obstruction[3]) - max(pin[1], obstruction[1])
    run_y = min(pin[4], obstruction[4]) - max(pin[2], obstruction[2])
    return layer.getSpacing(width, max(run_x, run_y, 0))


def distance(first, second):
    dx = max(0, second[1] - first[3], first[1] - second[3])
    dy = max(0, second[2] - first[4], first[2] - second[4])
    return (dx * dx + dy * dy) ** 0.5


def worst_pair(pins, blocked):
    """Pin and obstruction shapes of one layer with the least margin to the rule."""
    worst = None
    for pin in pins:
        for obstruction in blocked:
            if pin[0].getName() != obstruction[0].getName():
                continue
            gap = distance(pin, obstruction)
            rule = required(pin[0], pin, obstruction)
            if worst is None or gap - rule < worst[0] - worst[1]:
                worst = (gap, rule, pin)
    return worst


# =============================================================================
# Joints
# =============================================================================

def joints(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = []
    for lower in macros:
        low = lower.getBBox()
        for upper in macros:
            high = upper.getBBox()
            if upper is lower or high.xMin() >= low.xMax() or high.xMax() <= low.xMin():
                continue
            if low.yMax() - REACH < high.yMin() <= low.yMax() + REACH and high.yMin() > low.yMin():
                found.append((lower, upper))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of macro pins to the obstruction of a stacked neighbour.")
    parser.add_argument("database", help="placed database (.odb) or DEF")
    args = parser.parse_args()

    if not os.path.exists(args.database):
        print(f"FAIL  input  {args.database} does not exist")
        sys.exit(2)
    try:
        tech, design, block = load(os.path.abspath(args.database))
        um = 1.0 / block.getDbUnitsPerMicron()
        pairs = joints(block)
        failed = 0
        cleared = 0
        for lower, upper in pairs:
            # Pins of each bank against the other bank's obstruction
            figures = []
            passed = True
            for supply in (False, True):
                checks = [worst_pair(pin_shapes(upper, supply), obstructions(lower)),
                          worst_pair(pin_shapes(lower, supply), obstructions(upper))]
                checks = [check for check in checks if check is not None]
                if not checks:
                    raise RuntimeError(f"{lower.getName()} / {upper.getName()} share no pin or obstruction layer")
                gap, rule, pin = min(checks, key=lambda check: check[0] - check[1])
                passed = passed and gap >= rule
                figures.append(f"{'supply' if supply else 'signal'} {gap * um:.3f} um on {pin[0].getName()} "
                               f"(rule {rule * um:.3f})")
            failed += not passed
            cleared += passed
            print(f"{'PASS' if passed else 'FAIL'}  joint  y {upper.getBBox().yMin() * um:8.3f}  "
                  f"gap {(upper.getBBox().yMin() - lower.getBBox().yMax()) * um:.3f} um  "
                  f"pin to obstruction: {', '.join(figures)}  {lower.getName()} / {upper.getName()}")
        if len(pairs) != JOINTS:
            failed += 1
            print(f"FAIL  joints  {len(pairs)} stacked joints found, {JOINTS} expected")
    except Exception as error:
        print(f"FAIL  read  {type(error).__name__}: {error}")
        sys.exit(2)

    print(f"{'FAIL' if failed else 'PASS'}  summary  {cleared} of {len(pairs)} joints clear the spacing rule")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
