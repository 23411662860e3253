#!/usr/bin/env bash
# Runs the top-level bench against the model at another lane count: LANES is changed in copies of the top and
# the bench, since the bench may not override the design's parameter.
# Usage: scripts/lanes.sh LANES [FAULT.sed]   (a sed script applied to the lane's copy plants a fault)
# LANES_SOURCES names the folder of a revision's rtl/, tb/ and model/, LANES_DESIGN its design description,
# LANES_PERIOD its core clock period and LANES_WORK the build folder of the copies.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_lanes=$1
bench_lanes=$1
fault=${2:-}
sources=${LANES_SOURCES:-.}
design=${LANES_DESIGN:-design.json}
period=${LANES_PERIOD:-11.36}
work=${LANES_WORK:-build/lanes}/lanes${rtl_lanes}${fault:+_$(basename "$fault" .sed)}
rm -rf "$work"
mkdir -p "$work/src"

# COPIES WITH THE LANE COUNT
for file in "$sources"/rtl/*.sv "$sources"/model/pte_model_pkg.sv; do
    cp "$file" "$work/src/"
done
sed -i "s/parameter int LANES = 8/parameter int LANES = $rtl_lanes/" "$work/src/pte.sv"
sed "s/localparam int LANES = 8;/localparam int LANES = $bench_lanes;/" "$sources"/tb/pte_tb.sv > "$work/src/pte_tb.sv"
grep -q "parameter int LANES = $rtl_lanes" "$work/src/pte.sv" || { echo "lanes: cannot set LANES in the top"; exit 1; }
grep -q "localparam int LANES = $bench_lanes;" "$work/src/pte_tb.sv" || { echo "lanes: cannot set LANES in the bench"; exit 1; }
if [ -n "$fault" ]; then
    sed -i -f "$fault" "$work/src/pte_lane.sv"
    cmp -s "$work/src/pte_lane.sv" "$sources"/rtl/pte_lane.sv && { echo "lanes: the fault $fault changed nothing"; exit 1; }
fi

# BUILD
kit=$PDK_ROOT/sky130A/libs.ref
rtl_files=$(python3 -c "import json; print(' '.join('$work/src/' + f.split('/')[-1] for f in json.load(open('$design'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module pte_tb -o bench \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$work/src/pte_model_pkg.sv" $rtl_files "$work/src/pte_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "lanes: build failed"; exit 1; }

# RUN
# Only the workload run keeps windows 5,904 cycles apart. The other runs space windows by the 8-lane block
# length, which the longer blocks at 6 and 7 lanes do not fit.
log=$work/workload.log
"$work/obj/bench" +test=workload +seed=1 +period_ns=$period > "$log" 2>&1 || true
if grep -qx "BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|%Error|ERROR" "$log"; then
    echo "lanes $rtl_lanes${fault:+ with $fault}: pass, $(grep -c '^FIGURE' "$log") figures: $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
else
    echo "lanes $rtl_lanes${fault:+ with $fault}: FAIL: $(grep -m1 -E 'BENCH FAIL|%Error|ERROR' "$log" | cut -c1-160)"
    exit 1
fi
