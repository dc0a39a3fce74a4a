#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

from pending_verdict import verdict

METALS = (67, 68, 69, 70, 71, 72)
PIN, FILL, DRAWING = 16, 28, 20
MARGIN_UM = 2.0
PENDING_KEY = "macro_drc/markers"


def fail(message):
    sys.exit(f"macro drc: {message}")


def clip(gds, macro, out):
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds}: {len(tops)} top cells")
    top = tops[0]

    # pin and fill shapes count as drawn metal, in the macros too
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer in METALS and info.datatype in (PIN, FILL):
            target = layout.layer(info.layer, DRAWING)
            for cell in layout.each_cell():
                cell.shapes(target).insert(cell.shapes(index))

    # the macros stay as placed; of the rest, only the wires, vias and cells over them and round them
    outlines = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == macro]
    if not outlines:
        fail(f"{gds}: no instance of {macro}")
    windows = db.Region()
    for outline in outlines:
        windows.insert(outline.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu))
    kept = set()
    for window in windows.each():
        for instance in top.each_overlapping_inst(window.bbox()):
            kept.add(instance.to_s())
    for instance in list(top.each_inst()):
        if instance.cell.name != macro and instance.to_s() not in kept:
            instance.delete()
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        kept = db.Region(shapes) & windows
        shapes.clear()
        shapes.insert(kept)
    layout.cleanup()
    layout.write(str(out))
    return top.name, outlines


def markers(report, outlines):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = {}
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_box():
                box = value.box()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                fail(f"{report}: marker of rule {category} has a value that is not a shape: {value}")
            # markers on the window's edge come from the cut itself
            if any(outline.contains(box.center()) for outline in outlines):
                found.setdefault(category, []).append(box.center())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    clipped = out / "macros.gds"
    report = out / "macros.lyrdb"
    report.unlink(missing_ok=True)
    top, outlines = clip(args.gds, args.macro, clipped)
    if len(outlines) != args.count:
        fail(f"{args.gds}: {len(outlines)} instances of {args.macro}, expected {args.count}")

    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={clipped}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}", "-rd", "feol=0", "-rd", "beol=1", "-rd", "offgrid=1",
               "-rd", f"thr={args.threads}"]
    with open(out / "macros.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        fail(f"the deck stopped with status {result.returncode} (see {out / 'macros.log'})")
    if not report.exists():
        fail(f"the deck wrote no report {report}")

    found = markers(report, outlines)
    total = sum(len(places) for places in found.values())
    for rule, places in sorted(found.items()):
        shown = "; ".join(f"({point.x:.3f}, {point.y:.3f})" for point in places[:5])
        print(f"macro drc: {rule}: {len(places)} inside the outlines, at {shown}")
    message = f"macro drc: {len(outlines)} macros of {args.macro}, {total} markers inside their outlines"

    verdict(total, message, PENDING_KEY)


if __name__ == "__main__":
    main()
