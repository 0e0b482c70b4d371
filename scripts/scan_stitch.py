"""Scan stitch, by location after global placement or by clock leaf once the tree is built.

Chains 0 to 6 take the core_clk flops and chain 7 the ring_clk flops. Flops are walked in a
serpentine over bands of the die, so each chain stays in one region, and the core walk is cut
into seven chains of equal length. SDFH has only QN, so every chain inverts at each flop.

openroad -python scripts/scan_stitch.py SOURCE TARGET [--by-leaf]
"""
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--by-leaf", action="store_true")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.source)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

CORE_CHAINS = 7
CHAINS = CORE_CHAINS + 1
BAND = int(10.8 * scale)
LEAF_BAND = int(21.6 * scale)


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net, depth=0):
    """The clock port behind a clock pin's net, through buffers, inverters and clock gates."""
    for bterm in net.getBTerms():
        return bterm.getName()
    if depth > 20:
        return None
    source = driver(net)
    if source is not None:
        for name in ("CLK", "A"):
            upstream = source.getInst().findITerm(name)
            if upstream is not None and upstream.getNet() is not None:
                return clock_source(upstream.getNet(), depth + 1)
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def chain_head(index):
    """The net that feeds a chain's first flop: scan_in's net, after the port buffers."""
    net = port_net(f"scan_in[{index}]")
    while True:
        loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        net = loads[0].getInst().findITerm("Y").getNet()


def chain_tail(index):
    """The input pin that the last flop's QN joins: scan_out's port buffer, or the port itself."""
    bterm = block.findBTerm(f"scan_out[{index}]")
    net = bterm.getNet()
    tail = None
    while net is not None:
        source = driver(net)
        if source is None or not is_buffer(source.getInst()) or len(net.getITerms()) + len(net.getBTerms()) != 2:
            break
        tail = source.getInst().findITerm("A")
        net = tail.getNet()
    return tail


def serpentine(insts, band_height):
    def key(inst):
        x, y = inst.getLocation()
        band = y // band_height
        return (band, x if band % 2 == 0 else -x)
    return sorted(insts, key=key)


# Flops that share a clock leaf are kept together, so that only the links between leaves see
# the skew between them. Leaves are walked by the location of their driver.
def by_leaf(insts):
    leaves = {}
    for inst in insts:
        leaves.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    nets = [block.findNet(name) for name in leaves]
    order = serpentine([driver(net).getInst() for net in nets], LEAF_BAND)
    walk = []
    for leaf_driver in order:
        net = [iterm.getNet() for iterm in leaf_driver.getITerms() if iterm.isOutputSignal()][0]
        walk += serpentine(leaves[net.getName()], BAND)
    return walk, len(leaves)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domain = {inst.getName(): clock_source(inst.findITerm("CLK").getNet()) for inst in flops}
unknown = sorted(name for name, clock in domain.items() if clock not in ("core_clk", "ring_clk"))
if unknown:
    sys.exit(f"scan stitch: no clock port found behind {len(unknown)} flops, e.g. {unknown[:5]}")

walks = []
for clock in ("core_clk", "ring_clk"):
    members = [inst for inst in flops if domain[inst.getName()] == clock]
    if args.by_leaf:
        walk, leaves = by_leaf(members)
        print(f"{clock}: {len(members)} flops on {leaves} clock leaves")
    else:
        walk = serpentine(members, BAND)
    walks.append(walk)

core, ring = walks
chains = []
for index in range(CORE_CHAINS):
    start = index * len(core) // CORE_CHAINS
    end = (index + 1) * len(core) // CORE_CHAINS
    chains.append(core[start:end])
chains.append(ring)

# old links first, so that a buffer left without loads can go
heads = [chain_head(index) for index in range(CHAINS)]
tails = [chain_tail(index) for index in range(CHAINS)]
for inst in flops:
    inst.findITerm("SI").disconnect()

for index, chain in enumerate(chains):
    previous = heads[index]
    for inst in chain:
        inst.findITerm("SI").connect(previous)
        previous = inst.findITerm("QN").getNet()

    if tails[index] is not None:
        tails[index].disconnect()
        tails[index].connect(previous)
    else:
        # scan_out was tied low until now
        output = block.findBTerm(f"scan_out[{index}]")
        tie_net = output.getNet()
        output.disconnect()
        output.connect(previous)
        if tie_net is not None and not tie_net.getBTerms() and len(tie_net.getITerms()) == 1 \
                and not tie_net.getITerms()[0].getInst().getName().startswith("spare_"):
            tie = tie_net.getITerms()[0].getInst()
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(tie_net)
    print(f"chain {index}: {len(chain)} flops on {domain[chain[0].getName()]}")

# Repair buffers that fed only scan inputs now drive nothing.
removed = 0
while True:
    idle = [inst for inst in block.getInsts() if is_buffer(inst) and not inst.getName().startswith(("clk", "spare_"))
            and inst.findITerm("Y").getNet() is not None
            and not [iterm for iterm in inst.findITerm("Y").getNet().getITerms() if not iterm.isOutputSignal()]
            and not inst.findITerm("Y").getNet().getBTerms()]
    if not idle:
        break
    for inst in idle:
        output = inst.findITerm("Y").getNet()
        odb.dbInst_destroy(inst)
        if not output.getITerms() and not output.getBTerms():
            odb.dbNet_destroy(output)
        removed += 1
print(f"{removed} buffers left without loads removed")

design.writeDb(args.target)
