#!/usr/bin/env python3
"""Writes the A1 netlist that sign-off's equivalence check compares the respin with.

usage: merge_cones.py BASE.v PATCHED.v OUT.v REGISTER...

BASE.v is the synthesized A0 netlist, PATCHED.v the synthesized patched RTL, and each REGISTER the
name of a register that the patch adds or changes, as in the RTL. The fan-in cones of those registers, the
registers themselves included, are taken from PATCHED.v into a copy of BASE.v, where they replace the
old registers. Everything else stays as A0's synthesis built it, so the respin, which keeps A0's
logic, is compared cone by cone with logic of the same build.
"""
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CELL = re.compile(r"^  (\S+) (\\\S+ |\S+)\s*\((.*?)\n  \);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print("merge_cones: FAIL " + message)
    sys.exit(1)


def read(path):
    with open(path) as netlist:
        text = netlist.read()
    start = text.index(";", text.index("module ")) + 1
    end = text.rindex("endmodule")
    body = text[start:end]
    cells = {}
    order = []
    raw = {}
    for match in CELL.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        expanded = {}
        for pin, value in PIN.findall(pins):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    expanded["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                expanded[pin] = value
        cells[name] = (master, expanded)
        raw[name] = match.group(0)
        order.append(name)
    declarations = [line for line in body.splitlines() if re.match(r"^  (input|output|wire)\b", line)]
    if not cells:
        fail("no cells read from " + path)
    return text[:start], declarations, cells, order, raw


# An escaped name ends at a blank.
def escaped(name):
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("sky130_sram") and pin.startswith("dout"))


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driven[net] = (name, pin)
    return driven


# Registers, clock gates and macros end a cone. Their outputs are matched by instance and pin, or by
# name.
def is_leaf(master):
    return bool(re.search(r"__(s?e?df|s?dlclkp|dl)", master)) or master.startswith("sky130_sram")


def main():
    if len(sys.argv) < 5:
        fail("usage: merge_cones.py BASE.v PATCHED.v OUT.v REGISTER...")
    base_path, patched_path, out_path = sys.argv[1:4]
    registers = sys.argv[4:]
    header, base_declarations, base, base_order, base_raw = read(base_path)
    _, patched_declarations, patched, _, _ = read(patched_path)
    base_driven = drivers(base)
    patched_driven = drivers(patched)

    # The registers of the patch, found by their output nets
    roots = []
    for register in registers:
        net = "\\" + register + " " if not register.startswith("\\") else register
        net = net.strip()
        found = [name for name, (master, pins) in patched.items() if "Q" in pins and
                 (pins["Q"].strip() == net or name.lstrip("\\").split("$")[0] == register)]
        if len(found) != 1:
            fail("register %s: %d registers drive it in %s" % (register, len(found), patched_path))
        roots.append(found[0])

    # Fan-in cones, down to registers, clock gates, macros and ports
    taken = set(roots)
    leaves = {}
    stack = []
    for root in roots:
        for pin, net in patched[root][1].items():
            if not is_output(patched[root][0], pin):
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in patched_driven:
            leaves[net] = None
            continue
        name, pin = patched_driven[net]
        master = patched[name][0]
        if name in roots:
            continue
        if is_leaf(master):
            leaves[net] = (name, pin)
            continue
        taken.add(name)
        for input_pin, input_net in patched[name][1].items():
            if not is_output(master, input_pin):
                stack.append(input_net)

    # Each leaf net of the cones is the net that the same driver, or the same name, has in A0.
    base_nets = set()
    for master, pins in base.values():
        base_nets.update(pins.values())
    mapping = {}
    new_nets = set()
    for net, driver in leaves.items():
        if driver is not None and driver[0] in base and driver[1] in base[driver[0]][1]:
            mapping[net] = base[driver[0]][1][driver[1]]
        elif driver is not None and driver[0] in roots:
            mapping[net] = net
        elif net in base_nets or not net.startswith("_"):
            mapping[net] = net
        else:
            fail("leaf net %s of the cones has no match in %s" % (net, base_path))
    for root in roots:
        for pin, net in patched[root][1].items():
            if is_output(patched[root][0], pin):
                mapping[net] = net
    for name in taken:
        for pin, net in patched[name][1].items():
            if net not in mapping:
                mapping[net] = "\\a1_%s " % net.strip().lstrip("\\")
                new_nets.add(mapping[net])

    # A0's registers that the patch replaces are removed.
    replaced = []
    for root in roots:
        q_net = patched[root][1].get("Q")
        if q_net in base_driven:
            old = base_driven[q_net][0]
            replaced.append(old)
            del base[old]
    for name in list(base_order):
        if name not in base:
            base_order.remove(name)

    lines = [header] + base_declarations
    declared = set(re.sub(r"^  (input|output|wire)\s+(\[[^]]*\]\s*)?", "", line).rstrip(";").strip()
                   for line in base_declarations)
    root_nets = set(patched[root][1]["Q"] for root in roots)
    for net in sorted(new_nets | root_nets):
        name = net.strip()
        if name in declared or name in base_nets or (not name.startswith("\\") and "[" in name):
            continue
        lines.append("  wire %s ;" % name if name.startswith("\\") else "  wire %s;" % name)
    for name in base_order:
        lines.append(base_raw[name])
    for name in sorted(taken):
        master, pins = patched[name]
        cell_name = name if name in roots else "\\a1_%s" % name.strip().lstrip("\\")
        lines.append("  %s %s (\n%s\n  );" % (master, escaped(cell_name),
                                            ",\n".join("    .%s(%s)" % (pin, escaped(mapping.get(net, net)))
                                                       for pin, net in pins.items())))
    lines.append("endmodule")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("merge_cones: %d cells of the patched synthesis replace %d registers of A0 in %s"
          % (len(taken), len(replaced), out_path))


main()
