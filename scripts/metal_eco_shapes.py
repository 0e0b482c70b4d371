"""Shapes of a routed wire, for the metal-only ECO scripts."""
import odb


def via_origin(shape, via):
    box = via.getBBox()
    return shape.xMin() - box.xMin(), shape.yMin() - box.yMin()


# The path iterator leaves out the router's patches (RECT), so they are decoded here, from the
# raw operands that follow the opcode, on the layer of the path and at its last point.
def patches(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, _ = decoder.getPoint_ext()
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            yield layer, min(x + dx1, x + dx2), min(y + dy1, y + dy2), max(x + dx1, x + dx2), max(y + dy1, y + dy2)


def wire_shapes(wire):
    """(via, x, y) for each via and (layer, x1, y1, x2, y2) for each wire and patch."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via, *via_origin(shape, via)
            else:
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    yield from patches(wire)


def layer_boxes(wire):
    """Every shape of a wire as (layer name, x1, y1, x2, y2), vias split into their boxes."""
    for shape in wire_shapes(wire):
        if len(shape) == 3:
            via, x, y = shape
            for box in via.getBoxes():
                yield (box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                       x + box.xMax(), y + box.yMax())
        else:
            layer, *box = shape
            yield (layer.getName(), *box)


# Reachable spare pins. The base is routed over unused spares, and the router's pin access does
# not see held wires, so a spare pin under held M2 ends in a short that no router iteration
# clears (the output of spare_36_buf in the first spare trial). A pin counts as reachable if an
# M2 track over its M1 shape has no other net's M2 within 150 nm along the track and 30 nm
# across it, and no other net's V1 within 60 nm.
KEEP_OUT = {"M2": (150, 30), "V1": (60, 60)}
BUCKET = 1000


def pin_blockers(block, insts):
    """{INSTANCE/PIN: [names of the nets near one M2 access point], one set per point}"""
    tracks = list(block.findTrackGrid(block.getTech().findLayer("M2")).getGridY())
    points = {}
    buckets = {}
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getName() != "M1":
                    continue
                x = (rect.xMin() + rect.xMax()) // 2
                for y in tracks:
                    if rect.yMin() <= y <= rect.yMax():
                        key = (f"{inst.getName()}/{iterm.getMTerm().getName()}", x, y)
                        points[key] = set()
                        buckets.setdefault((x // BUCKET, y // BUCKET), []).append(key)
    for net in block.getNets():
        if net.getWire() is None:
            continue
        for layer, x1, y1, x2, y2 in layer_boxes(net.getWire()):
            if layer not in KEEP_OUT:
                continue
            along, across = KEEP_OUT[layer]
            for bx in range((x1 - along) // BUCKET, (x2 + along) // BUCKET + 1):
                for by in range((y1 - across) // BUCKET, (y2 + across) // BUCKET + 1):
                    for key in buckets.get((bx, by), ()):
                        _, x, y = key
                        if x1 - along < x < x2 + along and y1 - across < y < y2 + across:
                            points[key].add(net.getName())
    blockers = {}
    for (pin, x, y), names in points.items():
        blockers.setdefault(pin, []).append(names)
    return blockers
