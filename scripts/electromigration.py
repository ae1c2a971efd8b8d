import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

BIN_UM = 20.0
TOLERANCE_UM = 0.005


def fail(message):
    print(f"ELECTROMIGRATION FAIL: {message}")
    sys.exit(1)


# LEF LIMITS
# A routing layer's DCCURRENTDENSITY AVERAGE is in mA per um of width, a cut
# layer's in mA per cut. Any other form of the statement stops the check.
def read_limits(lef):
    limits = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        text = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)", text):
            layer = match.group(1)
        elif text.startswith("DCCURRENTDENSITY"):
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", text)
            if not match:
                fail(f"unparsed line in {lef}: {line.strip()}")
            limits[layer] = float(match.group(1))
        elif re.match(r"END\s+(\S+)", text) and layer and text.split()[1] == layer:
            layer = None
    return limits


# GRID SHAPES
# Wires, block pins and the supply pins of macros and pads, by layer, in um, and
# each via with its cut layer and number of cuts.
def read_shapes(block, net, units):
    wires = defaultdict(list)
    vias = defaultdict(list)

    def um(rect):
        return (rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires[box.getTechLayer().getName()].append(um(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            cuts = defaultdict(int)
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "CUT":
                    cuts[layer.getName()] += 1
            if len(cuts) != 1:
                fail(f"via {via.getName()} of {net.getName()} has cuts on {len(cuts)} layers")
            (cut_layer, count), = cuts.items()
            vias[cut_layer].append((um(box), count))

            # A via's metal joins wires too, as in the stacks at the ring corners.
            for layer in (via.getBottomLayer(), via.getTopLayer()):
                wires[layer.getName()].append(um(box))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                wires[box.getTechLayer().getName()].append(um(box))
    # Macros and pads carry the grid in their own supply pins, the pad ring too.
    for iterm in net.getITerms():
        if not iterm.getInst().getMaster().isCore():
            for layer, rect in iterm.getGeometries():
                wires[layer.getName()].append(um(rect))
    return wires, vias


def binned(shapes, box_of):
    bins = defaultdict(list)
    for shape in shapes:
        lx, ly, ux, uy = box_of(shape)
        for bx in range(math.floor(lx / BIN_UM), math.floor(ux / BIN_UM) + 1):
            for by in range(math.floor(ly / BIN_UM), math.floor(uy / BIN_UM) + 1):
                bins[(bx, by)].append(shape)
    return bins


def inside(point, box):
    x, y = point
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def overlap(box, span):
    return (box[0] - TOLERANCE_UM <= span[2] and span[0] <= box[2] + TOLERANCE_UM and
            box[1] - TOLERANCE_UM <= span[3] and span[1] <= box[3] + TOLERANCE_UM)


def along(bins, span):
    found = {}
    for bx in range(math.floor(span[0] / BIN_UM), math.floor(span[2] / BIN_UM) + 1):
        for by in range(math.floor(span[1] / BIN_UM), math.floor(span[3] / BIN_UM) + 1):
            for shape in bins.get((bx, by), []):
                found[id(shape)] = shape
    return list(found.values())


def main():
    if len(sys.argv) != 5:
        fail("usage: electromigration.py ODB TECH_LEF IR_DIR REPORT")
    odb_path, lef, ir_dir, report_path = sys.argv[1:]
    for path in (odb_path, lef, ir_dir):
        if not Path(path).exists():
            fail(f"{path} does not exist")
    limits = read_limits(lef)

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    tech = db.getTech()
    routing = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                     key=lambda layer: layer.getRoutingLevel())
    pin_layer = routing[0].getName()
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        cut = lower.getUpperLayer()
        if cut is None or cut.getType() != "CUT":
            fail(f"no cut layer above {lower.getName()}")
        cut_between[frozenset((lower.getName(), upper.getName()))] = cut.getName()

    # Supply nets that feed a cell or macro, as the power-grid analysis takes them.
    nets = sorted(net.getName() for net in block.getNets()
                  if net.getSigType() in ("POWER", "GROUND")
                  and any(iterm.getInst().getMaster().isCore() or iterm.getInst().getMaster().isBlock()
                          for iterm in net.getITerms()))
    if not nets:
        fail(f"{odb_path} has no supply net on a cell")

    lines = [f"electromigration of {block.getName()}, {odb_path}, currents from {ir_dir}",
             f"{'net':<6} {'layer':<10} {'segments':>9} {'worst (mA)':>11} {'limit (mA)':>11} {'use':>7}  at (um)  result"]
    failures = 0
    for name in nets:
        stem = re.sub(r"[^\w.!-]", "_", name)
        current_file = Path(ir_dir) / f"{stem}.current.csv"
        if not current_file.is_file():
            fail(f"{current_file} is missing for supply net {name}")
        wires, vias = read_shapes(block, block.findNet(name), units)
        wire_bins = {layer: binned(shapes, lambda shape: shape) for layer, shapes in wires.items()}
        via_bins = {layer: binned(shapes, lambda shape: shape[0]) for layer, shapes in vias.items()}

        worst = {}
        unmatched = []
        cell_connections = 0
        segments = defaultdict(int)
        with open(current_file, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header is None or len(header) != 7 or header[-1].strip() != "Current":
                fail(f"{current_file} has no header of seven columns ending in Current")
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = row
                    start, end = (float(x0), float(y0)), (float(x1), float(y1))
                    milliamperes = abs(float(amperes)) * 1e3
                except ValueError:
                    fail(f"unparsed line {number} of {current_file}: {','.join(row)}")

                # WIRE SEGMENT
                # The width is the shape's extent across the segment, the widest
                # shape that holds both ends.
                if layer0 == layer1:
                    layer = layer0
                    horizontal = abs(end[1] - start[1]) < abs(end[0] - start[0])
                    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                    shapes = along(wire_bins.get(layer, {}), span)

                    def across(box):
                        return (box[3] - box[1]) if horizontal else (box[2] - box[0])

                    widths = [across(box) for box in shapes if inside(start, box) and inside(end, box)]

                    # A segment from one shape into an abutting one takes the
                    # narrower of the shapes that it crosses.
                    if not widths and all(any(inside(point, box) for box in shapes) for point in (start, end)):
                        widths = [min(across(box) for box in shapes if overlap(box, span))]

                    # The solver joins each cell to its rail by segments on the
                    # cells' pin layer that leave the rail. Those are counted,
                    # since their metal is the cell's and not the grid's.
                    if not widths and layer == pin_layer:
                        cell_connections += 1
                        continue
                    if not widths:
                        unmatched.append(f"{layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    limit = limits.get(layer)
                    if limit is None:
                        fail(f"{layer} has no DCCURRENTDENSITY in {lef}")
                    allowed = limit * max(widths)

                # VIA
                # The current is shared by the cuts of the via under either end.
                else:
                    layer = cut_between.get(frozenset((layer0, layer1)))
                    if layer is None:
                        fail(f"line {number} of {current_file} joins {layer0} and {layer1}, which are not adjacent")
                    # The two nodes need not lie inside the via, so every via
                    # that meets the box spanned by them is taken, nearest first.
                    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
                    middle = ((span[0] + span[2]) / 2, (span[1] + span[3]) / 2)
                    found = [cuts for box, cuts in sorted(
                        (via for via in along(via_bins.get(layer, {}), span) if overlap(via[0], span)),
                        key=lambda via: math.dist(middle, ((via[0][0] + via[0][2]) / 2, (via[0][1] + via[0][3]) / 2)))]
                    if not found:
                        unmatched.append(f"{layer} ({x0}, {y0}) to ({x1}, {y1})")
                        continue
                    limit = limits.get(layer)
                    if limit is None:
                        fail(f"{layer} has no DCCURRENTDENSITY in {lef}")
                    allowed = limit * found[0]

                segments[layer] += 1
                use = milliamperes / allowed
                if layer not in worst or use > worst[layer][0]:
                    worst[layer] = (use, milliamperes, allowed, start)

        if not segments:
            fail(f"{current_file} holds no segment")
        for layer in sorted(worst, key=lambda layer: list(limits).index(layer) if layer in limits else 0):
            use, milliamperes, allowed, (x, y) = worst[layer]
            result = "pass" if use <= 1.0 else "FAIL"
            failures += result == "FAIL"
            lines.append(f"{name:<6} {layer:<10} {segments[layer]:>9} {milliamperes:>11.4f} {allowed:>11.4f} "
                         f"{100 * use:>6.1f}%  ({x:g}, {y:g})  {result}")
        lines.append(f"{name:<6} {cell_connections} segments into cell supply pins are not judged")
        if unmatched:
            failures += 1
            lines.append(f"{name:<6} {len(unmatched)} segments lie on no shape of the net, "
                         f"for example {unmatched[0]}  FAIL")

    lines.append("ELECTROMIGRATION FAIL" if failures else "ELECTROMIGRATION PASS")
    Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
