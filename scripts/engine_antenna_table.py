#!/usr/bin/env python3
"""Antenna areas of the engine's signal pins, for its abstract.

usage: openroad -python -no_init -exit scripts/engine_antenna_table.py TOP_ODB PART_ODB OUT

One row a signal pin of the routed top:

  pin  direction  layer  gate_um2  diff_um2  joined_layer

An input's gate area is the sum over the cell inputs on its net, a partition input counted with
the area that the partition's abstract states. Its diffusion area is that of the diodes joined to
the pin at or below the pin's layer, where the flow puts one beside every input
(flow/top/antennas.tcl); an input without such a diode stops the script. An output's diffusion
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
            if diodes == 0:
                fail(f"input {name} has no diode joined at or below {layer.getName()}")
            if gate == 0:
                fail(f"input {name} has no gate area behind it")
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
    print(f"engine_antenna_table: {len(rows)} signal pins, {inputs} inputs with a diode joined "
          f"at or below the pin's layer, {len(rows) - inputs} outputs, {from_partition} of them driven "
          f"from a partition, {driver_above} whose driver joins only above the pin's layer and is not counted")


main()
