#!/usr/bin/env python3
"""Antenna table of the partition's input pins, for the top's antenna repair.

usage: openroad -python -no_init -exit scripts/partition_antenna_table.py ODB OUT

The partition's abstract carries no antenna areas, so the top's check_antennas never sees the
gates behind a partition input, and a top wire into the pin can break the kit's cumulative
antenna ratio inside the partition (the stricter copy of the kit's deck read 239.7 on one such
net, a Metal3 run of 92 um into the pin, with the partition's port diode joined only by Metal4).
This script reads the routed partition and writes, for each input pin, what the top's checker
needs to judge the top side of the net as the deck judges the whole of it:

  pin  layer  gate_um2  effective_gate_um2  diff_um2  internal_ratio  diode_level

The deck sums, layer by layer, the metal joined to a gate up to that layer, divided by the gate
area, and counts a diode only on the layers at which it is joined. With P the pin's layer and d
the lowest layer at which the partition's port diode is joined to the pin, the top's wires (all
at P and above) are covered by the diode where d <= P: the pin then gets the diode's
diffusion area and the real gate area. Otherwise the partition's own metal joined to the pin
below d, as a ratio I to the gate area, is already spent: the pin gets the effective gate area
G * (190 - I) / 200 (10 of the 200 kept for the gates' Metal1, the wires' patches and the estimate of wire ends),
and no diffusion, so that the top's ratio limit of 200 on its own wires leaves the sum under 200.
The effective area is never less than 5% of the gate area.
"""
import sys

import odb

LIMIT = 200.0
KEEP = 10.0
FLOOR = 0.05
DIODE = "sg13g2_antennanp"


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    areas = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
    return max(areas) if areas else 0.0


def diff_area(mterm):
    areas = [area for area, _ in mterm.getDiffArea()]
    return max(areas) if areas else 0.0


