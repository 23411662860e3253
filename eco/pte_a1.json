{
  "top": "pte",
  "files": [
    "build/a1/rtl/pte_sync.sv",
    "build/a1/rtl/pte_reset_sync.sv",
    "build/a1/rtl/pte_clock_gate.sv",
    "build/a1/rtl/pte_sample_ram.sv",
    "build/a1/rtl/pte_energy_ram.sv",
    "build/a1/rtl/pte_sample_writer.sv",
    "build/a1/rtl/pte_plscrambler.sv",
    "build/a1/rtl/pte_block_ctrl.sv",
    "build/a1/rtl/pte_interp.sv",
    "build/a1/rtl/pte_lane.sv",
    "build/a1/rtl/pte_energy.sv",
    "build/a1/rtl/pte_peak.sv",
    "build/a1/rtl/pte_corr_out.sv",
    "build/a1/rtl/pte_ring_node.sv",
    "build/a1/rtl/pte_regs.sv",
    "build/a1/rtl/pte_cdc.sv",
    "build/a1/rtl/pte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.36, "target_ns": 11.36},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pte_tb",
    "files": ["build/a1/model/pte_model_pkg.sv", "build/a1/tb/pte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=ring_edges +seed=10",
      "+test=marks +seed=4",
      "+test=edges +seed=5",
      "+test=output +seed=6",
      "+test=registers +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=erased +seed=11",
      "+test=overflow +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a1/model/pte_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/pte_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 2304},
  "lineage": {"kind": "own", "documents": []}
}
