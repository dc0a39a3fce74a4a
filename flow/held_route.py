"""Detailed route of a few nets against every other net's wires held as they are.

Run as `openroad -python -exit flow/held_route.py` with these variables set:
  TECH_LEF, SC_LEF, SRAM_LEF   the libraries, as in every stage
  HELD_DEF                     the database written as DEF, with the nets to route unrouted
  HELD_DB                      the same database as a checkpoint (.odb)
  HELD_NETS                    a file with the names of the nets to route, one a line
  HELD_OUT                     the checkpoint to write: HELD_DB with the routed nets' new wires
  HELD_REPORT                  the router's violation report
  HELD_ITERATIONS, THREADS     the router's rounds and threads

The router has no way to route some nets and leave the rest alone: from its third round it rips up every
wire near a violation, and a routed database that still has violations then loses wires far from the change.
So a scratch session reads the DEF (the router stops on a scratch copy read from the checkpoint), turns every
routed net outside the list into a special net whose shapes are special wires, which the router keeps as
they are, and routes the listed nets around them. Their wires are then copied, path by path, into the
checkpoint, which keeps everything else it had.
"""

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ


def fail(message):
    print(f"held route: {message}")
    sys.exit(1)


tech = Tech()
for lef in (env["TECH_LEF"], env["SC_LEF"], env["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["HELD_DEF"])
block = design.getBlock()

with open(env["HELD_NETS"]) as file:
    names = [line.strip() for line in file if line.strip()]
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the DEF")
    if net.getWire() is not None:
        fail(f"net {name} still has a wire")
# A net with two pins or more and no wire would be routed in the scratch session anyway: it joins the list.
listed = len(names)
for net in block.getNets():
    if net.isSpecial() or net.getWire() is not None or net.getName() in names:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) >= 2:
        names.append(net.getName())
        print(f"held route: net {net.getName()} has no wire and is routed as well")
routed = set(names)


def wire_shapes(wire):
    """Every segment, via and patch of a wire: ("via", via, x, y) or ("box", layer, x1, y1, x2, y2)."""
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if previous is not None:
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            previous = decoder.getJunctionId()
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            shape = odb.dbShape()
            wire.getShape(decoder.getJunctionId(), shape)
            via = shape.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else shape.getVia()
            shapes.append(("via", via, *shape.getViaXY()))
            previous = decoder.getJunctionId()
        elif opcode == odb.dbWireDecoder.RECT:
            # a patch relative to the last point, on the current layer; the decoder's getRect takes references,
            # which Python cannot pass, so its four offsets are read from the wire's entries
            entry = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(entry + k) for k in range(4))
            shapes.append(("box", decoder.getLayer(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            pass
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {opcode} not converted")
    return shapes


# Nets over a changed cell are routed as well. A cell that the stage added, resized or moved stands where
# other nets' wires may run over its pins on li1 and met1; held, those wires would short them. A changed cell
# is one whose every signal pin is on a listed net (the stages list every net of such a cell); a held net
# with a shape on li1 to via within 0.14 um of one is released: its wire comes off here and in the checkpoint.
bucket = 10000
changed = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None and not iterm.getNet().isSpecial()]
    if not nets or any(net.getName() not in routed for net in nets):
        continue
    box = inst.getBBox()
    area = (box.xMin() - 140, box.yMin() - 140, box.xMax() + 140, box.yMax() + 140)
    for bx in range(area[0] // bucket, area[2] // bucket + 1):
        for by in range(area[1] // bucket, area[3] // bucket + 1):
            changed.setdefault((bx, by), []).append(area)
low_layers = {"li1", "mcon", "met1", "via"}


def over_changed(shape):
    if shape[0] == "via":
        via = shape[1]
        if via.getBottomLayer().getName() not in low_layers:
            return False
        x1, y1, x2, y2 = shape[2] - 200, shape[3] - 200, shape[2] + 200, shape[3] + 200
    else:
        if shape[1].getName() not in low_layers:
            return False
        x1, y1, x2, y2 = shape[2:]
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for ax1, ay1, ax2, ay2 in changed.get((bx, by), ()):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


# Nets across an SRAM are routed as well. The base's detailed route leaves some of its unresolved violations
# inside an SRAM's obstructions, and there the GDS joins the wire to the macro's inner metal: merged via
# cuts, via spacing below 0.2 um, and the inner met1 counted into the net's antenna area. A held net with a
# shape closer to an obstruction on its layer than that layer's spacing is released.
macro_boxes = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    # the SWIG wrapper takes no Rect into dbTransform.apply, so the floorplan's four orientations are mapped here
    master = inst.getMaster()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"SRAM {inst.getName()} in orientation {orient}")
    outline = inst.getBBox()
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        x1, y1, x2, y2 = obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = master.getWidth() - x2, master.getWidth() - x1
        if orient in ("MX", "R180"):
            y1, y2 = master.getHeight() - y2, master.getHeight() - y1
        margin = layer.getSpacing() - 5
        area = (outline.xMin() + x1 - margin, outline.yMin() + y1 - margin,
                outline.xMin() + x2 + margin, outline.yMin() + y2 + margin)
        for bx in range(area[0] // bucket, area[2] // bucket + 1):
            for by in range(area[1] // bucket, area[3] // bucket + 1):
                macro_boxes.setdefault((layer.getName(), bx, by), []).append(area)


def box_in_macro(layer_name, x1, y1, x2, y2):
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for ax1, ay1, ax2, ay2 in macro_boxes.get((layer_name, bx, by), ()):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


def in_macro(shape):
    if shape[0] == "box":
        return box_in_macro(shape[1].getName(), *shape[2:])
    x, y = shape[2], shape[3]
    for box in shape[1].getBoxes():
        layer = box.getTechLayer()
        if layer is not None and box_in_macro(layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                              y + box.yMax()):
            return True
    return False


released = set()
across_macros = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed or net.isSpecial() or wire is None:
        continue
    shapes = wire_shapes(wire)
    if any(over_changed(shape) for shape in shapes):
        released.add(net.getName())
        odb.dbWire.destroy(wire)
    elif any(in_macro(shape) for shape in shapes):
        released.add(net.getName())
        odb.dbWire.destroy(wire)
        across_macros += 1
names.extend(sorted(released))
routed |= released
print(f"held route: {sum(len(v) for v in changed.values())} changed-cell boxes in buckets, "
      f"{len(released) - across_macros} nets over them released")
print(f"held route: {sum(len(v) for v in macro_boxes.values())} SRAM obstruction boxes in buckets, "
      f"{across_macros} nets across them released")

# held nets: wires to special wires
held = 0
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed or net.isSpecial() or wire is None:
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            layer, x1, y1, x2, y2 = shape[1:]
            direction = odb.dbSBox.HORIZONTAL if x2 - x1 >= y2 - y1 else odb.dbSBox.VERTICAL
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE", direction, min(x2 - x1, y2 - y1))
        boxes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held route: {held} nets held as {boxes} special shapes, {len(names)} nets to route ({listed} listed)")

# guides: the checkpoint's global routes of the listed nets
# A global route in this session would not see the held wires (its capacity counts no special wire of a signal
# net) and would send the nets through full channels. The checkpoint's global routes were made beside every
# other net's global route, so they carry the design's congestion.
target_db = odb.dbDatabase.create()
odb.read_db(target_db, env["HELD_DB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
scratch_tech = block.getDb().getTech()
guides = 0
for name in names:
    source = target.findNet(name)
    if source is None:
        fail(f"no net {name} in the checkpoint")
    net = block.findNet(name)
    for guide in source.getGuides():
        via_layer = guide.getViaLayer()
        layer = scratch_tech.findLayer(guide.getLayer().getName())
        via_layer = None if via_layer is None else scratch_tech.findLayer(via_layer.getName())
        copy = odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
        guides += 1
    if not list(net.getGuides()) and len(net.getITerms()) + len(net.getBTerms()) >= 2:
        fail(f"net {name} has no global route in the checkpoint")
print(f"held route: {guides} guides copied from the checkpoint")

# the routing layers of flow/timing.tcl (routing_setup)
for command in (
    f"set_thread_count {env['THREADS']}",
    "set_routing_layers -signal met1-met4 -clock met3-met4",
    f"detailed_route -output_drc {env['HELD_REPORT']} -droute_end_iter {env['HELD_ITERATIONS']} -verbose 1",
):
    print(f"held route: {command}")
    # An error in the command would otherwise print and go on.
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"held route: $message\"; exit 1 }}")

still_across = [name for name in names if block.findNet(name).getWire() is not None
                and any(in_macro(shape) for shape in wire_shapes(block.findNet(name).getWire()))]
print(f"held route: {len(still_across)} routed nets across SRAM obstructions "
      f"{' '.join(still_across[:20])}")

# splice: each routed net's wire into the checkpoint


def copy_wire(source_wire, net):
    if net.getWire() is not None and net.getName() in released:
        odb.dbWire.destroy(net.getWire())
    if net.getWire() is not None:
        fail(f"net {net.getName()} already has a wire in the checkpoint")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    junctions = {}

    def rule():
        # a non-default rule follows the path's opcode
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return []
        decoder.next()
        source_rule = decoder.getRule()
        ndr = target.findNonDefaultRule(source_rule.getNonDefaultRule().getName())
        if ndr is None:
            fail(f"net {net.getName()}: no rule {source_rule.getNonDefaultRule().getName()} in the checkpoint")
        return [ndr.getLayerRule(target_tech.findLayer(source_rule.getLayer().getName()))]

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType(), *rule())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction, kind = junctions[decoder.getJunctionValue()], decoder.getWireType()
            encoder.newPath(junction, kind, *rule())
        elif opcode == odb.dbWireDecoder.SHORT:
            junction, kind = junctions[decoder.getJunctionValue()], decoder.getWireType()
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junction, layer, kind, *rule())
        elif opcode == odb.dbWireDecoder.VWIRE:
            junction, kind = junctions[decoder.getJunctionValue()], decoder.getWireType()
            layer = target_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junction, layer, kind, *rule())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no technology via {decoder.getTechVia().getName()} in the checkpoint")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"no via {decoder.getVia().getName()} in the checkpoint")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            entry = decoder.getJunctionId()
            encoder.addRect(*(source_wire.getData(entry + k) for k in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            pass
        elif opcode == odb.dbWireDecoder.BTERM:
            pass
        else:
            fail(f"net {net.getName()}: wire opcode {opcode} not copied")
    encoder.end()


def shape_keys(wire):
    return [(kind, item.getName(), *rest) for kind, item, *rest in wire_shapes(wire)]


copied = 0
unrouted = []
for name in names:
    source = block.findNet(name)
    if source.getWire() is None:
        unrouted.append(name)
        continue
    net = target.findNet(name)
    copy_wire(source.getWire(), net)
    if shape_keys(net.getWire()) != shape_keys(source.getWire()):
        fail(f"net {name}: the copied wire's shapes differ from the routed wire's")
    copied += 1
print(f"held route: {copied} wires copied into the checkpoint")
if unrouted:
    fail(f"{len(unrouted)} nets have no wire after the detailed route: {' '.join(unrouted[:20])}")
odb.write_db(target_db, env["HELD_OUT"])
