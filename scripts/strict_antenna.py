#!/usr/bin/env python3
"""Stricter antenna check of a final GDS, with the kit's antenna deck edited at run time.

The kit's deck counts a net as protected where any diffusion lies on the net, even one that only
a higher metal joins. The edited copy counts a driver or diode on a layer only where metal up to
that layer joins it to the gate, and treats no net as protected as a whole. The copy is written
into the output folder and never kept in the project.

A metal mark up to ALLOWED (220, against the kit's limit of 200) is listed and stands; a higher
metal mark, or any mark of another rule, fails the check. Each mark is named by the cell that
holds the marked gate, from the layout's DEF.

Usage: scripts/strict_antenna.py GDS DEF TOPCELL OUT_DIR [--threads N] [--lef LEF ...]
Run it with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ALLOWED = 220.0
LIMIT = 200.0
TIME_LIMIT = 3600
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# the deck's name for the cumulative ratio after each metal
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


class Failure(Exception):
    pass


def strict_deck(kit_dir, out):
    text = (kit_dir / "antenna.drc").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise Failure(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_dir}'", text, flags=re.M)
    if count != 1:
        raise Failure(f"the kit's antenna deck sets script_dir {count} times, not once")
    out.write_text(text)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path, sizes):
    """[(name, master, x1, y1, x2, y2)] in microns, from the DEF's COMPONENTS."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{def_path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    cells = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section.group(1), re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise Failure(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells.append((name.replace("\\", ""), master, x, y, x + width, y + height))
    if not cells:
        raise Failure(f"{def_path}: no placed component")
    return cells


def holder(cells, x, y):
    inside = [c for c in cells if c[2] <= x <= c[4] and c[3] <= y <= c[5]]
    if not inside:
        return ("(no cell)", "")
    name, master, *_ = min(inside, key=lambda c: (c[4] - c[2]) * (c[5] - c[3]))
    return (name, master)


def read_marks(report):
    import klayout.rdb as rdb

    db = rdb.ReportDatabase("")
    db.load(str(report))
    names = {category.name() for category in db.each_category()}
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in names]
    if missing:
        raise Failure(f"{report} lacks the categories {', '.join(missing)}")
    marks = []
    for item in db.each_item():
        rule = db.category_by_id(item.category_id()).name()
        box = None
        values = {}
        for value in item.each_value():
            text = str(value)
            if text.startswith("polygon:") or text.startswith("box:"):
                points = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
                xs, ys = points[0::2], points[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("float:") and value.tag_id:
                values[db.tag_name(value.tag_id)] = float(text.split(":", 1)[1])
        if box is None:
            raise Failure(f"{report}: a mark of {rule} has no polygon")
        layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
        ratio = values.get(SUMS[layer]) if layer else None
        if layer and ratio is None:
            raise Failure(f"{report}: a mark of {rule} has no value {SUMS[layer]}")
        marks.append((rule, layer, ratio, box))
    return marks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    out = Path(args.out_dir).resolve()
    try:
        kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
        lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                         "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
        for path in [args.gds, args.def_file, kit / "antenna.drc", *lefs]:
            if not Path(path).is_file():
                raise Failure(f"missing {path}")
        out.mkdir(parents=True, exist_ok=True)
        deck = out / "strict.drc"
        report = out / "antenna.lyrdb"
        report.unlink(missing_ok=True)
        strict_deck(kit, deck)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(out / "klayout.log", "w") as log:
            try:
                run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            except FileNotFoundError:
                raise Failure("klayout is not on PATH")
            except subprocess.TimeoutExpired:
                raise Failure(f"klayout ran over {TIME_LIMIT} s")
        if run.returncode != 0:
            raise Failure(f"klayout exited with {run.returncode} (see {out / 'klayout.log'})")
        if not report.is_file():
            raise Failure(f"klayout wrote no report {report}")
        marks = read_marks(report)
        cells = components(args.def_file, lef_sizes(lefs))
    except Failure as failure:
        print(f"STRICT ANTENNA FAIL: {failure}")
        return 1

    # one line a cell: its worst metal mark and the lowest metal marked, and each other rule's mark
    worst = {}
    for rule, layer, ratio, box in marks:
        name, master = holder(cells, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        key = (name, master, "metal" if layer else rule)
        if key not in worst:
            worst[key] = (ratio, layer, box)
            continue
        old_ratio, old_layer, old_box = worst[key]
        if layer:
            lowest = min(old_layer, layer, key=METALS.index)
            worst[key] = (max(old_ratio, ratio), lowest, box if ratio > old_ratio else old_box)
    failed = 0
    lines = []
    for (name, master, rule), (ratio, layer, box) in sorted(worst.items(), key=lambda kv: -(kv[1][0] or 0)):
        where = f"at ({box[0]:.2f}, {box[1]:.2f})"
        if ratio is None:
            verdict = "FAIL"
            text = f"{rule} {where}"
        else:
            verdict = "FAIL" if ratio > ALLOWED else "stands"
            text = f"{ratio:.1f} cumulative from {layer} up, limit {LIMIT:.0f}, {where}"
        failed += verdict == "FAIL"
        lines.append(f"  {verdict:6s} {name} ({master}): {text}")
    with open(out / "marks.tsv", "w") as table:
        table.write("cell\tmaster\trule\tlayer\tratio\tx\ty\n")
        for (name, master, rule), (ratio, layer, box) in worst.items():
            table.write(f"{name}\t{master}\t{rule}\t{layer or ''}\t{'' if ratio is None else f'{ratio:.2f}'}"
                        f"\t{box[0]:.2f}\t{box[1]:.2f}\n")
    cells_marked = len({key[0] for key in worst})
    summary = f"{len(marks)} marks on {cells_marked} cells, {failed} over {ALLOWED:.0f} or of another rule"
    print(f"STRICT ANTENNA {'FAIL' if failed else 'PASS'} {args.topcell}: {summary}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