class Graph:
    """Wire points of one net as nodes; segments and vias as edges with the highest routing
    level that they use. Points at the same place and layer are one node."""

    def __init__(self, net):
        self.nodes = []          # (x, y, level)
        self.at = {}
        self.edges = []          # (a, b, level, area um2)
        wire = net.getWire()
        if wire is None:
            return
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        junctions = {}
        current = None
        layer = None
        ext = None
        D = odb.dbWireDecoder
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op == D.PATH:
                layer, current = decoder.getLayer(), None
            elif op in (D.JUNCTION, D.SHORT, D.VWIRE):
                layer = decoder.getLayer()
                current = junctions.get(decoder.getJunctionValue())
                if current is None:
                    sys.exit(f"partition_antenna_table: net {net.getName()}: junction before its point")
            elif op in (D.POINT, D.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                node = self.node(x, y, layer.getRoutingLevel())
                if current is not None and current != node:
                    self.edges.append((current, node, layer.getRoutingLevel(), self.segment(layer, current, node)))
                junctions[decoder.getJunctionId()] = node
                current = node
            elif op in (D.VIA, D.TECH_VIA):
                via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                new = decoder.getLayer()
                x, y, _ = self.nodes[current]
                node = self.node(x, y, new.getRoutingLevel())
                self.edges.append((current, node, max(bottom.getRoutingLevel(), top.getRoutingLevel()), 0.0))
                junctions[decoder.getJunctionId()] = node
                current, layer = node, new
            # RECT patches (a few square tenths of a micron at pin access points) are not read
            # here: the 10 kept below the limit covers them

        # a path can start on the middle of another path's segment: join such points to it
        for index, (x, y, level) in enumerate(self.nodes):
            for a, b, lv, _ in list(self.edges):
                (xa, ya, la), (xb, yb, lb) = self.nodes[a], self.nodes[b]
                if la != level or lb != level or index in (a, b):
                    continue
                if min(xa, xb) <= x <= max(xa, xb) and min(ya, yb) <= y <= max(ya, yb):
                    self.edges.append((index, a, level, 0.0))
                    break

    def node(self, x, y, level):
        key = (x, y, level)
        if key not in self.at:
            self.at[key] = len(self.nodes)
            self.nodes.append(key)
        return self.at[key]

    def segment(self, layer, a, b):
        (xa, ya, _), (xb, yb, _) = self.nodes[a], self.nodes[b]
        width = layer.getWidth()
        return (abs(xa - xb) + abs(ya - yb) + width) * width / 1e6

    def touching(self, level, box):
        return [index for index, (x, y, lv) in enumerate(self.nodes)
                if lv == level and box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()]

    def components(self, level):
        parent = list(range(len(self.nodes)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i
        for a, b, lv, _ in self.edges:
            if lv <= level and self.nodes[a][2] <= level and self.nodes[b][2] <= level:
                parent[find(a)] = find(b)
        return find


def term_nodes(graph, iterm):
    """Wire points on the pin of a standard cell, whose signal pins are all on Metal1."""
    levels = {box.getTechLayer().getRoutingLevel() for mpin in iterm.getMTerm().getMPins()
              for box in mpin.getGeometry() if box.getTechLayer() is not None}
    if levels != {1}:
        sys.exit(f"partition_antenna_table: pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                 f"is not on Metal1 alone")
    return graph.touching(1, iterm.getBBox())


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    top_level = max(layer.getRoutingLevel() for layer in tech.getLayers())
    rows = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        net = bterm.getNet()
        if net is None:
            continue
        graph = Graph(net)
        pin_nodes, pin_layer = [], None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pin_layer = box.getTechLayer()
                pin_nodes += graph.touching(pin_layer.getRoutingLevel(), box)
        gates, diodes = [], []
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() != "INPUT":
                continue
            if iterm.getInst().getMaster().getName() == DIODE:
                diodes += term_nodes(graph, iterm)
            elif gate_area(iterm.getMTerm()) > 0:
                gates.append((gate_area(iterm.getMTerm()), term_nodes(graph, iterm)))
        total_gate = sum(area for area, _ in gates)
        if total_gate == 0:
            continue
        if not pin_nodes:
            sys.exit(f"partition_antenna_table: no wire reaches the pin {bterm.getName()}")
        level_p = pin_layer.getRoutingLevel()
        diode_level = None
        for level in range(level_p, top_level + 1):
            find = graph.components(level)
            roots = {find(n) for n in pin_nodes}
            if any(find(n) in roots for n in diodes):
                diode_level = level
                break
        diff = 0.0
        internal = 0.0
        gate = total_gate
        if diode_level is not None and diode_level <= level_p:
            effective = total_gate
            diff = 0.2
            for iterm in net.getITerms():
                if iterm.getInst().getMaster().getName() == DIODE:
                    diff = max(diff, diff_area(iterm.getMTerm()))
        else:
            below = (diode_level if diode_level is not None else top_level + 1) - 1
            find = graph.components(below)
            roots = {find(n) for n in pin_nodes}
            gate = sum(area for area, nodes in gates if any(find(n) in roots for n in nodes))
            if gate == 0:
                # no gate shares the pin's metal below the diode's layer
                effective, diff = total_gate, 0.2
            else:
                area = sum(a for x, y, lv, a in graph.edges if lv <= below and find(x) in roots)
                internal = area / gate
                effective = gate * max(FLOOR, (LIMIT - KEEP - internal) / LIMIT)
        rows.append((bterm.getName(), pin_layer.getName(), gate, effective, diff, internal,
                     "none" if diode_level is None else tech.findRoutingLayer(diode_level).getName()))
    with open(sys.argv[2], "w") as out:
        out.write("# generated by scripts/partition_antenna_table.py from the routed partition\n")
        out.write("# pin layer gate_um2 effective_gate_um2 diff_um2 internal_ratio diode_layer\n")
        for row in rows:
            out.write("%s %s %.4f %.4f %.4f %.1f %s\n" % row)
    print(f"partition_antenna_table: {len(rows)} input pins, "
          f"{sum(1 for r in rows if r[4] == 0)} with the effective gate area, "
          f"{sum(1 for r in rows if r[4] > 0)} covered by a diode at or below the pin's layer")


main()
