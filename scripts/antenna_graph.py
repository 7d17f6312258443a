"""Wire graph of a routed net and the antenna areas of cell pins, for the antenna tables of both
levels (scripts/partition_antenna_table.py, scripts/engine_antenna_table.py)."""
import sys

import odb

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
                    sys.exit(f"antenna_graph: net {net.getName()}: junction before its point")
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
        sys.exit(f"antenna_graph: pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} "
                 f"is not on Metal1 alone")
    return graph.touching(1, iterm.getBBox())
