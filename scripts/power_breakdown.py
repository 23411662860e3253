#!/usr/bin/env python3
"""Prints a sign-off run's power by kind and by unit, from its power report, activity and netlist, as rst tables."""
import argparse
import collections
import os
import re
import sys
import types

BUFFER_WORDS = ("clkbuf", "buf", "inv", "clkinv", "dlygate", "clkdlybuf")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}
FLOP_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
FLOP_SIDE_PINS = ("SCD", "SCE", "DE", "SET_B", "RESET_B")
GATE_ENABLE_PINS = ("GATE", "SCE")
MACRO_CLOCK_PINS = ("clk0", "clk1")
UNWALKED = re.compile(r"__(fill|tap|decap|diode|conb)")
PARTS = ("SRAM macros", "clock network", "ring_clk tree", "flops", "combinational logic")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
IDLE_Q = 0.01
TOP = 15
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*|\d+'[bodhBODH]\w+|\d+|\S)", re.S)
CONSTANT = re.compile(r"\d+'[bodhBODH]\w+$|\d+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def fail(message):
    sys.exit("power_breakdown: " + message)


def kind(cell):
    base = cell.split("__")[-1]
    if cell.startswith("sky130_sram_"):
        return "macro"
    if re.match(r"s?dlclkp", base):
        return "gate"
    if re.match(r"s?e?df|dl[xr]", base):
        return "flop"
    if any(word in base for word in BUFFER_WORDS):
        return "buffer"
    return "logic"


def unit_of(inst):
    """Returns the unit of an instance and the hierarchy instance that it belongs to."""
    parts = inst.split(".")
    for k, part in enumerate(parts[:-1]):
        if part.startswith("g_"):
            if k + 2 < len(parts):
                return re.sub(r"^u_|_[a-z]?\d+$", "", parts[k + 1]), part + "." + parts[k + 1]
            return re.sub(r"^g_|\[.*$", "", part), part
        if part.startswith("u_"):
            return re.sub(r"^u_|_[a-z]?\d+$", "", part), part
    return "top", "top"


def group_of(inst):
    name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", inst))
    return re.sub(r"^(g_\w+)\[\d+\]", r"\1[*]", name)


def read_power(path):
    power = {}
    with open(path) as handle:
        if handle.readline().split() != TSV_HEADER:
            fail("%s: header is not %s" % (path, " ".join(TSV_HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1],) + tuple(float(x) * 1e3 for x in fields[2:6])
            except (IndexError, ValueError):
                fail("%s:%d: cannot parse %r" % (path, number, line))
    return power


def read_activity(path):
    activity, depth = {}, 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if depth or text.startswith("foreach {objects setter}"):
                depth += text.count("{") - text.count("}")
                continue
            match = ACTIVITY.match(text)
            if match:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            elif text:
                fail("%s:%d: cannot parse %r" % (path, number, text))
    return activity


def find(alias, net):
    while net in alias:
        net = alias[net]
    return net


def read_netlist(path):
    """Returns the cell and pins of each instance, the input pins on each net, the net on each output pin
    and the bits of the ports."""
    with open(path) as handle:
        tokens = [m.group(1) or m.group(2) for m in TOKEN.finditer(handle.read()) if m.group(1) or m.group(2)]
    cells, pins, alias = {}, {}, {}
    ports = {"input": [], "output": []}

    def near(i):
        return "%s: cannot parse near %r" % (path, " ".join(tokens[max(i - 4, 0):i + 6]))

    def expr(i):
        if tokens[i] == "{":
            nets, i = [], i + 1
            while True:
                part, i = expr(i)
                nets += part
                if tokens[i] == "}":
                    return nets, i + 1
                if tokens[i] != ",":
                    fail(near(i))
                i += 1
        if tokens[i] in (")", ";"):
            return [], i
        if CONSTANT.match(tokens[i]):
            return [None], i + 1
        name, i = tokens[i], i + 1
        if tokens[i] == "[":
            end = tokens.index("]", i)
            name, i = name + "[" + "".join(tokens[i + 1:end]) + "]", end + 1
        return [name], i

    try:
        i = tokens.index(";", tokens.index("module")) + 1
        while tokens[i] != "endmodule":
            if tokens[i] in DECLARATIONS:
                end = tokens.index(";", i)
                words, bits = [w for w in tokens[i + 1:end] if w not in (",", "wire")], [""]
                if tokens[i] in ports:
                    if words[:1] == ["["]:
                        low, high = sorted((int(words[1]), int(words[3])))
                        words, bits = words[5:], ["[%d]" % b for b in range(low, high + 1)]
                    ports[tokens[i]] += [w + b for w in words for b in bits]
                i = end + 1
            elif tokens[i] == "assign":
                left, i = expr(i + 1)
                right, i = expr(i + 1) if tokens[i] == "=" else fail(near(i))
                if len(left) != len(right) or tokens[i] != ";":
                    fail(near(i))
                for a, b in zip(left, right):
                    if a and b and find(alias, a) != find(alias, b):
                        alias[find(alias, a)] = find(alias, b)
                i += 1
            else:
                name = tokens[i + 1]
                cells[name], pins[name], i = tokens[i], {}, i + 2
                if tokens[i] != "(":
                    fail(near(i))
                i += 1
                while tokens[i] == ".":
                    pins[name][tokens[i + 1]], i = expr(i + 3)
                    i += 2 if tokens[i + 1] == "," else 1
                if tokens[i:i + 2] != [")", ";"]:
                    fail(near(i))
                i += 2
    except (ValueError, IndexError):
        fail("%s: no complete module found" % path)
    loads, drives = collections.defaultdict(list), {}
    for name, connections in pins.items():
        for pin, nets in connections.items():
            for net in filter(None, nets):
                if pin in OUTPUT_PINS:
                    drives[name, pin] = find(alias, net)
                else:
                    loads[find(alias, net)].append((name, pin))
    ports = {way: [find(alias, net) for net in nets] for way, nets in ports.items()}
    return cells, pins, loads, drives, ports, lambda net: find(alias, net)


def trace(root, cells, loads, drives):
    """Walks a clock network from a net through buffers and clock gates to its sink pins."""
    buffers, gates, sinks, others = {}, {}, {}, []
    stack, seen = [(root, 0, None)], {root}
    while stack:
        net, level, gate = stack.pop()
        for inst, pin in loads.get(net, ()):
            what = kind(cells[inst])
            if what == "buffer" and pin == "A":
                out = drives.get((inst, "X")) or drives.get((inst, "Y"))
                buffers[inst] = {"level": level + 1, "gate": gate, "out": out}
                follow = (out, level + 1, gate)
            elif what == "gate" and pin == "CLK":
                gates[inst] = drives.get((inst, "GCLK"))
                follow = (gates[inst], level, inst)
            elif (what == "flop" and pin in FLOP_CLOCK_PINS) or (what == "macro" and pin in ("clk0", "clk1")):
                sinks[inst, pin] = gate
                continue
            else:
                others.append((inst, pin))
                continue
            if follow[0] and follow[0] not in seen:
                seen.add(follow[0])
                stack.append(follow)
    for info in buffers.values():
        on_net = loads.get(info["out"], ())
        info["sinks"] = sum(load in sinks for load in on_net)
        info["chain"] = len(on_net) == 1 and on_net[0][0] in buffers and on_net[0][1] == "A"
    return buffers, gates, sinks, others


def table(title, header, rows, note=None):
    print("%s\n%s\n" % (title, "-" * len(title)))
    if not rows:
        print("None.\n")
        return
    body = [[str(x) for x in row] for row in rows]
    widths = [max(len(h), *(len(r[k]) for r in body)) for k, h in enumerate(header)]
    numeric = [all(re.match(r"-?[\d.]+%?$|$", r[k]) for r in body) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(c.rjust(w) if n else c.ljust(w) for c, w, n in zip(cells, widths, numeric)).rstrip()

    print("\n".join([rule, line(header), rule] + [line(r) for r in body] + [rule]) + "\n")
    if note:
        print(note + "\n")


def mw(x):
    return "%.3f" % x


def lit(name):
    return "``%s``" % name


def load(signoff_out, netlist):
    """Reads one sign-off run and sorts its instances into the parts of the totals table."""
    tsv = os.path.join(signoff_out, "power", "instances.tsv")
    tcl = os.path.join(signoff_out, "activity", "activity.tcl")
    for path in (tsv, tcl, netlist):
        if not os.path.isfile(path):
            fail("missing file %s" % path)
    power, activity = read_power(tsv), read_activity(tcl)
    cells, pins, loads, drives, ports, net_of = read_netlist(netlist)
    for inst, row in power.items():
        if cells.get(inst) != row[0]:
            found = cells.get(inst, "absent")
            fail("instance %s (%s) of the power report is %s in the netlist" % (inst, row[0], found))
    for inst, cell in cells.items():
        if inst not in power and not re.search(r"__(fill|tap|decap)", cell):
            fail("instance %s (%s) of the netlist is absent from the power report" % (inst, cell))
    if "clk" not in activity:
        fail("no activity for port clk")

    clock = trace(net_of("clk"), cells, loads, drives)
    ring = trace(net_of("ring_clk"), cells, loads, drives) if net_of("ring_clk") in loads else ({}, {}, {}, [])
    category = {}
    for inst, row in power.items():
        what = kind(row[0])
        if what == "macro":
            category[inst] = "SRAM macros"
        elif inst in ring[0] or inst in ring[1]:
            category[inst] = "ring_clk tree"
        elif inst in clock[0] or what == "gate":
            category[inst] = "clock network"
        else:
            category[inst] = "flops" if what == "flop" else "combinational logic"
    driver = {net: inst for (inst, pin), net in drives.items()}
    return types.SimpleNamespace(tsv=tsv, tcl=tcl, netlist=netlist, power=power, activity=activity, cells=cells,
                                 pins=pins, driver=driver, ports=ports, net_of=net_of, clock=clock, ring=ring,
                                 category=category)


def breakdown(run):
    """Sums cells and power by part of the totals table and by macro cell."""
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, row in run.power.items():
        for name in [run.category[inst]] + ([row[0]] if kind(row[0]) == "macro" else []):
            entry = sums[name]
            entry[0] += 1
            for k in (1, 2, 3, 4):
                entry[k] += row[k]
    sums["netlist total"] = [sum(sums[p][k] for p in PARTS if p in sums) for k in range(5)]
    return sums


def owners(run):
    """Walks back from register, macro and port inputs through combinational cells to the unit that each feeds."""
    walked = {inst for inst, part in run.category.items()
              if part == "combinational logic" and not UNWALKED.search(run.cells[inst])}
    first, second = collections.defaultdict(set), collections.defaultdict(set)
    for inst, connections in run.pins.items():
        what = kind(run.cells[inst])
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            if (what == "flop" and pin == "D") or (what == "macro" and pin not in MACRO_CLOCK_PINS):
                starts = first
            elif (what == "flop" and pin in FLOP_SIDE_PINS) or (what == "gate" and pin in GATE_ENABLE_PINS):
                starts = second
            else:
                continue
            starts[unit_of(inst)[0]].update(run.net_of(n) for n in nets if n)
    first["output ports"].update(run.ports["output"])

    # data inputs first, then scan, reset and enable pins for what is left
    owner, inputs = {}, {}
    for starts in (first, second):
        reached = collections.defaultdict(set)
        for unit, nets in starts.items():
            stack, seen = list(nets), set()
            while stack:
                inst = run.driver.get(stack.pop())
                if inst not in walked or inst in seen or inst in owner:
                    continue
                seen.add(inst)
                reached[inst].add(unit)
                if inst not in inputs:
                    inputs[inst] = [run.net_of(n) for pin, nets in run.pins[inst].items()
                                    if pin not in OUTPUT_PINS for n in nets if n]
                stack += inputs[inst]
        owner.update((inst, units.pop() if len(units) == 1 else "shared") for inst, units in reached.items())
    return owner, walked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off output folder, with power/instances.tsv and activity/")
    parser.add_argument("netlist", help="the flat netlist that was signed off")
    parser.add_argument("--label", help="name of the run, for the title")
    parser.add_argument("--before", nargs=2, metavar=("SIGNOFF_OUT", "NETLIST"),
                        help="an earlier run to compare the totals with")
    args = parser.parse_args()
    run = load(args.signoff_out, args.netlist)
    before = load(*args.before) if args.before else None
    power, activity, cells, category = run.power, run.activity, run.cells, run.category
    clock, ring = run.clock, run.ring
    clk_rate = activity["clk"][0]

    def rate(inst, *pins):
        found = [activity[inst + "." + p][0] / clk_rate for p in pins if inst + "." + p in activity]
        return found[0] if found else None

    title = "Power breakdown" + (": " + args.label if args.label else "")
    print("%s\n%s\n" % (title, "=" * len(title)))
    print("Inputs: %s, %s and netlist %s; clk rate %.4g transitions/s.\n"
          % (run.tsv, run.tcl, run.netlist, clk_rate))

    # CHANGE FROM THE EARLIER RUN
    sums = breakdown(run)
    if before:
        old = breakdown(before)
        parts = ["netlist total"] + [p for p in PARTS if p in sums or p in old]
        rows = []
        for name in parts + sorted((set(sums) | set(old)) - set(parts)):
            was, now = (round(s[name][4], 3) if name in s else 0.0 for s in (old, sums))
            rows.append([name if name in parts else lit(name), mw(was), mw(now), mw(now - was)])
        table("Change from the earlier run (mW)", ["part", "before", "after", "change"], rows,
              "The earlier run is %s with netlist %s and a clk rate of %.4g transitions/s. A macro row sums every"
              " macro of that cell." % (before.tsv, before.netlist, before.activity["clk"][0]))

    # TOTALS
    total = sum(row[4] for row in power.values())
    rows = [["netlist total", len(power)] + [mw(sums["netlist total"][k]) for k in (1, 2, 3, 4)]]
    rows[0].append("100.0%")
    for name in PARTS:
        if name in sums:
            e = sums[name]
            rows.append([name, e[0], mw(e[1]), mw(e[2]), mw(e[3]), mw(e[4]), "%.1f%%" % (100 * e[4] / total)])
    table("Totals (mW)", ["part", "cells", "internal", "switching", "leakage", "total", "share"], rows,
          "The clock network is every buffer and inverter reached from port ``clk`` and every clock gate cell;"
          " the ring_clk tree is the buffers reached from port ``ring_clk``. Fillers, taps, diodes, tie cells"
          " and data buffers count as combinational logic.")

    # SRAM
    def tied(inst, pin):
        nets = [run.net_of(n) for n in run.pins[inst].get(pin, []) if n]
        if not nets or rate(inst, pin) is None:
            return True
        source = run.driver.get(nets[0])
        return "conb" in cells[source] if source else nets[0] not in run.ports["input"]

    port_rows, macro_rows, any_tied = [], [], False
    for inst in sorted(i for i in power if kind(power[i][0]) == "macro"):
        cell, internal, switching, leakage, macro_total = power[inst]
        ties = [tied(inst, pin) for pin in MACRO_CLOCK_PINS]
        rates = [0.0 if tie else rate(inst, pin) for tie, pin in zip(ties, MACRO_CLOCK_PINS)]
        any_tied = any_tied or any(ties)
        words = re.search(r"x(\d+)_", cell).group(1)
        for p in (0, 1):
            pins = [activity.get("%s.csb%d" % (inst, p)), activity.get(inst + ".web0") if p == 0 else ()]
            low = ["" if a == () else "n/a" if a is None else "%.3f%s" % (1 - a[1], " const" if a[0] == 0 else "")
                   for a in pins]
            share = rates[p] / sum(rates) if sum(rates) else 0.5
            port_rows.append([lit(inst), words, p, "0.000 tied" if ties[p] else "%.3f" % rates[p]] + low
                             + [mw(internal * share)])
        macro_rows.append([lit(inst), words, mw(internal), mw(switching), mw(leakage), mw(switching + leakage),
                           mw(macro_total)])
    table("SRAM ports", ["macro", "words", "port", "clk/clk", "selected", "web0 low", "port mW"], port_rows,
          "clk/clk is the rate of the port's clock pin over that of ``clk``; selected is the time share of csbN"
          " low, web0 low that of web0 low (const: the pin never toggles). The macro Liberty charges one fixed"
          " energy per clock edge per port, so a macro's internal power is split between its ports in"
          " proportion to their clock pin rates; port mW is that share, without switching and leakage."
          + (" A tied clock pin is driven by a tie cell, by no cell or by a constant, or has no activity,"
             " and is taken as never toggling." if any_tied else ""))
    table("SRAM macros (mW)", ["macro", "words", "internal", "switching", "leakage", "switching+leakage", "total"],
          macro_rows)

    # CLOCK TREE
    buffers, gates, sinks, others = clock
    levels = collections.defaultdict(lambda: [0, 0.0])
    for inst, info in buffers.items():
        entry = levels[info["level"], power[inst][0].split("__")[-1]]
        entry[0] += 1
        entry[1] += power[inst][4]
    table("Clock tree of clk by level", ["level", "cell", "count", "mW"],
          [[lv, c, n, mw(p)] for (lv, c), (n, p) in sorted(levels.items())],
          "The level of a buffer is the number of buffers from port ``clk`` down to it, itself included;"
          " clock gates do not count.")
    leaves = [i for i, info in buffers.items() if info["sinks"]]
    chains = [i for i, info in buffers.items() if info["chain"]]
    fanouts = [buffers[i]["sinks"] for i in leaves]
    flop_pins = sum(kind(cells[inst]) == "flop" for inst, pin in sinks)
    rows = [["all tree buffers", len(buffers), mw(sum(power[i][4] for i in buffers)), ""],
            ["leaf buffers", len(leaves), mw(sum(power[i][4] for i in leaves)),
             "fan-out mean %.1f, max %d" % (sum(fanouts) / max(len(fanouts), 1), max(fanouts, default=0))],
            ["single-load chain buffers", len(chains), mw(sum(power[i][4] for i in chains)), ""],
            ["clock gates", len(gates), mw(sum(power[i][4] for i in gates)), ""],
            ["flop clock pins", flop_pins, "", ""],
            ["macro clock pins", len(sinks) - flop_pins, "", ""],
            ["other sinks", len(others), "", ""]]
    table("Clock tree of clk", ["part", "count", "mW", "note"], rows,
          "Other sinks: " + ", ".join("%s (%s)" % (lit(i + "." + p), cells[i].split("__")[-1])
                                      for i, p in sorted(others)) if others else None)
    rows = []
    for gate in sorted(gates):
        below = [b for b, info in buffers.items() if info["gate"] == gate]
        counts = collections.Counter(kind(cells[i]) for (i, p), g in sinks.items() if g == gate)
        gclk, enable = rate(gate, "GCLK"), activity.get(gate + ".GATE")
        rows.append([lit(gate), unit_of(gate)[0], counts["flop"], counts["macro"],
                     "n/a" if gclk is None else "%.3f" % gclk, "n/a" if enable is None else "%.3f" % enable[1],
                     mw(power[gate][4]), len(below), mw(sum(power[b][4] for b in below))])
    table("Clock gates of clk", ["gate", "unit", "flops", "macro pins", "GCLK/clk", "GATE high", "own mW",
                                 "buffers below", "buffers mW"], rows,
          "GATE high is the time share of the enable pin high." if rows else None)

    # FLOPS
    units, members = collections.defaultdict(collections.Counter), collections.defaultdict(set)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, row in power.items():
        if category[inst] != "flops":
            continue
        unit, member = unit_of(inst)
        members[unit].add(member)
        pin = next((p for p in FLOP_CLOCK_PINS if (inst, p) in clock[2] or (inst, p) in ring[2]), None)
        if pin is None or (inst, pin) in ring[2]:
            mode = "other"
        else:
            mode = "gated" if clock[2][inst, pin] else "free"
        u = units[unit]
        u.update({"count": 1, "mW": row[4], mode: 1, mode + " mW": row[4]})
        for name, pins in (("clk", FLOP_CLOCK_PINS), ("d", ("D",)), ("q", ("Q", "Q_N"))):
            if rate(inst, *pins) is not None:
                u.update({name: rate(inst, *pins), name + " n": 1})
        q = rate(inst, "Q", "Q_N") or 0.0
        if mode == "free":
            u.update({"idle": 1, "idle mW": row[4]} if q < IDLE_Q else {})
            for k, value in enumerate((1, row[4], q)):
                groups[group_of(inst)][k] += value

    def label(unit):
        return unit + (" (%d)" % len(members[unit]) if len(members[unit]) > 1 else "")

    def mean(u, name):
        return "%.3f" % (u[name] / u[name + " n"]) if u[name + " n"] else "n/a"

    rows = [[label(unit), u["count"], mw(u["mW"]), u["gated"], mw(u["gated mW"]), u["free"], mw(u["free mW"]),
             u["other"], mw(u["other mW"]), mean(u, "clk"), mean(u, "d"), mean(u, "q"), u["idle"], mw(u["idle mW"])]
            for unit, u in sorted(units.items(), key=lambda item: -item[1]["mW"])]
    table("Flops by unit", ["unit", "flops", "mW", "gated", "gated mW", "free", "free mW", "ring_clk/none",
                            "ring_clk/none mW", "CLK/clk", "D/clk", "Q/clk", "idle free", "idle free mW"], rows,
          "Gated flops have their clock pin below a clock gate, free ones straight on the ``clk`` tree; the"
          " others are clocked by ``ring_clk`` or by no traced clock. CLK, D and Q are mean pin rates over the"
          " clk rate; idle free counts the free-running flops whose Q rate is below %d%% of clk's."
          % (100 * IDLE_Q))
    rows = [[lit(name), g[0], mw(g[1]), "%.4f" % (g[2] / g[0])]
            for name, g in sorted(groups.items(), key=lambda item: -item[1][1])[:TOP]]
    table("Free-running register groups, top %d" % TOP, ["register", "flops", "mW", "Q/clk"], rows,
          "A group is a flop name without its bit indices and synthesis suffix, over all generate indices.")

    # COMBINATIONAL LOGIC
    owner, walked = owners(run)
    for inst in power:
        if kind(power[inst][0]) in ("macro", "gate"):
            members[unit_of(inst)[0]].add(unit_of(inst)[1])
    logic = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    origins = collections.defaultdict(lambda: [0, 0.0])
    for inst, row in power.items():
        if category[inst] != "combinational logic":
            continue
        entry = logic[owner.get(inst, "unreached") if inst in walked else None]
        entry[:] = [entry[0] + 1, entry[1] + row[1], entry[2] + row[2], entry[3] + row[4]]
        entry = origins[(re.sub(r"_?\d.*$", "", inst) or "_N_") if unit_of(inst)[0] == "top" else None]
        entry[:] = [entry[0] + 1, entry[1] + row[4]]
    ends = ["shared", "unreached", None]
    ranked = sorted((key for key in logic if key not in ends), key=lambda key: -logic[key][3])
    rows = []
    for key in ranked + [key for key in ends if key in logic]:
        n, internal, switching, part = logic[key]
        rows.append([label(key) if key else "fill, tap, diode, tie", n, mw(internal), mw(switching), mw(part),
                     "%.1f%%" % (100 * part / total)])
    table("Combinational logic by unit (mW)", ["unit", "cells", "internal", "switching", "total", "share"], rows,
          "A cell belongs to the unit whose flop D pins or macro inputs it reaches through combinational cells"
          " alone, or to output ports, and it is shared if it reaches more than one of these. The cells left over"
          " are then walked in the same way from the scan, set, reset and enable pins of flops and clock gates."
          " Unreached cells reach none of these pins. Repeated instances such as the lanes count as one unit."
          " Fillers, taps, diodes and tie cells are not walked. Share is of the netlist total.")
    ranked = sorted(origins.items(), key=lambda item: -item[1][1])
    table("Combinational logic by name, top %d" % TOP, ["name", "cells", "mW", "share"],
          [[lit(key) if key else "hierarchical", n, mw(p), "%.1f%%" % (100 * p / total)]
           for key, (n, p) in ranked[:TOP]],
          "%d in all; share is of the netlist total." % len(ranked))

if __name__ == "__main__":
    main()
