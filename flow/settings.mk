# DESIGN
DESIGN_TOP := pte
RTL_FILES := $(sort $(wildcard rtl/*.sv))
# REVISION names the stepping that a make call builds: a0, the base of A1, or b0, the 100 MHz speed grade.
REVISION ?= a0
REVISION_TAG := $(if $(filter b0,$(REVISION)),_b0)
SDC_PREFIX := constraints/$(DESIGN_TOP)$(REVISION_TAG)
SDC_FUNC := $(SDC_PREFIX)_func.sdc
SDC_CAPTURE := $(SDC_PREFIX)_capture.sdc
SDC_SHIFT := $(SDC_PREFIX)_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_CAPTURE) $(SDC_SHIFT) constraints/pte.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SLOW_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_REF)/sky130_sram_macros/lef/$(m).lef)
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_REF)/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
THREADS := 8
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# SYNTHESIS
SYNTH_EFFORT := medium
SYNTH_DONT_USE := *lpflow* *probe* *__sdf* *__sedf* *__edf* *__dlx* *__dlrt* *__dlrb* *__einv* *__ebuf*

# FLOORPLAN
# Standard-cell area over the core less the macros, at the end of the flow.
CORE_UTILIZATION := 46
# Repair buffers, spares, clock tree and hold buffers still to come on top of the scan netlist and taps.
AREA_GROWTH := 1.22
# The share of that growth still to come after placement: clock tree, repair on routed estimates and hold buffers.
TREE_GROWTH := 1.07
CORE_ASPECT := 3.0
CORE_MARGIN := 20
# Rows and sites of the core fixed at RTL freeze, which replace the size derived from the cell area.
# Every revision keeps this outline, so all three take the same slot on the chip.
CORE_ROWS := 351
CORE_SITES := 6493
MACRO_SPACING := 60
MACRO_HALO_X := 6
MACRO_HALO_Y := 4
MACRO_ROW_PITCH := 6.9
MACRO_ROW_OFFSET := 0.8
SLIVER_LIMIT := 14
MOUTH_DEPTH := 20
TAP_CELL := sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE := 14
TIE_CELL := sky130_fd_sc_hd__conb_1
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4

# POWER GRID
RAIL_WIDTH := 0.48
STRAP4_WIDTH := 1.6
STRAP4_PITCH := 27.14
STRAP4_OFFSET := 13.57
STRAP5_WIDTH := 1.6
STRAP5_PITCH := 27.2
STRAP5_OFFSET := 13.6

# PINS
WEST_PORTS := clk rst_n s_axis_* corr_*
EAST_PORTS := ring_* test_mode scan_en scan_in* scan_out*
PIN_LAYER_H := met3
PIN_LAYER_V := met2

# PLACEMENT
PLACE_DENSITY := 0.60
PLACE_SETUP_MARGIN := 0.15
SCAN_CHAINS := 8
# strips along the block, or loops across it that start and end at the east edge
SCAN_CHAIN_SHAPE := strips
SPARE_SHARE := 2
SPARE_REACH := 80
SPARE_PITCH := 100
# Kinds of one spare cluster. The metal-only respin A1 takes some fifteen gates round the
# interpolator's read control and carries its marks on inverter chains from there, so each cluster holds
# a second inverter and NAND gate.
SPARE_GATES := nand2_2 nor2_2 inv_2 mux2_1 inv_2 nand2_2

# CLOCK TREE
PADDED_CELLS := sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
CTS_MAX_SKEW := 0.15
CTS_MAX_SLEW := 0.15
# Cell, sink count and span in um of the leaf clusters; empty leaves them to the tree builder.
CTS_LEAF_BUFFER :=
CTS_LEAF_SINKS :=
CTS_LEAF_SPAN :=
CTS_SETUP_MARGIN := 0.1
HOLD_MARGIN := 0.03
# Percent of each slew limit kept in hand, since extraction at sign-off reads some long nets slower.
SLEW_MARGIN := 20
SRAM_CLOCK_REACH := 40
# A clock port whose root stands within this many um gets no port buffer; empty gives every port one.
CLOCK_ROOT_REACH :=
CORE_RESET_PORT := rst_n
PORT_BUFFER := sky130_fd_sc_hd__buf_4

# ROUTING
ROUTE_ADJUST_MET1 := 0.35
ROUTE_ADJUST_MET2 := 0.30
ROUTE_ADJUST_MET3 := 0.15
ROUTE_ADJUST_MET4 := 0.10
ROUTE_SETUP_MARGIN := 0.02
SRAM_GATE_AREA := 0.06
DIODE_CELL := sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN := 30
ANTENNA_ROUNDS := 3
ANTENNA_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ANTENNA_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
ROUTED_SETUP_MARGIN := 0.0
# Percent of each slew and capacitance limit kept in hand by a last repair on the routed database;
# empty leaves the stage out. Sign-off's extraction reads some long routed nets slower than the flow's:
# without the stage B0's first layouts had four nets 3 to 30 ps over the 0.5 ns slew limit, where the
# flow read 0.45 to 0.47 ns, and A0's first layout with the mended RTL one net 3 ps over.
ECO_SLEW_MARGIN := 20
# Cell that the last repair puts beside the driver of a slow net, to drive its branch to the far loads.
ECO_BUFFER := sky130_fd_sc_hd__buf_16

# FINISH
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# GDS
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_CELLS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach m,$(MACROS),$(KIT_REF)/sky130_sram_macros/gds/$(m).gds)

# RESPIN
# Longest wire, in microns, between the spare inverters that carry a new signal across the block. At
# ss an inv_2 keeps such a wire within 0.4 ns of slew, the 0.5 ns limit less the repair margin.
REPEATER_SPACING := 150
# During the respin's route the untouched wires are held where they are, but for those within this many
# microns of a pin of a changed net.
ROUTE_RELEASE := 0.3

# REVISION B0
ifeq ($(REVISION),b0)
# A strip at the west end put its chain's ends 2.9 mm from the scan ports at the east edge, and
# scan_in[0] missed its 4.5 ns budget by 1.26 ns at 10.0 ns. Loops start and end at the east.
SCAN_CHAIN_SHAPE := loops

# Where the tree builder puts a clock's root beside its pin, a port buffer only adds a stage (0.21 ns
# at ss on clk in run r25).
CLOCK_ROOT_REACH := 50

# Sign-off read B0's first full layout at +0.036 ns, where the routed repairs aim at zero, so they
# keep 0.1 ns in hand for B0.
ROUTE_SETUP_MARGIN := 0.12
ROUTED_SETUP_MARGIN := 0.1

# The tree builder met 0.15 ns at ss with clkbuf_16 leaves of 13 sinks on average, which drew a sixth of
# B0's power. Sign-off bounds clock-pin slew at 0.15 ns at tt, about 0.22 ns at ss, so the tree aims at
# 0.20 ns there, with fewer and smaller buffers.
CTS_MAX_SLEW := 0.20

# Gated branches of a few registers are padded to the depth of the deep ones by chains of single-load
# buffers, which toggle in every cycle. The two smallest buffers make such chains cheaper, and a looser
# skew bound lets the builder pad less. Port registers keep their own bound at sign-off.
# The largest buffer serves only at the root. On the mended RTL's placement the builder made 51 leaves
# of clkbuf_16 at 10.8 uW each, against 4.3 for a clkbuf_8, and the clock network drew 9.31 mW at
# sign-off; without it the tree has more, smaller leaves and drew 8.85 mW.
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
CTS_MAX_SKEW := 0.30

# B0 is no base of a respin, so its clusters keep one gate of each kind.
SPARE_GATES := nand2_2 nor2_2 inv_2 mux2_1
endif
