#!/usr/bin/env python3
"""Antenna areas for the partition's abstract, from the table of scripts/partition_antenna_table.py.

usage: partition_antenna_lef.py TABLE LEF_IN LEF_OUT

OpenROAD's abstract of the partition carries no antenna data, so neither the top's antenna
checks and repairs nor sign-off's antenna check can judge a top wire into a partition input.
Each input pin of the table gets, in its PIN group of the LEF:

  ANTENNAGATEAREA g LAYER pin_layer ;   the table's effective gate area
  ANTENNADIFFAREA d LAYER pin_layer ;   only where the table gives a diode area (the
                                        partition's port diode joins at or below the pin's layer)

The effective gate area is the gate area less what the partition's own metal joined to the pin
below its port diode already spends of the ratio of 200 (scripts/partition_antenna_table.py), so
that a tool which reads only the gate area judges the top's wires as the kit's deck judges the
whole net. A pin of the table that the LEF lacks, a pin that is not an input, or a pin that
already has antenna data stops the script, as does a table with no rows.
"""
import re
import sys


def read_table(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"partition_antenna_lef: table line not understood: {line.strip()}")
            pin, layer, _gate, effective, diff, _internal, _diode = fields
            rows[pin] = (layer, float(effective), float(diff))
    if not rows:
        sys.exit(f"partition_antenna_lef: {path} has no rows")
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    table, source, target = sys.argv[1:]
    rows = read_table(table)
    with open(source) as file:
        lines = file.read().split("\n")
    out = []
    done = set()
    pin = None
    direction = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin, direction = match.group(1), None
        elif pin is not None and re.match(r"^\s*END\s+" + re.escape(pin) + r"\s*$", line):
            pin = None
        elif pin is not None and re.match(r"^\s*ANTENNA", line):
            sys.exit(f"partition_antenna_lef: pin {pin} of {source} already has antenna data")
        out.append(line)
        if pin is not None:
            match = re.match(r"^(\s*)DIRECTION\s+(\S+)\s*;", line)
            if match:
                direction = match.group(2)
                name = pin.replace("\\", "")
                if name in rows:
                    if direction != "INPUT":
                        sys.exit(f"partition_antenna_lef: table pin {name} is {direction} in {source}")
                    layer, effective, diff = rows[name]
                    indent = match.group(1)
                    out.append(f"{indent}ANTENNAGATEAREA {effective:.4f} LAYER {layer} ;")
                    if diff > 0:
                        out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
                    done.add(name)
    missing = sorted(set(rows) - done)
    if missing:
        sys.exit(f"partition_antenna_lef: {len(missing)} table pins not in {source}: {' '.join(missing[:5])}")
    text = "\n".join(out)
    # a note for the reader of the abstract, after the VERSION statement
    note = ("# Antenna areas of the inputs: scripts/partition_antenna_lef.py. ANTENNAGATEAREA is the\n"
            "# gate area less the partition's own metal joined below its port diode (effective area).\n")
    text, count = re.subn(r"(?m)^(VERSION [^\n]*\n)", lambda m: m.group(1) + note, text, count=1)
    if count != 1:
        sys.exit(f"partition_antenna_lef: no VERSION statement in {source}")
    with open(target, "w") as file:
        file.write(text)
    print(f"partition_antenna_lef: {len(done)} input pins given antenna areas in {target}")


main()
