#!/usr/bin/env python3
"""Nets whose wires the ECO changed.

Usage: openroad -python count_rerouted.py START_ODB ECO_ODB TOUCHED_NETS OUT

Compares every signal and clock net's wire in the ECO's database with the
same net's wire in the start database, shape for shape. OUT lists each net
that changed, is new, or lost its wire, with 'touched' for the nets whose
pins the ECO changed and 'moved' for the others, and the last line gives the
counts.
"""

import sys

import odb


def shapes(net):
    """The net's wire as a sorted tuple of shapes, or None without a wire."""
    wire = net.getWire()
    if wire is None:
        return None
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                result.append(("via", via.getName(), path_shape.point.x(), path_shape.point.y()))
            else:
                result.append(("wire", shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return tuple(sorted(result))


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return {net.getName(): shapes(net) for net in block.getNets()
            if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK", "SCAN", "RESET")}


def main():
    start_path, eco_path, touched_path, out_path = sys.argv[1:5]
    with open(touched_path) as handle:
        touched = {line.rstrip("\n") for line in handle if line.strip()}
    start = wires(start_path)
    eco = wires(eco_path)
    changed = []
    for name in sorted(set(start) | set(eco)):
        if start.get(name) != eco.get(name):
            changed.append((name, "touched" if name in touched else "moved"))
    moved = sum(1 for _, kind in changed if kind == "moved")
    with open(out_path, "w") as handle:
        for name, kind in changed:
            handle.write(f"{name} {kind}\n")
        handle.write(f"# {len(changed)} nets rerouted: {len(changed) - moved} touched, {moved} moved\n")
    print(f"count_rerouted: {len(changed)} nets rerouted, {len(changed) - moved} touched, {moved} moved")


if __name__ == "__main__":
    main()
