#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def statement(text, name):
    start = text.index(" " + reference(name) + " (")
    return start, text.index(");", start) + 2


def pin_pattern(pin):
    return re.compile(r"\.%s\((\\\S+\s|[^()]*?)\)" % pin)


def connection(text, name, pin):
    """The net on a pin as the netlist writes it."""
    start, end = statement(text, name)
    return pin_pattern(pin).search(text, start, end).group(1)


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = pin_pattern(pin).subn(lambda match: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit(f"scan_faults: {name} has no pin {pin}")
    return text[:start] + body + text[end:]


# PLANT
def plant(source_path, faulty_path):
    cells, drivers, loads = scan_shift.read_netlist(source_path)
    chains = {k: scan_shift.trace_chain(k, cells, drivers, loads)[0] for k in (1, 2, 4, 5, 6)}
    with open(source_path) as handle:
        text = handle.read()

    # chain 1: one link cut, the flop shifts its own output
    flop = chains[1][100]
    text = reconnect(text, flop, "SCD", connection(text, flop, "Q"))

    # chain 2: one flop whose scan enable is tied low
    flop = chains[2][50]
    text = reconnect(text, flop, "SCE", "case_scan_low")

    # chains 4 and 5: outputs swapped
    driver_4, pin_4 = drivers["scan_out[4]"]
    driver_5, pin_5 = drivers["scan_out[5]"]
    text = reconnect(text, driver_4, pin_4, "case_scan_out_5")
    text = reconnect(text, driver_5, pin_5, "scan_out[4]")
    text = text.replace("(case_scan_out_5)", "(scan_out[5])")

    # chain 6: one flop on the falling edge, which shortens the shift by a cycle
    flop = chains[6][300]
    clock = connection(text, flop, "CLK")
    text = reconnect(text, flop, "CLK", "case_falling_clock")

    added = (
        " sky130_fd_sc_hd__conb_1 case_tie (.LO(case_scan_low));\n"
        f" sky130_fd_sc_hd__inv_1 case_clock_inverter (.A({clock}), .Y(case_falling_clock));\n"
    )
    text = text.replace("\n wire ", "\n wire case_scan_low;\n wire case_falling_clock;\n wire ", 1)
    text = text.replace("\nendmodule", "\n" + added + "endmodule", 1)
    with open(faulty_path, "w") as handle:
        handle.write(text)
    print(f"scan_faults: planted five faults in {faulty_path}")


# JUDGE
# The check passes this case only if it failed, named every planted fault, and still passed the chains
# that were left alone.
EXPECTED = [
    r"trace FAIL chain 1 broken after ",
    r"trace FAIL 1 scan enables come from case_tie ",
    r"trace FAIL chain 4 swapped: it reaches scan_out\[5\]",
    r"trace FAIL chain 5 swapped: it reaches scan_out\[4\]",
    r"trace FAIL chain 6 on clk holds flops clocked from clk inverted",
    r"scan_tb: chain 1 FAIL, traced -1, shifted pattern not seen",
    r"scan_tb: chain 2 FAIL, traced \d+, shifted pattern not seen",
    r"scan_tb: chain 4 FAIL, traced -1, shifted pattern not seen",
    r"scan_tb: chain 5 FAIL, traced -1, shifted pattern not seen",
    r"scan_tb: chain [0378] pass",
    r"^scan_shift: FAIL$",
]


def judge(log_path):
    with open(log_path) as handle:
        text = handle.read()
    misses = [pattern for pattern in EXPECTED if not re.search(pattern, text, re.M)]
    untouched = re.findall(r"scan_tb: chain ([0378]) pass", text)
    if len(set(untouched)) != 4:
        misses.append("chains 0, 3, 7 and 8 pass")
    shortened = re.search(r"scan_tb: chain 6 FAIL, traced (\d+), shifted (\d+)", text)
    if not shortened or int(shortened.group(2)) != int(shortened.group(1)) - 1:
        misses.append("chain 6 shifts one cycle short of its traced length")
    for miss in misses:
        print(f"check-scan-case: missed {miss}")
    return not misses


def main():
    if sys.argv[1] == "plant":
        plant(sys.argv[2], sys.argv[3])
        return 0
    return 0 if judge(sys.argv[2]) else 1


if __name__ == "__main__":
    sys.exit(main())
