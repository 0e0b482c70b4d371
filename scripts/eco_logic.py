"""Logic queries on a placed and routed database, for the metal-only ECO of revision 2.

A net is found by what it computes, not by its name: the combinational cells in the fan-out of
a few named register outputs are evaluated as truth tables over those outputs (each table an
integer with one bit per assignment), and a net whose table equals the one wanted, or its
inverse, is the net of that function. Cell functions come from the Liberty files of the kit.
"""
import glob
import gzip
import re

FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"', re.M)
CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)


def read_functions(lib_files):
    """{master: {output pin: Python expression over the input pin names}}"""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(cells):
            end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
            body = text[start:end]
            pins = [(match.start(), match.group(1)) for match in PIN.finditer(body)]
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_end = pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)
                match = FUNCTION.search(body, pin_start, pin_end)
                if match:
                    functions.setdefault(name, {})[pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(?<=[A-Za-z0-9_)])\s+(?=[~A-Za-z(])", " & ", expression)
    return expression


class TruthTables:
    """Truth tables over named variables: variable i is 1 in assignment a when bit i of a is 1."""

    def __init__(self, names):
        self.names = list(names)
        self.size = 1 << len(self.names)
        self.mask = (1 << self.size) - 1

    def variable(self, name):
        index = self.names.index(name)
        return sum(1 << a for a in range(self.size) if (a >> index) & 1)

    def of(self, predicate):
        """table of a Python predicate over a dict of 0/1 values"""
        table = 0
        for a in range(self.size):
            values = {name: (a >> i) & 1 for i, name in enumerate(self.names)}
            if predicate(values):
                table |= 1 << a
        return table

    def evaluate(self, expression, pins):
        value = eval(expression, {}, dict(pins))  # noqa: S307 - Liberty functions only
        return value & self.mask


def is_sequential(master):
    name = master.getName()
    return name.startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "SDFL", "ASYNC")) or master.isBlock()


def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def cone_tables(block, functions, tables, sources, depth=6, constants=None):
    """{net name: table} for the sources and every combinational net in their fan-out whose
    inputs are all known within the given depth. sources: {net name: table}; constants: {net
    name: 0 or 1} for tie nets met on the way."""
    known = dict(sources)
    for name, value in (constants or {}).items():
        known[name] = tables.mask if value else 0
    frontier = [block.findNet(name) for name in sources]
    for _ in range(depth):
        touched = []
        for net in frontier:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if is_sequential(master) or master.getName() not in functions:
                    continue
                pins = {}
                for pin in input_iterms(inst):
                    pin_net = pin.getNet()
                    if pin_net is None or pin_net.getName() not in known:
                        pins = None
                        break
                    pins[pin.getMTerm().getName()] = known[pin_net.getName()]
                if pins is None:
                    continue
                for out in output_iterms(inst):
                    expression = functions[master.getName()].get(out.getMTerm().getName())
                    if expression is None:
                        continue
                    out_net = out.getNet()
                    if out_net.getName() in known:
                        continue
                    known[out_net.getName()] = tables.evaluate(expression, pins)
                    touched.append(out_net)
        if not touched:
            break
        frontier = touched
    return known


def find(known, tables, target):
    """nets computing target, and nets computing its inverse, each sorted by name"""
    same = sorted(name for name, table in known.items() if table == target)
    inverse = sorted(name for name, table in known.items() if table == (~target & tables.mask))
    return same, inverse
