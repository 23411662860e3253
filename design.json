{
  "top": "pte",
  "files": [
    "rtl/pte_sync.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_sample_ram.sv",
    "rtl/pte_energy_ram.sv",
    "rtl/pte_sample_writer.sv",
    "rtl/pte_plscrambler.sv",
    "rtl/pte_block_ctrl.sv",
    "rtl/pte_interp.sv",
    "rtl/pte_lane.sv",
    "rtl/pte_energy.sv",
    "rtl/pte_peak.sv",
    "rtl/pte_corr_out.sv",
    "rtl/pte_ring_node.sv",
    "rtl/pte_regs.sv",
    "rtl/pte_cdc.sv",
    "rtl/pte.sv"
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
    "files": ["model/pte_model_pkg.sv", "tb/pte_tb.sv"],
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
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pte_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/pte_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 2304},
  "lineage": {"kind": "own", "documents": []}
}
