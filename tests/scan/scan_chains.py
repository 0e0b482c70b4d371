"""Scan chains traced in a database, written out with its netlist for the shift simulation."""
import argparse
import collections
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("--top", required=True)
parser.add_argument("--damage", choices=["skip", "enable"])
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block.getName() != args.top:
    print(f"FAIL the database holds {block.getName()}, not the top {args.top}")
    sys.exit(1)

BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx[\dp]+)_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")


def passes(inst):
    """Buffers and inverters pass a chain on; returns the inversion, or None for any other cell."""
    name = inst.getMaster().getName()
    if BUFFER.match(name):
        return 0
    if INVERTER.match(name):
        return 1
    return None


def endpoints(net, inversions=0, depth=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    if net is None or depth > 30:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out["):
            found.append((bterm.getName(), inversions))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "SI":
            found.append((inst, inversions))
        elif iterm.getMTerm().getName() == "A" and passes(inst) is not None:
            output = inst.findITerm("Y")
            found += endpoints(output.getNet(), inversions + passes(inst), depth + 1)
    return found


def source(net, through_gates, depth=0):
    """The port behind an input net, through buffers and inverters (and clock gates for a clock)."""
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if passes(inst) is not None:
            return source(inst.findITerm("A").getNet(), through_gates, depth + 1)
        if through_gates and inst.getMaster().getName().startswith("ICG"):
            return source(inst.findITerm("CLK").getNet(), through_gates, depth + 1)
        return None
    return None


problems = []
chains = []
on_chain = set()
for index in range(CHAINS):
    flops = []
    inversions = 0
    reached = endpoints(block.findBTerm(f"scan_in[{index}]").getNet())
    while True:
        if len(reached) != 1:
            problems.append(f"chain {index}: after {len(flops)} flops the chain reaches {len(reached)} scan inputs "
                            f"or outputs, not one")
            break
        target, extra = reached[0]
        inversions += extra
        if isinstance(target, str):
            if target != f"scan_out[{index}]":
                problems.append(f"chain {index}: ends at {target}")
            break
        if target.getName() in on_chain:
            problems.append(f"chain {index}: {target.getName()} is on a chain twice")
            break
        on_chain.add(target.getName())
        flops.append(target)
        inversions += 1
        reached = endpoints(target.findITerm("QN").getNet())
    clocks = collections.Counter(source(flop.findITerm("CLK").getNet(), True) for flop in flops)
    enables = collections.Counter(source(flop.findITerm("SE").getNet(), False) for flop in flops)
    expected_clock = "ring_clk" if index == CHAINS - 1 else "core_clk"
    if flops and set(clocks) != {expected_clock}:
        problems.append(f"chain {index}: clocks {dict(clocks)}, expected {expected_clock} only")
    if flops and set(enables) != {"scan_en"}:
        problems.append(f"chain {index}: scan enables from {dict(enables)}, expected scan_en only")
    if not flops:
        problems.append(f"chain {index}: no flop between scan_in[{index}] and scan_out[{index}]")
    chains.append((flops, inversions % 2))
    print(f"chain {index}: {len(flops)} flops on {', '.join(sorted(str(clock) for clock in clocks))}, "
          f"{'inverting' if inversions % 2 else 'not inverting'}")

scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
off_chain = sorted(inst.getName() for inst in scan_flops if inst.getName() not in on_chain)
print(f"{len(scan_flops)} scan flops, {len(on_chain)} on the chains, {len(off_chain)} off them")
for name in off_chain[:20]:
    print(f"  off the chains: {name}")

for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)

# Planted faults go into the netlist only, after the trace, so that the simulation must find them.
if args.damage == "skip":
    flops, _ = chains[3]
    skipped, after = flops[9], flops[10]
    after.findITerm("SI").disconnect()
    after.findITerm("SI").connect(skipped.findITerm("SI").getNet())
    print(f"damage: {skipped.getName()} left out of chain 3")
elif args.damage == "enable":
    flops, _ = chains[5]
    flops[20].findITerm("SE").disconnect()
    print(f"damage: scan enable of {flops[20].getName()} on chain 5 left open")

with open(args.chains, "w") as header:
    # functions, since Icarus takes no array parameters
    header.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for index, (flops, _) in enumerate(chains):
        header.write(f"    {index}: return {len(flops)};\n")
    header.write("    default: return 0;\n  endcase\nendfunction\n\n")
    header.write("function automatic bit chain_inverts(input int chain);\n  case (chain)\n")
    for index, (_, invert) in enumerate(chains):
        header.write(f"    {index}: return 1'b{invert};\n")
    header.write("    default: return 1'b0;\n  endcase\nendfunction\n")

design.evalTclString(f"write_verilog {{{args.netlist}}}")
