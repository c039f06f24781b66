# ============================================================================
# ring_cones.py : register cones of the ring patch, for the layout ECO
# ============================================================================
"""Writes the cells that the ring patch adds to the routed database.

The patched RTL is synthesized on its own. For each register of the ring
that the patch changes, or adds, the combinational fan-in of its D pin is
taken from that netlist, down to register outputs and to the outputs of the
ring's stations and synchronizers. Those boundary signals are named by the
cell that drives them, since the routed database keeps cell names but not
always net names. ring_eco.tcl reads the list and builds the cells.
"""

import argparse
import re
import sys

RING_MODULE = r"\fbc_ring$fbc_chip.u_core.u_ring"
RING_PATH = "u_core/u_ring"
TARGETS = re.compile(r"^\\?(bist_armed|bist_result|bist_request|status_skip)(\[\d+\])?\$_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def expand(expr):
    """Bits of a connection, most significant first."""
    expr = expr.strip()
    if expr.startswith("{"):
        bits = []
        for token in TOKEN.findall(expr[1:-1]):
            bits.extend(expand(token))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", expr)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, 2 if base == "b" else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    if not expr:
        return []
    return [expr.lstrip("\\").strip()]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.widths = {}
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;",
                                 text, re.M):
            if match.group(2) is not None:
                self.widths[match.group(4).lstrip("\\")] = int(match.group(2)) - int(match.group(3)) + 1
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
            left, right = expand(match.group(1)), expand(match.group(2))
            if len(left) != len(right):
                sys.exit("ring_cones: unequal assign in %s: %s" % (name, match.group(0)))
            for target, source in zip(left, right):
                self.alias[target] = source
        body = re.sub(r"\(\*.*?\*\)", "", text)
        for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.S | re.M):
            kind, cell = match.group(1).lstrip("\\"), match.group(2).lstrip("\\")
            if kind in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", match.group(3), re.S):
                pins[pin.group(1)] = expand(pin.group(2))
            self.cells[cell] = (kind, pins)
            for pin, bits in pins.items():
                if kind.startswith("sg13g2_") and pin in OUTPUT_PINS:
                    self.driver[bits[0]] = (cell, pin, None)
                elif not kind.startswith("sg13g2_"):
                    for index, bit in enumerate(bits):
                        self.driver.setdefault(bit, (cell, pin, len(bits) - 1 - index))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def db_name(path):
    return "/".join(part.replace("[", "\\[").replace("]", "\\]") for part in path)


# ----------------------------------------------------------------------------
# Boundary signals
# ----------------------------------------------------------------------------

def submodule_driver(modules, module_name, port, bit, path):
    """Leaf cell and pin driving bit 'bit' of output 'port' of an instance."""
    module = modules[module_name]
    width = module.widths.get(port)
    net = port if width is None else "%s[%d]" % (port, bit)
    net = module.resolve(net)
    if net not in module.driver:
        sys.exit("ring_cones: %s.%s has no driver in %s" % (module_name, net, module.name))
    cell, pin, cell_bit = module.driver[net]
    kind, _ = module.cells[cell]
    if kind.startswith("sg13g2_"):
        return db_name(path + [cell]), pin
    return submodule_driver(modules, kind, pin, cell_bit, path + [cell])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        texts = split_modules(source.read())
    modules = {name.lstrip("\\"): Module(name.lstrip("\\"), text) for name, text in texts.items()}
    ring = modules.get(RING_MODULE.lstrip("\\"))
    if ring is None:
        sys.exit("ring_cones: no module %s in %s" % (RING_MODULE, args.netlist))

    registers = {}
    for cell, (kind, pins) in ring.cells.items():
        if kind.startswith("sg13g2_df") and TARGETS.match(cell):
            registers[cell] = (kind, pins)
    if not registers:
        sys.exit("ring_cones: no target registers")

    cone_cells = {}
    boundary = {}
    stack = [ring.resolve(pins["D"][0]) for _, pins in registers.values()]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            boundary[net] = ("const", net[-1])
            continue
        if net not in ring.driver:
            sys.exit("ring_cones: %s has no driver in the ring (a module input)" % net)
        cell, pin, bit = ring.driver[net]
        kind, pins = ring.cells[cell]
        if not kind.startswith("sg13g2_"):
            boundary[net] = ("db",) + submodule_driver(modules, kind, pin, bit, [RING_PATH, cell])
            continue
        if kind.startswith("sg13g2_df"):
            boundary[net] = ("db", db_name([RING_PATH, cell]), pin)
            continue
        cone_cells[cell] = (kind, pins)
        for input_pin, bits in pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(ring.resolve(bits[0]))

    # Cone nets get new names; boundary nets are found in the database
    def reference(net):
        net = ring.resolve(net)
        if net in boundary:
            entry = boundary[net]
            if entry[0] == "const":
                return "const %s" % entry[1]
            return "db {%s} %s" % (entry[1], entry[2])
        return "new {%s}" % db_name([RING_PATH, "eco_net_" + net.strip("_").replace("[", "_").replace("]", "")])

    with open(args.out, "w") as out:
        out.write("# Written by eco/ring_cones.py from %s\n" % args.netlist)
        # Registers first, since a new register's output feeds cone cells
        for cell, (kind, pins) in sorted(registers.items()):
            out.write("register {%s} %s {%s}\n" % (db_name([RING_PATH, cell]), kind, reference(pins["D"][0])))
        for cell, (kind, pins) in sorted(cone_cells.items()):
            connections = " ".join("%s {%s}" % (pin, reference(bits[0])) for pin, bits in sorted(pins.items()))
            out.write("cell {%s} %s {%s}\n" % (db_name([RING_PATH, "eco_" + cell.strip("_")]), kind, connections))
    print("ring_cones: %d registers, %d cone cells, %d boundary signals"
          % (len(registers), len(cone_cells), len(boundary)))
    for net, entry in sorted(boundary.items()):
        print("  boundary %-28s %s" % (net, " ".join(entry[1:])))


if __name__ == "__main__":
    main()
