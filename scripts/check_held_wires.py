# Wiring after an ECO against the database before it (openroad -python)

import hashlib
import os
import sys

import odb


class Failure(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise Failure(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} has no block")
    return chip.getBlock()


def wire_digest(net):
    digest = hashlib.sha1()
    wire = net.getWire()
    if wire is not None:
        # The raw opcodes and data hold every point, via, extension and patch.
        for index in range(wire.length()):
            digest.update(b"%d:%d;" % (wire.getOpcode(index), wire.getData(index)))
    for special in net.getSWires():
        digest.update(b"swire %s;" % str(special.getWireType()).encode())
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                digest.update(b"via %s %d %d;" % (via.getName().encode(), x, y))
            else:
                digest.update(b"box %s %d %d %d %d;" % (box.getTechLayer().getName().encode(),
                                                        box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    digest.update(b"special" if net.isSpecial() else b"signal")
    return digest.hexdigest()


def digests(block, skip):
    return {net.getName(): wire_digest(net) for net in block.getNets() if net.getName() not in skip}


# Conductor shapes of a wire: segments, vias and patches, each as (layer, rect),
# and the groups of shapes that one via joins
def wire_shapes(wire):
    shapes = []
    vias = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias.append(range(len(shapes), len(shapes) + len(via.getBoxes())))
                for box in via.getBoxes():
                    rect = box_rect(box)
                    rect.moveDelta(x, y)
                    shapes.append((box.getTechLayer().getName(), rect))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.getBox()))
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            patches.append([wire.getData(index + offset) for offset in range(4)])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if not patches:
                raise Failure(f"patches of {wire.getNet().getName()} do not match its wire")
            x1, y1, x2, y2 = patches.pop(0)
            shapes.append((layer.getName(), odb.Rect(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))
    if patches:
        raise Failure(f"patches of {wire.getNet().getName()} do not match its wire")
    return shapes, vias


def pin_shapes(net):
    pins = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        inst = iterm.getInst()
        orient = str(inst.getOrient())
        origin = inst.getOrigin()
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                shapes.append((box.getTechLayer().getName(), placed(box, orient, origin)))
        pins.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", shapes))
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box_rect(box)))
        pins.append((bterm.getName(), shapes))
    return pins


ORIENTS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
           "MY": (-1, 0, 0, 1), "MYR90": (0, -1, -1, 0), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0)}


# A master's box where the instance puts it
def placed(box, orient, origin):
    if orient not in ORIENTS:
        raise Failure(f"orientation {orient} not understood")
    a, b, c, d = ORIENTS[orient]
    xs, ys = [], []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        xs.append(a * x + b * y + origin[0])
        ys.append(c * x + d * y + origin[1])
    return odb.Rect(min(xs), min(ys), max(xs), max(ys))


def box_rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touches(first, second):
    return (first.xMin() <= second.xMax() and second.xMin() <= first.xMax()
            and first.yMin() <= second.yMax() and second.yMin() <= first.yMax())


# A changed net's wire and pins must form one piece
def check_connected(net):
    wire = net.getWire()
    if wire is None:
        raise Failure(f"{net.getName()} has no wire")
    shapes, vias = wire_shapes(wire)
    pins = pin_shapes(net)
    parent = list(range(len(shapes) + len(pins)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for group in vias:
        for index in group:
            parent[find(index)] = find(group[0])
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and touches(shapes[first][1], shapes[second][1]):
                parent[find(first)] = find(second)
    unreached = []
    for number, (name, geometry) in enumerate(pins):
        reached = False
        for index, (layer, rect) in enumerate(shapes):
            if any(layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in geometry):
                parent[find(len(shapes) + number)] = find(index)
                reached = True
        if not reached:
            unreached.append(name)
    if unreached:
        raise Failure(f"{net.getName()}: no wire reaches {', '.join(unreached)}")
    pieces = {find(index) for index in range(len(parent))}
    if len(pieces) != 1:
        raise Failure(f"{net.getName()}: its wire and pins fall into {len(pieces)} pieces")
    return len(shapes), len(pins)


def main(arguments):
    if len(arguments) < 3:
        raise Failure("usage: check_held_wires.py BEFORE.odb AFTER.odb NET...")
    before_path, after_path, changed = arguments[0], arguments[1], set(arguments[2:])
    before = digests(load(before_path), changed)
    after_block = load(after_path)
    after = digests(after_block, changed)

    problems = []
    for name in sorted(set(before) - set(after)):
        problems.append(f"net {name} is gone")
    for name in sorted(set(after) - set(before)):
        problems.append(f"net {name} is new and was not named as changed")
    changed_wires = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in changed_wires:
        problems.append(f"net {name} has other wires")
    print(f"held nets compared: {len(set(before) & set(after))}, changed: {len(changed_wires)}")

    for name in sorted(changed):
        net = after_block.findNet(name)
        if net is None:
            problems.append(f"changed net {name} is not in {after_path}")
            continue
        try:
            shapes, pins = check_connected(net)
            print(f"changed net {name}: {shapes} shapes join its {pins} pins")
        except Failure as failure:
            problems.append(str(failure))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        raise Failure(f"{len(problems)} problems")
    print("held wires: pass")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"held wires: fail: {failure}")
        sys.exit(1)
    sys.exit(0)
