include = "signoff/pte.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pte.v"
def = "build/place/pte_placed.def"
gds = "build/route/pte.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
