#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

CORE_CHAINS = 8
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["ring_clk"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
AND_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(s?dlclkp)_\d+$")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+(?:\s*\[\d+\])?|\{[^}]*\})?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            if net and not net.startswith("{"):
                pins[pin] = clean(net)
        cells[clean(name)] = (cell, pins)

    # A net joined to another by an assignment acts as a buffer.
    for number, (target, value) in enumerate(ASSIGN.findall(body)):
        cells[f"assign {number}"] = ("sky130_fd_sc_hd__buf_1", {"A": clean(value), "X": clean(target)})

    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def is_scan_flop(cell, pins):
    return "SCD" in pins or re.search(r"__s[de]*df", cell) is not None


# CHAIN TRACE
def next_links(net, cells, drivers, loads):
    """Scan inputs and scan outputs reached from a net through buffers, inverters and AND gates whose other input
    is scan_en, with the inversion count."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, inversions))
            elif pin == "A" and BUFFER.match(cell) and "X" in pins:
                pending.append((pins["X"], inversions))
            elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
            elif pin in ("A", "B") and AND_GATE.match(cell) and "X" in pins:
                other = pins.get("B" if pin == "A" else "A")
                if describe(*source(other, cells, drivers, False)) == "scan_en":
                    pending.append((pins["X"], inversions))
    return found


def trace_chain(index, cells, drivers, loads):
    flops = []
    net = f"scan_in[{index}]"
    while True:
        links = next_links(net, cells, drivers, loads)
        where = f"after {flops[-1]}" if flops else "at scan_in"
        if not links:
            return flops, f"broken {where}: nothing takes the scan data"
        if len(links) > 1:
            return flops, f"forks {where} into {len(links)} scan inputs"
        kind, target, inversions = links[0]
        if inversions % 2:
            return flops, f"inverted {where}"
        if kind == "port":
            if target != index:
                return flops, f"swapped: it reaches scan_out[{target}]"
            return flops, None
        if target in flops:
            return flops, f"loops back to {target}"
        flops.append(target)
        net = cells[target][1].get("Q")
        if net is None:
            return flops, f"broken at {target}: no Q net"


def source(net, cells, drivers, through_gates):
    """The port or cell that drives a net through buffers, inverters and, for clocks, clock gates."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return "nothing", inversions
        if net not in drivers:
            return net, inversions
        driver, _pin = drivers[net]
        cell, pins = cells[driver]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            net = pins.get("A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(cell):
            net = pins.get("CLK")
        else:
            return f"{driver} ({cell})", inversions
    return "a loop of buffers", inversions


def describe(root, inversions):
    return root if inversions % 2 == 0 else f"{root} inverted"


def trace(netlist):
    cells, drivers, loads = read_netlist(netlist)
    scan_flops = {name for name, (cell, pins) in cells.items() if is_scan_flop(cell, pins)}
    faults = []
    lengths = []
    owner = {}
    for index in range(len(CHAIN_CLOCKS)):
        flops, fault = trace_chain(index, cells, drivers, loads)
        if fault:
            faults.append(f"chain {index} {fault}")
            lengths.append(-1)
        else:
            lengths.append(len(flops))
        foreign = {}
        for flop in flops:
            if flop in owner:
                faults.append(f"chain {index}: {flop} is also on chain {owner[flop]}")
            owner[flop] = index
            clock = describe(*source(cells[flop][1].get("CLK"), cells, drivers, True))
            if clock != CHAIN_CLOCKS[index]:
                foreign.setdefault(clock, flop)
        for clock, flop in foreign.items():
            faults.append(f"chain {index} on {CHAIN_CLOCKS[index]} holds flops clocked from {clock} ({flop})")
    enables = {}
    for name, (cell, pins) in cells.items():
        if "SCE" in pins or name in scan_flops:
            enable = describe(*source(pins.get("SCE"), cells, drivers, False))
            if enable != "scan_en":
                enables.setdefault(enable, []).append(name)
    for enable, names in enables.items():
        faults.append(f"{len(names)} scan enables come from {enable}, not scan_en ({', '.join(names[:3])})")
    missing = sorted(scan_flops - set(owner))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain ({', '.join(missing[:3])})")
    return lengths, len(scan_flops), faults


# SHIFT SIMULATION
def simulate(netlist, lengths, work, seed):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    with open(os.path.join(work, "chains.svh"), "w") as handle:
        handle.write("localparam int TRACED_LENGTH [9] = '{%s};\n" % ", ".join(str(n) for n in lengths))
    files = [
        os.path.join(kit, "sky130_fd_sc_hd", "verilog", "primitives.v"),
        os.path.join(kit, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
        os.path.join(kit, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
        os.path.join(kit, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
        os.path.abspath(netlist),
        os.path.join(ROOT, "tests", "scan", "scan_tb.sv"),
    ]
    with open(os.path.join(work, "files.f"), "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(work))
        handle.write("".join(path + "\n" for path in files))
    log = os.path.join(work, "shift.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), os.path.join(work, "files.f"), "scan_tb", str(seed), log]
    status = subprocess.call(command)
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.startswith("scan_tb:")]
    return status, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    lengths, flop_count, faults = trace(args.netlist)
    print(f"scan_shift: {flop_count} scan flops, traced lengths {lengths} in {time.time() - start:.1f} s")
    for fault in faults:
        print(f"scan_shift: trace FAIL {fault}")

    start = time.time()
    status, lines = simulate(args.netlist, lengths, args.work, args.seed)
    for line in lines:
        print(line)
    shifted = any(line.startswith("scan_tb: PASS") for line in lines)
    print(f"scan_shift: simulation {'passed' if status == 0 and shifted else 'FAILED'} in {time.time() - start:.0f} s")

    if faults or status != 0 or not shifted:
        print("scan_shift: FAIL")
        return 1
    print(f"scan_shift: PASS, {len(lengths)} chains, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
