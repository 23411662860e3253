include = "signoff/pte.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pte.v"
def = "build/final/pte.def"
gds = "build/final/pte.gds"

# The LEF copies add a gate area to every input pin, so the antenna rule sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/pte_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pte_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pte_shift.sdc"]

[[timing.port]]
name = "scan_*"                # chain ends, east edge
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["u_sample_ram_*.u_sram/addr0*", "u_sample_ram_*.u_sram/addr1*", "u_energy_ram_*.u_sram/addr0*"]
reason = "the SRAM views limit address slew to 0.04 ns, which no cell of the library meets at the slow corner; the pins are held to the SDC's 0.5 ns"

[[timing.macro_pin]]
name = ["u_sample_ram_*.u_sram/wmask0*", "u_energy_ram_*.u_sram/wmask0*", "u_energy_ram_*.u_sram/addr1*"]
reason = "write masks and the unused read port's address are tied, and the views' 0.04 ns limit on them is met by no tie or buffer; the pins are held to the SDC's 0.5 ns"

# POWER
# The chip grid joins the met5 straps at the west and east ends of the block.
[power]
sources.VPWR = [
    ["met5", 1.0, 32.64], ["met5", 2960.0, 32.64], ["met5", 1.0, 59.84], ["met5", 2960.0, 59.84],
    ["met5", 1.0, 87.04], ["met5", 2960.0, 87.04], ["met5", 1.0, 114.24], ["met5", 2960.0, 114.24],
    ["met5", 1.0, 141.44], ["met5", 2960.0, 141.44], ["met5", 1.0, 168.64], ["met5", 2960.0, 168.64],
    ["met5", 1.0, 195.84], ["met5", 2960.0, 195.84], ["met5", 1.0, 223.04], ["met5", 2960.0, 223.04],
    ["met5", 1.0, 250.24], ["met5", 2960.0, 250.24], ["met5", 1.0, 277.44], ["met5", 2960.0, 277.44],
    ["met5", 1.0, 304.64], ["met5", 2960.0, 304.64], ["met5", 1.0, 331.84], ["met5", 2960.0, 331.84],
    ["met5", 1.0, 359.04], ["met5", 2960.0, 359.04], ["met5", 1.0, 386.24], ["met5", 2960.0, 386.24],
    ["met5", 1.0, 413.44], ["met5", 2960.0, 413.44], ["met5", 1.0, 440.64], ["met5", 2960.0, 440.64],
    ["met5", 1.0, 467.84], ["met5", 2960.0, 467.84], ["met5", 1.0, 495.04], ["met5", 2960.0, 495.04],
    ["met5", 1.0, 522.24], ["met5", 2960.0, 522.24], ["met5", 1.0, 549.44], ["met5", 2960.0, 549.44],
    ["met5", 1.0, 576.64], ["met5", 2960.0, 576.64], ["met5", 1.0, 603.84], ["met5", 2960.0, 603.84],
    ["met5", 1.0, 631.04], ["met5", 2960.0, 631.04], ["met5", 1.0, 658.24], ["met5", 2960.0, 658.24],
    ["met5", 1.0, 685.44], ["met5", 2960.0, 685.44], ["met5", 1.0, 712.64], ["met5", 2960.0, 712.64],
    ["met5", 1.0, 739.84], ["met5", 2960.0, 739.84], ["met5", 1.0, 767.04], ["met5", 2960.0, 767.04],
    ["met5", 1.0, 794.24], ["met5", 2960.0, 794.24], ["met5", 1.0, 821.44], ["met5", 2960.0, 821.44],
    ["met5", 1.0, 848.64], ["met5", 2960.0, 848.64], ["met5", 1.0, 875.84], ["met5", 2960.0, 875.84],
    ["met5", 1.0, 903.04], ["met5", 2960.0, 903.04], ["met5", 1.0, 930.24], ["met5", 2960.0, 930.24],
    ["met5", 1.0, 957.44], ["met5", 2960.0, 957.44],
]
sources.VGND = [
    ["met5", 1.0, 46.24], ["met5", 2960.0, 46.24], ["met5", 1.0, 73.44], ["met5", 2960.0, 73.44],
    ["met5", 1.0, 100.64], ["met5", 2960.0, 100.64], ["met5", 1.0, 127.84], ["met5", 2960.0, 127.84],
    ["met5", 1.0, 155.04], ["met5", 2960.0, 155.04], ["met5", 1.0, 182.24], ["met5", 2960.0, 182.24],
    ["met5", 1.0, 209.44], ["met5", 2960.0, 209.44], ["met5", 1.0, 236.64], ["met5", 2960.0, 236.64],
    ["met5", 1.0, 263.84], ["met5", 2960.0, 263.84], ["met5", 1.0, 291.04], ["met5", 2960.0, 291.04],
    ["met5", 1.0, 318.24], ["met5", 2960.0, 318.24], ["met5", 1.0, 345.44], ["met5", 2960.0, 345.44],
    ["met5", 1.0, 372.64], ["met5", 2960.0, 372.64], ["met5", 1.0, 399.84], ["met5", 2960.0, 399.84],
    ["met5", 1.0, 427.04], ["met5", 2960.0, 427.04], ["met5", 1.0, 454.24], ["met5", 2960.0, 454.24],
    ["met5", 1.0, 481.44], ["met5", 2960.0, 481.44], ["met5", 1.0, 508.64], ["met5", 2960.0, 508.64],
    ["met5", 1.0, 535.84], ["met5", 2960.0, 535.84], ["met5", 1.0, 563.04], ["met5", 2960.0, 563.04],
    ["met5", 1.0, 590.24], ["met5", 2960.0, 590.24], ["met5", 1.0, 617.44], ["met5", 2960.0, 617.44],
    ["met5", 1.0, 644.64], ["met5", 2960.0, 644.64], ["met5", 1.0, 671.84], ["met5", 2960.0, 671.84],
    ["met5", 1.0, 699.04], ["met5", 2960.0, 699.04], ["met5", 1.0, 726.24], ["met5", 2960.0, 726.24],
    ["met5", 1.0, 753.44], ["met5", 2960.0, 753.44], ["met5", 1.0, 780.64], ["met5", 2960.0, 780.64],
    ["met5", 1.0, 807.84], ["met5", 2960.0, 807.84], ["met5", 1.0, 835.04], ["met5", 2960.0, 835.04],
    ["met5", 1.0, 862.24], ["met5", 2960.0, 862.24], ["met5", 1.0, 889.44], ["met5", 2960.0, 889.44],
    ["met5", 1.0, 916.64], ["met5", 2960.0, 916.64], ["met5", 1.0, 943.84], ["met5", 2960.0, 943.84],
    ["met5", 1.0, 971.04], ["met5", 2960.0, 971.04],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains, which the RTL leaves out"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test mode bypasses both reset synchronizers, so the tester drives the resets straight to the registers and holds them while the clocks run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.cfg_needed"]
reason = "request and acknowledge of the register set handshake, and the core's request for a set, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_ready", "u_cdc.core_enabled"]
reason = "status bits, core out of reset and core enabled, each through a two-flop synchronizer into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage2"]
reason = "the ring reset level, synchronized into the core, which holds the core disabled while the ring is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.send_enable", "u_cdc.send_shift", "u_cdc.send_step", "u_cdc.send_seed"]
to = ["u_cdc.wait_enable", "u_cdc.wait_shift", "u_cdc.wait_step", "u_cdc.wait_seed"]
reason = "the held register set is stable from the rise of the request to the rise of the acknowledge, and the core captures it on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the sample bus carries I and Q sign-extended to 16 bits, and the upper four bits of each half are not read"
