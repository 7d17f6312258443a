#!/usr/bin/env python3
"""Antenna areas of the engine's signal pins, for its abstract.

usage: openroad -python -no_init -exit scripts/engine_antenna_table.py TOP_ODB PART_ODB OUT

One row a signal pin of the routed top:

  pin  direction  layer  gate_um2  diff_um2  joined_layer

An input's gate area is the sum over the cell inputs on its net, a partition input counted with
the area that the partition's abstract states. Its diffusion area is that of the diodes joined to
the pin at or below the pin's layer, where the flow puts one beside every input
(flow/top/antennas.tcl). Where the router joins that diode only above the pin's layer, the input
is stated as the partition's table states such a pin: the effective gate area and no diffusion
area. An input without a diode stops the script. An input that no gate reads (the APB address
bits below the word) states a gate area of zero. An output's diffusion
area is that of its driver and diodes joined at or below the pin's layer, and its gate area that
of the engine's own inputs on its net (often none). An output driven from a partition takes the
driver, diodes and loads of the partition's net from the partition's routed database, where the
level at which they join is not traced.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_graph import DIODE, Graph, diff_area, gate_area, term_nodes  # noqa: E402

LIMIT = 200.0
KEEP = 10.0
FLOOR = 0.05


def fail(message):
    sys.exit(f"engine_antenna_table: {message}")


def pin_boxes(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    layers = {box.getTechLayer().getName() for box in boxes}
    if len(layers) != 1:
        fail(f"pin {bterm.getName()} is on {len(layers)} layers")
    return boxes, boxes[0].getTechLayer()


def joined_diodes(graph, net, boxes, layer):
    """Diffusion area of the diodes on the net that join the pin at or below its layer."""
    level = layer.getRoutingLevel()
    pin_nodes = [node for box in boxes for node in graph.touching(level, box)]
    if not pin_nodes:
        fail(f"no wire reaches the pin of net {net.getName()}")
    find = graph.components(level)
    roots = {find(node) for node in pin_nodes}
    area = 0.0
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName() != DIODE:
            continue
        if any(find(node) in roots for node in term_nodes(graph, iterm)):
            area += diff_area(iterm.getMTerm())
    return area, find, roots


def load_nodes(graph, iterm):
    """Wire points on an input pin: a standard cell's on Metal1, a partition's on its pin layers."""
    if iterm.getInst().getMaster().isBlock():
        box = iterm.getBBox()
        levels = {shape.getTechLayer().getRoutingLevel() for mpin in iterm.getMTerm().getMPins()
                  for shape in mpin.getGeometry() if shape.getTechLayer() is not None}
        return [node for level in levels for node in graph.touching(level, box)]
    return term_nodes(graph, iterm)


def effective_gate(graph, net, boxes, layer, top_level):
    """Gate area judged as the partition's table judges an input whose diode joins above the pin's
    layer (scripts/partition_antenna_table.py): the gates that share the pin's metal below the
    diode's layer, scaled by what that metal leaves of the ratio. Returns the area, the ratio that
    the engine's metal spends and the diode's layer level."""
    level = layer.getRoutingLevel()
    pin_nodes = [node for box in boxes for node in graph.touching(level, box)]
    diodes = [node for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == DIODE
              for node in term_nodes(graph, iterm)]
    diode_level = None
    for candidate in range(level, top_level + 1):
        find = graph.components(candidate)
        roots = {find(node) for node in pin_nodes}
        if any(find(node) in roots for node in diodes):
            diode_level = candidate
            break
    below = (diode_level if diode_level is not None else top_level + 1) - 1
    find = graph.components(below)
    roots = {find(node) for node in pin_nodes}
    gate = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() != "INPUT" or iterm.getInst().getMaster().getName() == DIODE:
            continue
        if any(find(node) in roots for node in load_nodes(graph, iterm)):
            gate += gate_area(mterm)
    if gate == 0:
        return None, 0.0, diode_level
    area = sum(a for x, y, lv, a in graph.edges if lv <= below and find(x) in roots)
    internal = area / gate
    return gate * max(FLOOR, (LIMIT - KEEP - internal) / LIMIT), internal, diode_level


def partition_net(part_block, pin):
    bterm = part_block.findBTerm(pin)
    if bterm is None or bterm.getNet() is None:
        fail(f"partition pin {pin} not found in the partition's database")
    return bterm.getNet()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, sys.argv[1])
    block = top_db.getChip().getBlock()
    part_db = odb.dbDatabase.create()
    odb.read_db(part_db, sys.argv[2])
    part_block = part_db.getChip().getBlock()
    if block.getName() != "lfsu_top" or part_block.getName() != "lfsu_part":
        fail(f"the databases hold {block.getName()} and {part_block.getName()}, not lfsu_top and lfsu_part")

    rows = []
    from_partition = 0
    driver_above = 0
    unread = 0
    above = 0
    before_gates = 0
    tech = top_db.getTech()
    top_level = max(layer.getRoutingLevel() for layer in tech.getLayers())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            fail(f"pin {name} has no net")
        boxes, layer = pin_boxes(bterm)
        graph = Graph(net)
        diodes, find, roots = joined_diodes(graph, net, boxes, layer)
        gate = 0.0
        diff = diodes
        if bterm.getIoType() == "INPUT":
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getIoType() == "INPUT" and iterm.getInst().getMaster().getName() != DIODE:
                    gate += gate_area(mterm)
            if gate == 0:
                unread += 1
            if diodes == 0:
                if not any(iterm.getInst().getMaster().getName() == DIODE for iterm in net.getITerms()):
                    fail(f"input {name} has no diode")
                effective, internal, diode_level = effective_gate(graph, net, boxes, layer, top_level)
                where = "none" if diode_level is None else tech.findRoutingLayer(diode_level).getName()
                if effective is None:
                    # no gate shares the pin's metal below the diode's layer, so the diode joins first
                    diff = sum(diff_area(iterm.getMTerm()) for iterm in net.getITerms()
                               if iterm.getInst().getMaster().getName() == DIODE)
                    print(f"engine_antenna_table: {name}: diode joined on {where}, no gate below it")
                    before_gates += 1
                else:
                    print(f"engine_antenna_table: {name}: diode joined on {where}, effective gate area "
                          f"{effective:.4f} of {gate:.4f} um2, engine metal at ratio {internal:.1f}")
                    gate = effective
                    above += 1
        elif bterm.getIoType() == "OUTPUT":
            drivers = [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "OUTPUT"]
            if len(drivers) != 1:
                fail(f"output {name} has {len(drivers)} drivers")
            driver = drivers[0]
            for iterm in net.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getIoType() == "INPUT" and iterm.getInst().getMaster().getName() != DIODE:
                    gate += gate_area(mterm)
            if driver.getInst().getMaster().getName() == "lfsu_part":
                inner = partition_net(part_block, driver.getMTerm().getName())
                for iterm in inner.getITerms():
                    mterm = iterm.getMTerm()
                    if mterm.getIoType() == "OUTPUT":
                        diff += diff_area(mterm)
                    elif iterm.getInst().getMaster().getName() == DIODE:
                        diff += diff_area(mterm)
                    elif mterm.getIoType() == "INPUT":
                        gate += gate_area(mterm)
                from_partition += 1
            elif any(find(node) in roots for node in term_nodes(graph, driver)):
                diff += diff_area(driver.getMTerm())
            else:
                driver_above += 1
        else:
            fail(f"pin {name} is {bterm.getIoType()}")
        rows.append((name, bterm.getIoType().lower(), layer.getName(), gate, diff))

    with open(sys.argv[3], "w") as out:
        out.write("# generated by scripts/engine_antenna_table.py from the routed top and partition\n")
        out.write("# pin direction layer gate_um2 diff_um2\n")
        for row in rows:
            out.write("%s %s %s %.4f %.4f\n" % row)
    inputs = sum(1 for row in rows if row[1] == "input")
    print(f"engine_antenna_table: {len(rows)} signal pins, {inputs} inputs ({inputs - above - before_gates} "
          f"with a diode joined at or below the pin's layer, {before_gates} whose diode joins above it but "
          f"ahead of every gate, {above} with the effective gate area and no diffusion, "
          f"{unread} with no gate behind the pin), "
          f"{len(rows) - inputs} outputs, {from_partition} of them driven "
          f"from a partition, {driver_above} whose driver joins only above the pin's layer and is not counted")


main()
