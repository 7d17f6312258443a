#!/usr/bin/env python3
"""Stricter antenna check of a GDS, with a copy of the kit's antenna deck made at run time.

The kit's antenna deck lets a net's driver protect its gates even where only a higher metal
joins them, and the sign-off's antenna check follows it. The copy made here, as the sign-off
tool's notes on closing give it, counts a diode only where it joins the gate on the layer that
is being judged, and never a driver. The notes let a cumulative ratio up to 220 stand against
the deck's limit of 200. This check fails on any marker of another antenna rule, on any ratio
over 220, on a missing report or category, and on a failed run; ratios over 200 are listed.

usage: antenna_strict.py GDS TOPCELL OUT_DIR
"""
import os
import re
import subprocess
import sys

STAND = 220.0
LIMIT = 200.0


def make_deck(kit_dir, target):
    source = os.path.join(kit_dir, "antenna.drc")
    with open(source) as file:
        text = file.read()
    steps = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
    ]
    for pattern, replacement in steps:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            sys.exit(f"antenna_strict: the deck {source} has no line matching {pattern}")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit_dir}'", text)
    if count < 1:
        sys.exit(f"antenna_strict: the deck {source} sets no script_dir")
    with open(target, "w") as file:
        file.write(text)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    gds, topcell, out = sys.argv[1:]
    # klayout reads relative paths from the GDS's folder, so every path is made absolute
    gds, out = os.path.abspath(gds), os.path.abspath(out)
    if not os.path.isfile(gds):
        sys.exit(f"antenna_strict: GDS {gds} not found")
    os.makedirs(out, exist_ok=True)
    kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(out, "strict.drc")
    report = os.path.join(out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    make_deck(kit_dir, deck)
    with open(os.path.join(out, "klayout.log"), "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
                              "-rd", f"report={report}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        sys.exit(f"antenna_strict: klayout ended with {run.returncode}, see {out}/klayout.log")
    if not os.path.isfile(report):
        sys.exit(f"antenna_strict: klayout wrote no report {report}")

    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(report)
    names = [category.name() for category in database.each_category()]
    if not any(name.startswith("Ant.b_") for name in names):
        sys.exit(f"antenna_strict: no Ant.b category in {report}")
    gates = {}
    others = []
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            cell = database.cell_by_id(item.cell_id()).name()
            shapes = []
            ratios = []
            for value in item.each_value():
                text = str(value)
                if text.startswith("float: "):
                    ratios.append(float(text[len("float: "):]))
                elif text.startswith("polygon: "):
                    shapes.append(text[len("polygon: "):])
            if not shapes:
                sys.exit(f"antenna_strict: an item of {category.name()} has no polygon")
            if re.match(r"Ant\.[be]_", category.name()):
                if not ratios:
                    sys.exit(f"antenna_strict: an item of {category.name()} has no ratio")
                key = (cell, shapes[0])
                gates[key] = max(gates.get(key, 0.0), max(ratios))
            else:
                others.append((category.name(), cell, shapes[0]))

    lines = [f"stricter antenna deck on {gds} (top cell {topcell})",
             f"gates over the ratio {LIMIT:.0f}: {len(gates)}; a ratio up to {STAND:.0f} may stand"]
    over = 0
    for (cell, shape), ratio in sorted(gates.items(), key=lambda entry: -entry[1]):
        verdict = "over" if ratio > STAND else "stands"
        over += ratio > STAND
        lines.append(f"  {ratio:8.1f}  {verdict:6s}  cell {cell}  gate {shape}")
    for name, cell, shape in others:
        lines.append(f"  marker of {name}  cell {cell}  {shape}")
    failed = over > 0 or others
    lines.append(f"antenna_strict: {over} gates over {STAND:.0f}, {len(others)} markers of other rules: "
                 + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "antenna_strict.txt"), "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
