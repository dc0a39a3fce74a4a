#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

from pending_verdict import verdict

PENDING_KEY = "gds_antenna/nets"
DRAWING, PIN, FILL = 20, 16, 28
# sky130 GDS numbers of the layers that the islands are made of
GDS_METAL = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_CUT = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DIFF, POLY, LICON = (65, 20), (66, 20), (66, 44)
# the order of manufacture: each metal with the cut made on top of it
STEPS = (("li1", "mcon"), ("met1", "via"), ("met2", "via2"), ("met3", "via3"), ("met4", "via4"), ("met5", None))


def fail(message):
    sys.exit(f"gds antenna: FAIL, {message}")


def parse_tlef(path):
    """THICKNESS and the diffusion-dependent ratio of each layer that the steps name."""
    layers, name = {}, None
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            # a layer's definition; "LAYER name ;" inside a via or a rule only names one
            name = words[1]
            layers[name] = {}
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif name is None:
            continue
        elif words[0] == "THICKNESS":
            layers[name]["thickness"] = float(words[1])
        elif words[0] == "ANTENNAMODEL":
            if words[1] != "OXIDE1":
                fail(f"{path}:{number}: antenna model {words[1]} is not handled")
        elif words[0] in ("ANTENNADIFFSIDEAREARATIO", "ANTENNADIFFAREARATIO"):
            points = re.findall(r"\(\s*([-0-9.eE]+)\s+([-0-9.eE]+)\s*\)", line)
            if words[1] != "PWL" or len(points) < 2:
                fail(f"{path}:{number}: unparsed antenna rule: {line.strip()}")
            layers[name][words[0]] = [(float(x), float(y)) for x, y in points]
        elif words[0].startswith("ANTENNA"):
            # a partial ratio without diffusion, or a cumulative one, would change the measure
            fail(f"{path}:{number}: antenna rule {words[0]} is not handled")
    rules = {}
    for metal, cut in STEPS:
        entry = layers.get(metal, {})
        if "thickness" not in entry or "ANTENNADIFFSIDEAREARATIO" not in entry:
            fail(f"{path}: layer {metal} has no THICKNESS or ANTENNADIFFSIDEAREARATIO")
        rules[metal] = (entry["thickness"], entry["ANTENNADIFFSIDEAREARATIO"])
        if cut is not None:
            if "ANTENNADIFFAREARATIO" not in layers.get(cut, {}):
                fail(f"{path}: layer {cut} has no ANTENNADIFFAREARATIO")
            rules[cut] = (None, layers[cut]["ANTENNADIFFAREARATIO"])
    return rules


def pwl(points, x):
    """The limit at diffusion area x (um2), linear between the points and flat beyond the last."""
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 > x0 else y1
    return points[-1][1]


