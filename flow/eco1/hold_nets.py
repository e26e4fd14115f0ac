#!/usr/bin/env python3
"""Routing copy of the edited ECO database, with every held wire fixed.

Usage: openroad -python hold_nets.py EDITED_ODB TOUCHED_NETS NEW_CELLS MARGIN_UM WINDOW_UM OUT_DEF NEAR_NETS [FREE_NETS]

The detailed router rips up and reroutes neighbours of the nets that it
routes, and on a routed database it runs every pass over the whole die. Here
each net that the ECO did not touch becomes a special net, its wires turned
into special shapes, so that the router sees only the touched nets as its
own and treats everything else as fixed. A net with a wire on M1 or M2 within
MARGIN_UM of a new cell stays an ordinary net with its wire, and a negative
MARGIN_UM holds every such net. Nets listed in FREE_NETS, such as the held
nets of an earlier attempt's remaining violations, stay ordinary too. The router may then move it, and
flow/eco1/splice.py takes its new wire only if it changed.

The router's passes and its pin access run over every cell of the die, so
the copy keeps only a window around the touched nets' pins, widened by
WINDOW_UM: cells and fixed shapes wholly outside it are dropped, and
obstructions on every routing layer keep the new wires inside it. The copy is
written as DEF for a session of its own (flow/eco1/route.tcl); the edited
database is not changed.
"""

import sys

import odb


def main():
    edited, touched_path, cells_path, margin_um, window_um, out_def, near_path = sys.argv[1:8]
    free = set()
    if len(sys.argv) > 8:
        with open(sys.argv[8]) as handle:
            free = {line.rstrip("\n") for line in handle if line.strip()}
    database = odb.dbDatabase.create()
    odb.read_db(database, edited)
    block = database.getChip().getBlock()
    with open(touched_path) as handle:
        touched = {line.rstrip("\n") for line in handle if line.strip()}

    # Find the window around the touched nets' pins
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for name in touched:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"hold_nets: no net {name}")
        boxes += [iterm.getInst().getBBox() for iterm in net.getITerms()]
        boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    die = block.getDieArea()
    widen = int(float(window_um) * dbu)
    window = (max(die.xMin(), min(box.xMin() for box in boxes) - widen),
              max(die.yMin(), min(box.yMin() for box in boxes) - widen),
              min(die.xMax(), max(box.xMax() for box in boxes) + widen),
              min(die.yMax(), max(box.yMax() for box in boxes) + widen))

    def inside(box):
        return (box.xMin() >= window[0] and box.yMin() >= window[1]
                and box.xMax() <= window[2] and box.yMax() <= window[3])

    def outside(box):
        return (box.xMax() <= window[0] or box.yMax() <= window[1]
                or box.xMin() >= window[2] or box.yMin() >= window[3])

    # Index the new cells by row, widened by the margin
    margin = int(float(margin_um) * block.getDbUnitsPerMicron())
    row_height = block.getRows()[0].getSite().getHeight()
    areas = {}
    with open(cells_path) as handle:
        for line in handle:
            box = block.findInst(line.split()[0]).getBBox()
            area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for row in range(area[1] // row_height, area[3] // row_height + 1):
                areas.setdefault(row, []).append(area)

    def near(shape, layer_name):
        if margin < 0 or layer_name not in ("M1", "M2", "V1"):
            return False
        for row in range(shape.yMin() // row_height, shape.yMax() // row_height + 1):
            for x0, y0, x1, y1 in areas.get(row, ()):
                if shape.xMin() < x1 and shape.xMax() > x0 and shape.yMin() < y1 and shape.yMax() > y0:
                    return True
        return False

    # Keep the nets beside the new cells ordinary
    near_nets = []
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in touched or wire is None or net.isSpecial():
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layers = [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()]
                else:
                    layers = [shape.getTechLayer().getName()]
                if any(near(shape, name) for name in layers):
                    found = True
                    break
        pins = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        pins += [bterm.getBBox() for bterm in net.getBTerms()]
        if (found or net.getName() in free) and all(inside(box) for box in pins):
            near_nets.append(net.getName())
    near_set = set(near_nets)
    with open(near_path, "w") as handle:
        for name in near_nets:
            handle.write(name + "\n")

    # Turn each held net's wire into special shapes
    held = 0
    shapes = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getName() in touched or net.getName() in near_set or wire is None or net.isSpecial():
            continue
        special = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(special, via, path_shape.point.x(), path_shape.point.y(), "NONE")
                else:
                    odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire.destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1

    # Drop what lies wholly outside the window and fence the window in
    dropped_cells = 0
    for inst in list(block.getInsts()):
        if outside(inst.getBBox()):
            odb.dbInst.destroy(inst)
            dropped_cells += 1
    dropped_shapes = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for special in net.getSWires():
            for box in list(special.getWires()):
                if outside(box):
                    odb.dbSBox.destroy(box)
                    dropped_shapes += 1
    fences = [(die.xMin(), die.yMin(), window[0], die.yMax()),
              (window[2], die.yMin(), die.xMax(), die.yMax()),
              (window[0], die.yMin(), window[2], window[1]),
              (window[0], window[3], window[2], die.yMax())]
    for layer in database.getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        for x0, y0, x1, y1 in fences:
            if x1 > x0 and y1 > y0:
                odb.dbObstruction.create(block, layer, x0, y0, x1, y1)
    print(f"hold_nets: window ({window[0] / dbu:.1f}, {window[1] / dbu:.1f}) to "
          f"({window[2] / dbu:.1f}, {window[3] / dbu:.1f}) um; {dropped_cells} cells and "
          f"{dropped_shapes} fixed shapes outside it dropped")

    # Check that every touched net is open
    for name in touched:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"hold_nets: no net {name}")
        if net.getWire() is not None:
            sys.exit(f"hold_nets: {name} still has a wire")

    print(f"hold_nets: {held} nets held with {shapes} shapes, {len(near_nets)} left free beside the "
          f"new cells, {len(touched)} nets to route")
    odb.write_def(block, out_def)


if __name__ == "__main__":
    main()
