#!/usr/bin/env python3
"""Splice the ECO's new wires into the edited database.

Usage: openroad -python splice.py EDITED_ODB ROUTED_DEF TOUCHED_NETS NEAR_NETS OUT_ODB REROUTED_OUT

Reads each touched net's routing from the DEF that flow/eco1/route.tcl wrote
and encodes it, segment for segment, on the same net of the edited database.
A net that the router was free to move beside the new cells takes its new
wire only where the shapes differ from its old ones, and REROUTED_OUT lists
those nets. Every other net keeps the wire that it had in release 1.0.
"""

import re
import sys

import odb


def plain(name):
    return name.replace("\\", "")


def routed_nets(path):
    """Token lists of the NETS section, by net name."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    section = text[start:text.index("\nEND NETS", start)]
    entries = {}
    for chunk in section.split("\n    - ")[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        entries[plain(tokens[0])] = tokens
    return entries


def encode(block, tech, net, tokens):
    """Encode one net's DEF routing on a new wire."""
    start = 0
    while not (tokens[start] == "+" and tokens[start + 1] in ("ROUTED", "FIXED", "COVER")):
        start += 1
        if start + 1 >= len(tokens):
            sys.exit(f"splice: {net.getName()} has no routing in the DEF")
    wire_type = tokens[start + 1]
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = start + 2
    x = y = None
    expect_layer = True
    segments = 0
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            layer = tech.findLayer(token)
            if layer is None:
                sys.exit(f"splice: {net.getName()}: no layer {token}")
            encoder.newPath(layer, wire_type)
            expect_layer = False
            segments += 1
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            encoder.addRect(*[int(value) for value in tokens[index + 2:end]])
            index = end + 1
            continue
        tech_via = tech.findVia(token)
        if tech_via is not None:
            encoder.addTechVia(tech_via)
            index += 1
            continue
        block_via = block.findVia(token)
        if block_via is not None:
            encoder.addVia(block_via)
            index += 1
            continue
        sys.exit(f"splice: {net.getName()}: unknown routing token {token}")
    encoder.end()
    return segments


def shapes(wire):
    """The wire's shapes as a sorted list."""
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
    return sorted(result)


def main():
    edited, routed_def, touched_path, near_path, out_odb, rerouted_path = sys.argv[1:7]
    database = odb.dbDatabase.create()
    odb.read_db(database, edited)
    block = database.getChip().getBlock()
    tech = database.getTech()
    entries = routed_nets(routed_def)
    with open(touched_path) as handle:
        touched = [line.rstrip("\n") for line in handle if line.strip()]

    # Encode each touched net's new wire
    segments = 0
    for name in touched:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"splice: no net {name} in the edited database")
        if net.getWire() is not None:
            sys.exit(f"splice: {name} already has a wire")
        if plain(name) not in entries:
            sys.exit(f"splice: {name} is missing from the routed DEF")
        segments += encode(block, tech, net, entries[plain(name)])
    print(f"splice: {len(touched)} nets, {segments} wire paths")

    # Take the new wire of each free net that the router moved
    with open(near_path) as handle:
        near = [line.rstrip("\n") for line in handle if line.strip()]
    moved = []
    scratch = odb.dbNet.create(block, "eco1_splice_scratch")
    for name in near:
        net = block.findNet(name)
        if plain(name) not in entries:
            sys.exit(f"splice: {name} is missing from the routed DEF")
        encode(block, tech, scratch, entries[plain(name)])
        new_wire = scratch.getWire()
        if shapes(new_wire) == shapes(net.getWire()):
            odb.dbWire.destroy(new_wire)
            continue
        odb.dbWire.destroy(net.getWire())
        new_wire.attach(net)
        moved.append(name)
    odb.dbNet.destroy(scratch)
    with open(rerouted_path, "w") as handle:
        for name in touched + moved:
            handle.write(name + "\n")
    print(f"splice: {len(moved)} of {len(near)} free nets beside the new cells were moved")
    odb.write_db(database, out_odb)


if __name__ == "__main__":
    main()
