#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("design", nargs="+", help="RTL files or one netlist")
    parser.add_argument("--top", default="xprop_tb")
    parser.add_argument("--bench", action="append", default=[], help="more bench files, such as a case")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # FILE LIST
    # The RTL instantiates the clock gate cell, so the cell models are read for RTL and netlist alike.
    files = [
        os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
        os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
    ]
    files += [os.path.join(KIT, "sky130_sram_macros", "verilog", macro + ".v") for macro in MACROS]
    files += [os.path.abspath(path) for path in args.design]
    files.append(os.path.join(ROOT, "tests", "xprop", "xprop_tb.sv"))
    files += [os.path.abspath(path) for path in args.bench]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(path + "\n" for path in files))

    # RUN
    start = time.time()
    log = os.path.join(args.work, "four_state.log")
    status = subprocess.call([os.path.join(ROOT, "tools", "simulate.sh"), file_list, args.top, str(args.seed), log])
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if line.startswith("xprop_tb:")]
    for line in lines:
        print("four_state:" + line[len("xprop_tb:"):])
    passed = status == 0 and any(line.startswith("xprop_tb: PASS") for line in lines)
    print(f"four_state: {'PASS' if passed else 'FAIL'} in {time.time() - start:.0f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
