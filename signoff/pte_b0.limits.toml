# Didcot-PTE revision B0: the 100 MHz speed grade, a new base stepping in the same outline as A0
kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the 38,000-cell estimate

[limits]
ir_drop_pct = 3                # per rail

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.7   # 5 mW at 88 MHz, scaled to 100 MHz
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.7

[routing]
top_layer = "met4"             # signals and clocks on met1 to met4
top_supply_layer = "met5"      # met5 carries the grid

[timing]
max_delay_ns = 10.0            # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 10.0               # 100 MHz, four times 25 Mbaud
uncertainty_ns = [0.05, 0.30]  # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = "s_axis_*"              # samples, west edge
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "corr_*"                # correction word, west edge
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"             # register ring, east edge
modes = ["func", "capture", "shift"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture", "shift"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clocks, resets and test ports
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_block_cycles"  # FIGURE block_cycles: 36 x 16 x ceil(32 / 8)
max = 2304

[[goal]]
figure = "bench_latency_cycles" # FIGURE latency_cycles: last pilot sample of a frame to corr_valid
max = 2600

[[goal]]
figure = "die_area_um2"         # the outline of A0: the same slot on the chip
max = 3.02e6

# POWER RECOVERY
# Workload power at tt, with the 5.7 mW per macro of the [power] table included (45.6 mW in all).
[[goal]]
figure = "power_mw"
max = 88

[[goal]]
figure = "clock_power_mw"       # the clock network: tree buffers and clock gates
max = 9.0
