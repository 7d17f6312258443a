#!/usr/bin/env python3
"""Antenna areas for the engine's abstract, from the table of scripts/engine_antenna_table.py.

usage: engine_antenna_lef.py TABLE LEF_IN LEF_OUT

Every signal pin of the abstract gets, in its PIN group,

  ANTENNAGATEAREA g LAYER pin_layer ;
  ANTENNADIFFAREA d LAYER pin_layer ;

from the table's row of the same pin. A signal pin that has no row, a row whose pin the abstract
lacks or gives another direction or layer, and a pin that already has antenna data stop the
script, and no abstract is written.
"""
import re
import sys


def fail(message):
    sys.exit(f"engine_antenna_lef: {message}")


def read_table(path):
    rows = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"table line not understood: {line.strip()}")
            pin, direction, layer, gate, diff = fields
            rows[pin] = (direction.upper(), layer, float(gate), float(diff))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    table, source, target = sys.argv[1:]
    rows = read_table(table)
    with open(source) as file:
        lines = file.read().split("\n")

    out = []
    group = None
    pin = None
    done = set()
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
        if match and pin is None:
            pin, group = match.group(1), [line]
            continue
        if pin is None:
            out.append(line)
            continue
        group.append(line)
        if not re.match(r"^\s*END\s+" + re.escape(pin) + r"\s*$", line):
            continue

        text = "\n".join(group)
        name = pin.replace("\\", "")
        use = re.search(r"^\s*USE\s+(\S+)\s*;", text, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            out += group
            pin = None
            continue
        if re.search(r"^\s*ANTENNA", text, re.M):
            fail(f"pin {name} of {source} already has antenna data")
        if name not in rows:
            fail(f"signal pin {name} of {source} has no antenna data in {table}")
        direction, layer, gate, diff = rows[name]
        stated = re.search(r"^(\s*)DIRECTION\s+(\S+)\s*;", text, re.M)
        if stated is None or stated.group(2) != direction:
            fail(f"pin {name} is {stated.group(2) if stated else 'without direction'} in {source}, {direction} in {table}")
        if not re.search(r"^\s*LAYER\s+" + re.escape(layer) + r"\s*;", text, re.M):
            fail(f"pin {name} has no shape on {layer} in {source}")
        for line_in_group in group:
            out.append(line_in_group)
            if line_in_group.lstrip().startswith("DIRECTION"):
                indent = stated.group(1)
                out.append(f"{indent}ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        done.add(name)
        pin = None
    if pin is not None:
        fail(f"pin {pin} of {source} has no END")
    missing = sorted(set(rows) - done)
    if missing:
        fail(f"{len(missing)} table pins not in {source}: {' '.join(missing[:5])}")

    text = "\n".join(out)
    note = ("# Antenna areas of the signal pins: scripts/engine_antenna_lef.py, from the routed top.\n"
            "# An input's diffusion area is that of its diode, joined at or below the pin's layer.\n")
    text, count = re.subn(r"(?m)^(VERSION [^\n]*\n)", lambda m: m.group(1) + note, text, count=1)
    if count != 1:
        fail(f"no VERSION statement in {source}")
    with open(target, "w") as file:
        file.write(text)
    print(f"engine_antenna_lef: {len(done)} signal pins given antenna areas in {target}")


main()
