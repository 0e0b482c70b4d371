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
