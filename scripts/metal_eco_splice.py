"""Copy the routed wires of the changed nets from the scratch database into the patched one.

openroad -python scripts/metal_eco_splice.py ECO_EDIT.odb SCRATCH_ROUTED.odb CHANGED_NETS.txt OUT.odb OUT.def OUT.v

Each wire is decoded in the scratch database and written again in the patched one, with layers,
vias and pins found by name, so the held wires of the patched database stay as the final
database had them. A changed net is never a clock net, so a wire with a non-default rule stops
the copy.
"""
import sys

import odb
from openroad import Design, Tech

patched_path, scratch_path, changed_list, out_odb, out_def, out_verilog = sys.argv[1:7]
changed = open(changed_list).read().split()

tech = Tech()
design = Design(tech)
design.readDb(patched_path)
block = design.getBlock()
patched_tech = design.getTech().getDB().getTech()

scratch = odb.dbDatabase.create()
odb.read_db(scratch, scratch_path)
scratch_block = scratch.getChip().getBlock()


def fail(message):
    sys.exit(f"metal_eco_splice: FAIL {message}")


def layer(source):
    return patched_tech.findLayer(source.getName())


def block_via(source):
    via = block.findVia(source.getName())
    if via is None:
        via = odb.dbVia.copy(block, source)
    return via


def copy_wire(source_net, net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    shapes = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(layer(decoder.getLayer()), decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                 decoder.getWireType())
        elif op == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer(decoder.getLayer()),
                                       decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(patched_tech.findVia(decoder.getTechVia().getName()))
            shapes += 1
        elif op == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
            shapes += 1
        elif op == odb.dbWireDecoder.RECT:
            # The decoder's getRect takes references, so the offsets are read from the operands.
            index = decoder.getJunctionId()
            encoder.addRect(*(source_net.getWire().getData(index + offset) for offset in range(4)))
            shapes += 1
        elif op == odb.dbWireDecoder.ITERM:
            source = decoder.getITerm()
            iterm = block.findInst(source.getInst().getName()).findITerm(source.getMTerm().getName())
            if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
                fail(f"{net.getName()}: pin {source.getInst().getName()}/{source.getMTerm().getName()} is on another net")
            encoder.addITerm(iterm)
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{net.getName()}: wire opcode {op} is not handled")
    encoder.end()
    return shapes


for name in changed:
    source_net = scratch_block.findNet(name)
    net = block.findNet(name)
    if source_net is None or net is None:
        fail(f"net {name} is missing")
    if source_net.getWire() is None:
        fail(f"net {name} was not routed")
    if net.getWire() is not None:
        fail(f"net {name} still has its old wire")
    copy_wire(source_net, net)
    net.setWireType("ROUTED")

design.writeDb(out_odb)
design.writeDef(out_def)
design.evalTclString(f"write_verilog -remove_cells {{FILLER* DECAP* TAPCELL*}} {out_verilog}")
print(f"metal_eco_splice: {len(changed)} routed nets copied into {out_odb}")