class Pins:
    """Pin shapes of the database, by layer, in buckets of 20 um."""
    BUCKET = 20000

    def __init__(self, path):
        self.shapes = {}
        rows = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 9:
                fail(f"{path}:{number}: unparsed pin line")
            instance, pin, direction, net, layer = (field.replace("\\", "") for field in fields[:5])
            box = db.Box(*(int(value) for value in fields[5:]))
            self.shapes.setdefault(layer, {})
            for bx in range(box.left // self.BUCKET, box.right // self.BUCKET + 1):
                for by in range(box.bottom // self.BUCKET, box.top // self.BUCKET + 1):
                    self.shapes[layer].setdefault((bx, by), []).append((box, instance, pin, direction, net))
            rows += 1
        if rows == 0:
            fail(f"{path}: no pin shapes")

    def touching(self, layer, region):
        """Pins of the layer whose shapes overlap the region."""
        found = set()
        buckets = self.shapes.get(layer, {})
        for polygon in region.each():
            box = polygon.bbox()
            for bx in range(box.left // self.BUCKET, box.right // self.BUCKET + 1):
                for by in range(box.bottom // self.BUCKET, box.top // self.BUCKET + 1):
                    for pin_box, instance, pin, direction, net in buckets.get((bx, by), ()):
                        if pin_box.overlaps(box) and not (region & db.Region(pin_box)).is_empty():
                            found.add((instance, pin, direction, net))
        return found


def inside_point(polygon):
    """A point inside a polygon: the centre of its first convex part."""
    part = polygon.decompose_convex()[0]
    points = list(part.each_point())
    x = sum(point.x for point in points) // len(points)
    y = sum(point.y for point in points) // len(points)
    return db.Point(x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--pins", required=True, help="the table of scripts/antenna_pins.py")
    parser.add_argument("--tlef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--name", default="", help="the run's name in the report")
    args = parser.parse_args()
    started = time.time()

    rules = parse_tlef(args.tlef)
    for path in (args.gds, args.pins):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.tsv"
    report.unlink(missing_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    if abs(layout.dbu - 0.001) > 1e-12:
        fail(f"{args.gds}: database unit {layout.dbu}, the pin table's is 0.001")
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    for needed in (DIFF, POLY, LICON):
        if needed not in present:
            fail(f"{args.gds}: no shapes on {needed[0]}/{needed[1]}")

    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads

    def layer(number, datatypes):
        region = None
        for datatype in datatypes:
            if (number, datatype) in present:
                part = l2n.make_layer(layout.layer(number, datatype))
                region = part if region is None else region + part
        return region if region is not None else l2n.make_layer(layout.layer(number, datatypes[0]))

    diff = layer(*DIFF[:1], (DIFF[1],))
    poly = layer(POLY[0], (DRAWING, PIN, FILL))
    licon = layer(*LICON[:1], (LICON[1],))
    gate = poly & diff
    sd = diff - poly
    metals = {name: layer(number, (DRAWING, PIN, FILL)) for name, number in GDS_METAL.items()}
    cuts = {name: layer(number, (datatype,)) for name, (number, datatype) in GDS_CUT.items()}
    for name, region in [("gate", gate), ("sd", sd), ("poly", poly), ("licon", licon)] + \
            list(metals.items()) + list(cuts.items()):
        if not l2n.is_persisted(region):
            l2n.register(region, name)

    for region in (gate, poly, licon, sd):
        l2n.connect(region)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(sd, licon)

    pins = Pins(args.pins)
    print(f"gds antenna: {args.gds}: layers read in {time.time() - started:.0f} s", flush=True)

    # Each metal is judged on the islands that exist once it is made, with the cuts on top of it, so a
    # driver or diode counts only where the metal made so far joins it to the gate.
    rows = []
    islands_flagged = 0
    below = None
    for metal, cut in STEPS:
        thickness, metal_pwl = rules[metal]
        l2n.connect(metals[metal])
        l2n.connect(metals[metal], licon if metal == "li1" else cuts[below])
        if cut is not None:
            l2n.connect(cuts[cut])
            l2n.connect(metals[metal], cuts[cut])
        below = cut
        l2n.reset_extracted()
        l2n.extract_netlist()

        # islands over the lowest limit, with no diffusion counted; each is then measured with its own
        checks = [("side", metal, metals[metal], 0.0, thickness, metal_pwl)]
        if cut is not None:
            checks.append(("cut", cut, cuts[cut], 1.0, 0.0, rules[cut][1]))
        for kind, name, region, area_factor, perimeter_factor, limits in checks:
            lowest = min(value for _, value in limits)
            flagged = l2n.antenna_check(gate, 1.0, 0.0, region, area_factor, perimeter_factor, lowest, [])
            seen = set()
            for polygon in flagged.each():
                net = l2n.probe_net(region, inside_point(polygon))
                if net is None:
                    fail(f"step {metal}: no island under a flagged {name} shape at {polygon.bbox().center()}")
                key = (net.circuit().name, net.cluster_id)
                if key in seen:
                    continue
                seen.add(key)
                islands_flagged += 1
                gate_area = l2n.shapes_of_net(net, gate, True).merged().area() * 1e-6
                diff_area = l2n.shapes_of_net(net, sd, True).merged().area() * 1e-6
                shapes = l2n.shapes_of_net(net, region, True).merged()
                if kind == "side":
                    value = shapes.perimeter() * 1e-3 * thickness
                else:
                    value = shapes.area() * 1e-6
                if gate_area <= 0:
                    fail(f"step {metal}: flagged island at {polygon.bbox().center()} has no gate area")
                ratio = value / gate_area
                limit = pwl(limits, diff_area)
                if ratio <= limit:
                    continue
                inside_top = net.circuit().name == top.name
                touched = set()
                if inside_top:
                    for pin_layer in ("li1", "met1", "met2", "met3", "met4", "met5"):
                        if pin_layer == metal or list(GDS_METAL).index(pin_layer) < list(GDS_METAL).index(metal):
                            touched |= pins.touching(pin_layer, l2n.shapes_of_net(net, metals[pin_layer], True))
                inputs = sorted(f"{instance}/{pin}" for instance, pin, direction, _ in touched
                                if direction == "INPUT")
                nets = sorted({net_name for *_, net_name in touched})
                centre = shapes.bbox().center()
                rows.append({
                    "layer": name, "kind": kind, "ratio": ratio, "limit": limit, "gate_um2": gate_area,
                    "diff_um2": diff_area, "value": value,
                    "net": ",".join(nets) if nets else ("(no database pin)" if inside_top
                                                        else f"(inside cell {net.circuit().name})"),
                    "pins": ",".join(inputs), "x": centre.x * 1e-3, "y": centre.y * 1e-3,
                })
        print(f"gds antenna: step {metal}: {len(rows)} islands over the limit so far "
              f"({time.time() - started:.0f} s)", flush=True)

    rows.sort(key=lambda row: -row["ratio"] / row["limit"])
    with open(report, "w") as table:
        table.write("layer\tkind\tratio\tlimit\tgate_um2\tdiff_um2\tmetal_um2\tnet\tinput_pins\tx_um\ty_um\n")
        for row in rows:
            table.write(f"{row['layer']}\t{row['kind']}\t{row['ratio']:.1f}\t{row['limit']:.1f}\t"
                        f"{row['gate_um2']:.4f}\t{row['diff_um2']:.4f}\t{row['value']:.3f}\t{row['net']}\t"
                        f"{row['pins']}\t{row['x']:.3f}\t{row['y']:.3f}\n")

    nets = {row["net"] for row in rows}
    for row in rows[:20]:
        print(f"gds antenna: {row['ratio']:.0f} on {row['layer']} ({row['kind']}), limit {row['limit']:.0f}: "
              f"net {row['net']}, pins {row['pins'] or '-'}, at ({row['x']:.3f}, {row['y']:.3f})")
    message = (f"gds antenna: {args.name + ': ' if args.name else ''}{len(rows)} islands on {len(nets)} nets "
               f"over the technology LEF's limits, of {islands_flagged} islands measured over the lowest limit")
    if rows:
        worst = rows[0]
        message += (f"; worst {worst['ratio']:.0f} against {worst['limit']:.0f} on {worst['layer']}, "
                    f"net {worst['net']}, pin {worst['pins'] or '-'}")
    message += f" ({time.time() - started:.0f} s, report {report})"

    verdict(len(rows), message, PENDING_KEY)


if __name__ == "__main__":
    main()
