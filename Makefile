include flow/settings.mk
include tools/tools.mk

BUILD ?= build
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: check-clocks-case power-estimate clock-paths all ci synth floorplan place-global place cts check-clocks global-route route routed-eco final final-timing gds picture-route views check-routed check-clocks-routed sram-paths signoff ci-flow ci-equivalence check-floorplan check-placed check-floorplan-case picture FORCE
all: place

ci:
	scripts/ci.sh

# CONTENT STAMPS
# A stage reruns when the hash of its input files and settings changes, whatever the file dates say.
# stamp: files, variable names
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach v,$(2),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# The thread count is an input too, since the tools repeat their results exactly only at a fixed count.
KIT_VARS := TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_LIBS DESIGN_TOP THREADS
export DESIGN_TOP TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS THREADS SIGNOFF_SDC_DIR

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_VARS := $(KIT_VARS) SYNTH_EFFORT SYNTH_DONT_USE RTL_FILES

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_VARS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(call run_synth,$(SYNTH_DIR)/synth.log)

# RUN-TIME MACRO VIEWS
# The router gets copies of the SRAM views without their 0.04 ns slew limit on address and mask pins,
# which no cell meets. The SDC holds those pins to its own limit instead.
LIB_DIR := $(BUILD)/lib
LAYOUT_MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export LAYOUT_MACRO_LIBS

$(LIB_DIR)/%.lib: $(KIT_REF)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM LEFs give their input pins no gate area, so the antenna rule would not see the nets into
# them. The copies that sign-off reads carry the gate area that the router gives the same pins.
LAYOUT_MACRO_LEFS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lef)
ANTENNA_MACRO_LEFS = $(LAYOUT_MACRO_LEFS)

$(LIB_DIR)/%.lef: $(KIT_REF)/sky130_sram_macros/lef/%.lef flow/settings.mk
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(SRAM_GATE_AREA) ;" }' $< > $@

# LAYOUT
LAYOUT_ENV = STAGE_DIR=$(@D) SYNTH_NETLIST=$(SYNTH_NETLIST) LAYOUT_SDC=$(SDC_FUNC)
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
FLOORPLAN_VARS := $(KIT_VARS) CORE_UTILIZATION AREA_GROWTH CORE_ASPECT CORE_MARGIN CORE_ROWS CORE_SITES MACRO_SPACING MACRO_HALO_X \
	MACRO_HALO_Y MACRO_ROW_PITCH MACRO_ROW_OFFSET SLIVER_LIMIT MOUTH_DEPTH TAP_CELL TAP_DISTANCE TIE_CELL \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP4_OFFSET STRAP5_WIDTH \
	STRAP5_PITCH STRAP5_OFFSET WEST_PORTS EAST_PORTS PIN_LAYER_H PIN_LAYER_V
PLACE_VARS := THREADS PLACE_DENSITY PLACE_SETUP_MARGIN SCAN_CHAINS SCAN_CHAIN_SHAPE SPARE_SHARE SPARE_REACH SPARE_PITCH SPARE_GATES
export CORE_UTILIZATION AREA_GROWTH CORE_ASPECT CORE_MARGIN CORE_ROWS CORE_SITES MACRO_SPACING MACRO_HALO_X MACRO_HALO_Y \
	MACRO_ROW_PITCH MACRO_ROW_OFFSET SLIVER_LIMIT MOUTH_DEPTH TAP_CELL TAP_DISTANCE TIE_CELL MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP4_OFFSET STRAP5_WIDTH STRAP5_PITCH STRAP5_OFFSET \
	WEST_PORTS EAST_PORTS PIN_LAYER_H PIN_LAYER_V $(PLACE_VARS)

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) $(LAYOUT_MACRO_LIBS) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(LAYOUT_MACRO_LIBS) $(SDC_FILES) flow/setup.tcl flow/geometry.tcl \
		flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl,$(FLOORPLAN_VARS))

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	$(LAYOUT_ENV) $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

place-global: $(PLACE_DIR)/$(DESIGN_TOP)_global.odb

$(PLACE_DIR)/global.sha: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(SDC_FILES) flow/setup.tcl flow/geometry.tcl flow/place_global.tcl \
		flow/spares.tcl flow/scan_stitch.tcl flow/checks.tcl,$(PLACE_VARS))

$(PLACE_DIR)/$(DESIGN_TOP)_global.odb: $(PLACE_DIR)/global.sha
	$(LAYOUT_ENV) FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb \
	$(call run_layout,flow/place_global.tcl,$(PLACE_DIR)/place_global.log)

place: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb $(PLACE_DIR)/timing_func.rpt $(PLACE_DIR)/timing_capture.rpt \
	$(PLACE_DIR)/timing_shift.rpt

$(PLACE_DIR)/detail.sha: $(PLACE_DIR)/$(DESIGN_TOP)_global.odb FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN_TOP)_global.odb $(SDC_FILES) flow/setup.tcl flow/place_detail.tcl,$(PLACE_VARS))

$(PLACE_DIR)/$(DESIGN_TOP)_placed.odb: $(PLACE_DIR)/detail.sha
	$(LAYOUT_ENV) GLOBAL_DB=$(PLACE_DIR)/$(DESIGN_TOP)_global.odb \
	$(call run_layout,flow/place_detail.tcl,$(PLACE_DIR)/place_detail.log)

$(PLACE_DIR)/timing_%.rpt: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb flow/report_timing.tcl $(SDC_FILES)
	STAGE_DIR=$(@D) LAYOUT_SDC=$(SDC_PREFIX)_$*.sdc TIMING_MODE=$* PLACED_DB=$< \
	$(call run_layout,flow/report_timing.tcl,$(PLACE_DIR)/timing_$*.log)

# CLOCK TREE
CTS_DIR := $(BUILD)/cts
CTS_VARS := PADDED_CELLS SPARE_REACH SLEW_MARGIN CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_LEAF_BUFFER CTS_LEAF_SINKS CTS_LEAF_SPAN CTS_SETUP_MARGIN HOLD_MARGIN SRAM_CLOCK_REACH CORE_RESET_PORT PORT_BUFFER RC_RULES_SLOW \
	CLOCK_ROOT_REACH
export FAST_LIB $(CTS_VARS)

cts: $(CTS_DIR)/$(DESIGN_TOP)_cts.odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb FORCE
	$(call stamp,$(PLACE_DIR)/$(DESIGN_TOP)_placed.odb $(LAYOUT_MACRO_LIBS) $(SDC_FILES) $(LAYOUT_HOOKS) flow/setup_corners.tcl flow/geometry.tcl \
		flow/cts.tcl,$(KIT_VARS) FAST_LIB $(CTS_VARS))

$(CTS_DIR)/$(DESIGN_TOP)_cts.odb: $(CTS_DIR)/inputs.sha
	$(LAYOUT_ENV) PLACED_DB=$(PLACE_DIR)/$(DESIGN_TOP)_placed.odb \
	$(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)

check-clocks: $(CTS_DIR)/$(DESIGN_TOP)_cts.odb
	STAGE_DIR=$(CTS_DIR) CLOCK_DB=$< LAYOUT_SDC=$(SDC_FUNC) \
	$(call run_layout,flow/clock_report.tcl,$(CTS_DIR)/clock_report.log) || { grep "^clock_report" $(CTS_DIR)/clock_report.log; exit 1; }
	@grep "^clock_report" $(CTS_DIR)/clock_report.log

# POWER ESTIMATE
# Power of the clock tree database on the workload activity of an earlier sign-off run of the same
# revision (POWER_ACTIVITY: that run's activity/activity.tcl), to judge a change before routing.
POWER_ESTIMATE_DB ?= $(CTS_DIR)/$(DESIGN_TOP)_cts.odb
power-estimate:
	@test -f "$(POWER_ACTIVITY)" || { echo "power-estimate: POWER_ACTIVITY names no activity file"; exit 1; }
	STAGE_DIR=$(dir $(POWER_ESTIMATE_DB)) POWER_DB=$(POWER_ESTIMATE_DB) POWER_CLOCKS=propagated POWER_ACTIVITY=$(POWER_ACTIVITY) \
	LAYOUT_SDC=$(SDC_FUNC) TYPICAL_LIB=$(TYPICAL_LIB) RC_RULES_TYPICAL=$(RC_RULES_TYPICAL) \
	$(call run_layout,flow/report_power.tcl,$(dir $(POWER_ESTIMATE_DB))power.log)
	@grep -E "^(power:|Sequential|Combinational|Clock|Macro|Pad|Total)" $(dir $(POWER_ESTIMATE_DB))power.log

# ROUTING
ROUTE_DIR := $(BUILD)/route
ROUTE_VARS := THREADS SLEW_MARGIN ROUTE_ADJUST_MET1 ROUTE_ADJUST_MET2 ROUTE_ADJUST_MET3 ROUTE_ADJUST_MET4 ROUTE_SETUP_MARGIN HOLD_MARGIN \
	SRAM_GATE_AREA DIODE_CELL ANTENNA_MARGIN
export MACROS $(ROUTE_VARS) ROUTED_SETUP_MARGIN ANTENNA_ROUNDS ANTENNA_TECH_LEF ANTENNA_CELL_LEF \
	ANTENNA_MACRO_LEFS

global-route: $(ROUTE_DIR)/$(DESIGN_TOP)_global_route.odb

$(ROUTE_DIR)/global.sha: $(CTS_DIR)/$(DESIGN_TOP)_cts.odb FORCE
	$(call stamp,$(CTS_DIR)/$(DESIGN_TOP)_cts.odb $(SDC_FILES) $(LAYOUT_HOOKS) flow/setup_corners.tcl flow/antenna_views.tcl \
		flow/route_global.tcl,$(ROUTE_VARS))

$(ROUTE_DIR)/$(DESIGN_TOP)_global_route.odb: $(ROUTE_DIR)/global.sha
	$(LAYOUT_ENV) CTS_DB=$(CTS_DIR)/$(DESIGN_TOP)_cts.odb \
	$(call run_layout,flow/route_global.tcl,$(ROUTE_DIR)/route_global.log)

route: $(ROUTE_DIR)/$(DESIGN_TOP)_routed.odb

$(ROUTE_DIR)/detail.sha: $(ROUTE_DIR)/$(DESIGN_TOP)_global_route.odb $(LAYOUT_MACRO_LEFS) FORCE
	$(call stamp,$(ROUTE_DIR)/$(DESIGN_TOP)_global_route.odb $(SDC_FILES) $(LAYOUT_MACRO_LEFS) $(LAYOUT_HOOKS) flow/setup_corners.tcl \
		flow/antenna_views.tcl flow/antenna_check.tcl flow/route_detail.tcl,THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
		ROUTED_SETUP_MARGIN HOLD_MARGIN RC_RULES_SLOW ANTENNA_ROUNDS ANTENNA_TECH_LEF ANTENNA_CELL_LEF)

$(ROUTE_DIR)/$(DESIGN_TOP)_routed.odb: $(ROUTE_DIR)/detail.sha
	$(LAYOUT_ENV) GLOBAL_ROUTE_DB=$(ROUTE_DIR)/$(DESIGN_TOP)_global_route.odb \
	$(call run_layout,flow/route_detail.tcl,$(ROUTE_DIR)/route_detail.log)

# ROUTED ECO
# With ECO_SLEW_MARGIN set, a last repair on the routed database stands between routing and finish.
routed-eco: $(ROUTE_DIR)/$(DESIGN_TOP)_eco.odb

$(ROUTE_DIR)/eco.sha: $(ROUTE_DIR)/$(DESIGN_TOP)_routed.odb $(LAYOUT_MACRO_LEFS) FORCE
	$(call stamp,$(ROUTE_DIR)/$(DESIGN_TOP)_routed.odb $(SDC_FILES) $(LAYOUT_MACRO_LEFS) $(LAYOUT_HOOKS) flow/setup_corners.tcl \
		flow/antenna_views.tcl flow/antenna_check.tcl flow/geometry.tcl flow/eco_routed.tcl,THREADS MIN_ROUTING_LAYER \
		MAX_ROUTING_LAYER ECO_SLEW_MARGIN ROUTED_SETUP_MARGIN HOLD_MARGIN RC_RULES_SLOW RC_RULES_FAST ANTENNA_ROUNDS \
		ANTENNA_TECH_LEF ANTENNA_CELL_LEF TIE_CELL ECO_BUFFER)

$(ROUTE_DIR)/$(DESIGN_TOP)_eco.odb: $(ROUTE_DIR)/eco.sha
	$(LAYOUT_ENV) ROUTED_DB=$(ROUTE_DIR)/$(DESIGN_TOP)_routed.odb ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_BUFFER=$(ECO_BUFFER) \
	$(call run_layout,flow/eco_routed.tcl,$(ROUTE_DIR)/eco.log)

FINISH_DB := $(ROUTE_DIR)/$(DESIGN_TOP)_$(if $(ECO_SLEW_MARGIN),eco,routed).odb

# FILL AND FINISH
FINAL_DIR := $(BUILD)/final
FINAL_VARS := THREADS FILL_CELLS RC_RULES_SLOW RC_RULES_FAST
export $(FINAL_VARS)

final: $(FINAL_DIR)/$(DESIGN_TOP).odb $(LAYOUT_MACRO_LEFS)

$(FINAL_DIR)/inputs.sha: $(FINISH_DB) $(LAYOUT_MACRO_LEFS) FORCE
	$(call stamp,$(FINISH_DB) $(SDC_FILES) $(LAYOUT_MACRO_LEFS) $(LAYOUT_HOOKS) flow/setup_corners.tcl \
		flow/antenna_views.tcl flow/antenna_check.tcl flow/finish.tcl,$(FINAL_VARS) ANTENNA_TECH_LEF ANTENNA_CELL_LEF)

$(FINAL_DIR)/$(DESIGN_TOP).odb: $(FINAL_DIR)/inputs.sha
	$(LAYOUT_ENV) ROUTED_DB=$(FINISH_DB) \
	$(call run_layout,flow/finish.tcl,$(FINAL_DIR)/finish.log)

final-timing: $(FINAL_DIR)/timing_func.rpt $(FINAL_DIR)/timing_capture.rpt $(FINAL_DIR)/timing_shift.rpt

$(FINAL_DIR)/timing_%.rpt: $(FINAL_DIR)/$(DESIGN_TOP).odb flow/setup_corners.tcl flow/report_final.tcl $(SDC_FILES)
	STAGE_DIR=$(@D) FINAL_DB=$< SPEF_DIR=$(FINAL_DIR) LAYOUT_SDC=$(SDC_PREFIX)_$*.sdc TIMING_MODE=$* \
	$(call run_layout,flow/report_final.tcl,$(FINAL_DIR)/timing_$*.log)

# GDS
gds: $(FINAL_DIR)/$(DESIGN_TOP).gds

$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).odb $(LAYOUT_HOOKS) flow/gds.tcl flow/gds_pins.py
	FINAL_DB=$< GDS_TECH=$(GDS_TECH) GDS_CELLS="$(GDS_CELLS)" GDS_RAW=$(FINAL_DIR)/$(DESIGN_TOP)_raw.gds \
	$(call run_layout,flow/gds.tcl,$(FINAL_DIR)/gds.log)
	klayout -b -r flow/gds_pins.py -rd input=$(FINAL_DIR)/$(DESIGN_TOP)_raw.gds -rd output=$@ > $(FINAL_DIR)/gds_pins.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/gds_pins.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds_pins.log

# The routed picture leaves out the supply nets and fill, which would cover the cells and wires.
picture-route: runs/$(DESIGN_TOP)$(REVISION_TAG)_route.png

runs/$(DESIGN_TOP)$(REVISION_TAG)_route.png: $(FINAL_DIR)/$(DESIGN_TOP).odb flow/picture.tcl
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/d' -e '/FILLER_/d' $(FINAL_DIR)/$(DESIGN_TOP).def > $(FINAL_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/picture.def PICTURE=$@ \
		openroad -exit -no_init flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1

# HAND-OFF VIEWS
# Timing views are written from constraints without the driving cells, which would name the slow
# library in every corner's view.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func capture shift
lib_slow := $(SLOW_LIB)
lib_typical := $(TYPICAL_LIB)
lib_fast := $(FAST_LIB)
rules_slow := $(RC_RULES_SLOW)
rules_typical := $(RC_RULES_TYPICAL)
rules_fast := $(RC_RULES_FAST)
VIEW_ENV = FINAL_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb VIEW_DIR=$(VIEW_DIR)

views: $(VIEW_DIR)/$(DESIGN_TOP).gds $(foreach c,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(c).lib) \
	$(foreach m,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(m).sdc)

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/$(DESIGN_TOP).odb flow/views_corner.tcl $(VIEW_DIR)/sdc/$(DESIGN_TOP).sdc \
		$(VIEW_DIR)/sdc/$(notdir $(SDC_FUNC))
	$(VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$(lib_$*) VIEW_RULES=$(rules_$*) VIEW_SDC=$(VIEW_DIR)/sdc/$(notdir $(SDC_FUNC)) \
	$(call run_layout,flow/views_corner.tcl,$(VIEW_DIR)/views_$*.log)

$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEW_DIR)/$(DESIGN_TOP)_slow.lib flow/views_mode.tcl $(SDC_FILES)
	$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$(SDC_PREFIX)_$*.sdc \
	$(call run_layout,flow/views_mode.tcl,$(VIEW_DIR)/views_$*.log)

# ROUTED CHECKS
# The floorplan check on the routed block, with nothing left to grow, and the clock report on
# extracted wires.
check-routed: $(FINAL_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(FINAL_DIR) PLACED_DB=$< LAYOUT_SDC=$(SDC_FUNC) CHECK_GROWTH=1.0 \
	$(call run_layout,scripts/check_floorplan.tcl,$(FINAL_DIR)/check_routed.log) || \
		{ grep "^check_floorplan" $(FINAL_DIR)/check_routed.log; exit 1; }
	@grep "^check_floorplan" $(FINAL_DIR)/check_routed.log

check-clocks-routed: $(FINAL_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(FINAL_DIR) CLOCK_DB=$< LAYOUT_SDC=$(SDC_FUNC) CLOCK_SPEF_SLOW=$(FINAL_DIR)/$(DESIGN_TOP)_slow.spef \
	CLOCK_SPEF_FAST=$(FINAL_DIR)/$(DESIGN_TOP)_fast.spef \
	$(call run_layout,flow/clock_report.tcl,$(FINAL_DIR)/clock_report.log) || { grep "^clock_report" $(FINAL_DIR)/clock_report.log; exit 1; }
	@grep "^clock_report" $(FINAL_DIR)/clock_report.log

# The case moves an SRAM clock onto the tree's root net and must fail on the macro clocked early. Its
# wires are estimated, since the extracted ones do not reach the moved pin.
check-clocks-case: $(FINAL_DIR)/$(DESIGN_TOP).odb
	@mkdir -p $(CHECKS_DIR)/clocks_case
	CASE_DB_IN=$< CASE_DB_OUT=$(CHECKS_DIR)/clocks_case/case.odb \
	$(call run_layout,tests/cases/clock_early_sram.tcl,$(CHECKS_DIR)/clocks_case/case.log)
	@STAGE_DIR=$(CHECKS_DIR)/clocks_case CLOCK_DB=$(CHECKS_DIR)/clocks_case/case.odb LAYOUT_SDC=$(SDC_FUNC) \
	$(LAYOUT_TOOL) -exit flow/clock_report.tcl > $(CHECKS_DIR)/clocks_case/clock_report.log 2>&1 \
		&& { echo "check-clocks-case: FAIL, the clock report passed the moved SRAM clock"; exit 1; }; \
	grep "^clock_report: FAIL" $(CHECKS_DIR)/clocks_case/clock_report.log; \
	grep -q "^clock_report: FAIL clk .*u_sram/clk0 clocked .* before the mean" $(CHECKS_DIR)/clocks_case/clock_report.log \
		|| { echo "check-clocks-case: FAIL, the report did not find the early SRAM clock"; exit 1; }; \
	echo "check-clocks-case: PASS"

# The path from the clock port to every clock gate, and the tree behind each gate.
clock-paths: $(FINAL_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(FINAL_DIR) CLOCK_DB=$< LAYOUT_SDC=$(SDC_FUNC) $(call run_layout,flow/clock_tree_paths.tcl,$(FINAL_DIR)/clock_paths.log)
	@cat $(FINAL_DIR)/clock_paths.rpt

# Worst setup and hold slack of the paths that start or end at an SRAM pin, against all other paths,
# in every mode and corner. Each corner is timed in a session of its own. SRAM_PATHS_DB,
# SRAM_PATHS_SPEF_DIR and SRAM_PATHS_LIB_DIR take the database, parasitics and SRAM views of another
# build, and SRAM_PATHS_DIR the folder for the reports.
SRAM_PATHS_DB ?= $(FINAL_DIR)/$(DESIGN_TOP).odb
SRAM_PATHS_SPEF_DIR ?= $(FINAL_DIR)
SRAM_PATHS_LIB_DIR ?= $(LIB_DIR)
SRAM_PATHS_DIR ?= $(FINAL_DIR)
SRAM_PATHS_LIBS = $(foreach m,$(MACROS),$(SRAM_PATHS_LIB_DIR)/$(m).lib)
SRAM_PATHS_RUNS := $(foreach m,func capture shift,$(foreach c,slow fast,$(m)_$(c)))
sram_mode = $(word 1,$(subst _, ,$(1)))
sram_corner = $(word 2,$(subst _, ,$(1)))

sram-paths: $(SRAM_PATHS_DIR)/sram_paths.rpt
	@cat $<

$(SRAM_PATHS_DIR)/sram_paths.rpt: $(foreach r,$(SRAM_PATHS_RUNS),$(SRAM_PATHS_DIR)/sram_paths_$(r).rpt)
	awk 'FNR > 1 || NR == 1' $^ > $@

$(SRAM_PATHS_DIR)/sram_paths_%.rpt: $(SRAM_PATHS_DB) $(SRAM_PATHS_LIBS) flow/report_sram_paths.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) FINAL_DB=$(SRAM_PATHS_DB) SPEF_DIR=$(SRAM_PATHS_SPEF_DIR) LAYOUT_MACRO_LIBS="$(SRAM_PATHS_LIBS)" \
	TIMING_MODE=$(call sram_mode,$*) TIMING_CORNER=$(call sram_corner,$*) LAYOUT_SDC=$(SDC_PREFIX)_$(call sram_mode,$*).sdc \
	$(call run_layout,flow/report_sram_paths.tcl,$(@D)/sram_paths_$*.log) || { grep "^sram_paths" $(@D)/sram_paths_$*.log; exit 1; }

# SIGN-OFF
# Rebuilds the block from synthesis to GDS and the views where their inputs changed, then runs the
# project's own checks of the routed block and the sign-off command. Every check runs even when an
# earlier one fails, and the target fails if any did.
# Both revisions are built first: A0 from synthesis to GDS and views, then A1 by the ECO script on
# A0's final database, with its synthesized patched RTL, GDS and views. The own checks then run on
# each routed revision, with their failing cases, and the sign-off command on each level.
SIGNOFF_A0_CHECKS := check-routed check-clocks-routed check-clocks-case check-scan check-scan-case check-xprop check-xprop-case \
	check-lanes check-lanes-case check-xor-case bench-extra bench-extra-case
SIGNOFF_A1_CHECKS := a1-equivalence a1-check-routed a1-check-clocks a1-check-scan a1-check-xprop check-xor \
	a1-bench-extra a1-bench-extra-case
# B0 is a base stepping: its own checks are A0's, on its own build.
SIGNOFF_B0_CHECKS := $(foreach check,check-routed check-clocks-routed check-clocks-case check-scan check-scan-case check-xprop \
	check-xprop-case check-lanes check-lanes-case sram-paths bench-extra bench-extra-case,b0-$(check))

signoff: gds views a1-synth a1-cones a1-gds a1-views b0-gds b0-views
	status=0; \
	for check in $(SIGNOFF_A0_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DEF=$(FINAL_DIR)/$(DESIGN_TOP).def || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	for check in $(SIGNOFF_A1_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	for check in $(SIGNOFF_B0_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DEF=$(B0_DIR)/final/$(DESIGN_TOP).def || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	signoff run signoff/$(DESIGN_TOP).toml || status=1; \
	signoff run signoff/$(DESIGN_TOP)_a1.toml || status=1; \
	signoff run signoff/$(DESIGN_TOP)_b0.toml || status=1; \
	exit $$status

ci-flow: place-global

# EQUIVALENCE
# The last netlist of the CI flow, placed and stitched, against the RTL.
comma := ,
EQUIV_DIR = $(realpath $(BUILD))/equiv

ci-equivalence: $(PLACE_DIR)/$(DESIGN_TOP)_global.odb
	$(call run_equivalence,$(realpath $<),$(realpath $(SYNTH_DIR)),$(EQUIV_DIR))

# FLOORPLAN CHECK
# Before the clock tree the check allows for the tree and hold buffers still to come. The case in
# tests/cases breaks the floorplan on purpose, and the check must find every fault that it plants.
CHECK_ENV = STAGE_DIR=$(PLACE_DIR) PLACED_DB=$< LAYOUT_SDC=$(SDC_FUNC) CHECK_GROWTH=$(TREE_GROWTH)

check-floorplan: $(PLACE_DIR)/$(DESIGN_TOP)_global.odb
	$(CHECK_ENV) $(call run_layout,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log) || \
		{ grep "^check_floorplan" $(PLACE_DIR)/check_floorplan.log; exit 1; }
	@grep "^check_floorplan" $(PLACE_DIR)/check_floorplan.log

check-placed: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb
	$(CHECK_ENV) $(call run_layout,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_placed.log) || \
		{ grep "^check_floorplan" $(PLACE_DIR)/check_placed.log; exit 1; }
	@grep "^check_floorplan" $(PLACE_DIR)/check_placed.log

check-floorplan-case: $(PLACE_DIR)/$(DESIGN_TOP)_global.odb
	-$(CHECK_ENV) CHECK_CASE=tests/cases/floorplan_faults.tcl \
		$(call run_layout,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan_case.log)
	@grep "^check_floorplan" $(PLACE_DIR)/check_floorplan_case.log
	@for fault in "not met1 to met4" "oriented R0, not MX" "is on the north or south edge" "does not reach scan_out" "soft blockages"; do \
		grep -q "FAIL.*$$fault" $(PLACE_DIR)/check_floorplan_case.log || { echo "check-floorplan-case: missed '$$fault'"; exit 1; }; \
	done
	@! grep -q "^check_floorplan: pass" $(PLACE_DIR)/check_floorplan_case.log
	@echo "check-floorplan-case: every planted fault was found"

# PICTURE
picture: runs/$(DESIGN_TOP)$(REVISION_TAG)_place.png

# The supply nets are left out of the picture, where they would cover the cells.
runs/$(DESIGN_TOP)$(REVISION_TAG)_place.png: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb flow/picture.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(PLACE_DIR)/$(DESIGN_TOP)_placed.def > $(PLACE_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/picture.def PICTURE=$@ \
		openroad -exit -no_init flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

FORCE:

# ---------------------------------------------------------------------------------------------------
# SCAN AND RESET CHECKS
# Both run on the placed netlist by default. CHECK_DEF names the layout that the netlist is written
# from, or CHECK_NETLIST a netlist that the flow has written already.
.PHONY: check-scan check-scan-case check-xprop check-xprop-case
CHECKS_DIR := $(BUILD)/checks
CHECK_DEF ?= $(PLACE_DIR)/$(DESIGN_TOP)_placed.def
CHECK_NETLIST ?= $(CHECKS_DIR)/$(DESIGN_TOP).v
export SIM_THREADS := 4

$(PLACE_DIR)/$(DESIGN_TOP)_placed.def: $(PLACE_DIR)/$(DESIGN_TOP)_placed.odb ;

$(CHECKS_DIR)/netlist.sha: $(CHECK_DEF) FORCE
	$(call stamp,$(CHECK_DEF) tests/scan/layout_netlist.tcl,CHECK_DEF)

$(CHECKS_DIR)/$(DESIGN_TOP).v: $(CHECKS_DIR)/netlist.sha
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(call run_layout,tests/scan/layout_netlist.tcl,$(CHECKS_DIR)/netlist.log)

check-scan: $(CHECK_NETLIST)
	@scripts/scan_shift.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan && echo "check-scan: PASS" || \
		{ echo "check-scan: FAIL"; exit 1; }

# Five faults are planted in a copy of the netlist. The case passes only when the check fails and
# names each of them.
check-scan-case: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_case
	@tests/cases/scan_faults.py plant $(CHECK_NETLIST) $(CHECKS_DIR)/scan_case/faulty.v
	@! scripts/scan_shift.py $(CHECKS_DIR)/scan_case/faulty.v $(CHECKS_DIR)/scan_case > $(CHECKS_DIR)/scan_case/check.log
	@cat $(CHECKS_DIR)/scan_case/check.log
	@tests/cases/scan_faults.py judge $(CHECKS_DIR)/scan_case/check.log && echo "check-scan-case: PASS" || \
		{ echo "check-scan-case: FAIL"; exit 1; }

check-xprop: $(CHECK_NETLIST)
	@scripts/four_state.py $(CHECKS_DIR)/xprop_rtl $(RTL_FILES) && \
		scripts/four_state.py $(CHECKS_DIR)/xprop_netlist $(CHECK_NETLIST) && echo "check-xprop: PASS" || \
		{ echo "check-xprop: FAIL"; exit 1; }

# The case never asserts the core reset. It passes only when a core output is found unknown and the
# ring, whose reset is applied, stays known. The core chains' scan outputs count as core outputs, since
# a chain may end on any core flop.
XPROP_CASE = --top xprop_no_core_reset --bench tests/cases/xprop_no_core_reset.sv

check-xprop-case: $(CHECK_NETLIST)
	@for run in "rtl $(RTL_FILES)" "netlist $(CHECK_NETLIST)"; do \
		set -- $$run; name=$$1; shift; log=$(CHECKS_DIR)/xprop_$${name}_case.log; \
		! scripts/four_state.py $(CHECKS_DIR)/xprop_$${name}_case $(XPROP_CASE) "$$@" > $$log; \
		sed "s/^/$$name: /" $$log; \
		grep -qE "^four_state: FAIL (s_axis_tready|corr_valid|corr_data|scan_out\[7:0\]) unknown" $$log || \
			{ echo "check-xprop-case: FAIL, $$name: no core output was found unknown"; exit 1; }; \
		if grep -qE "^four_state: FAIL (ring_out|scan_out\[8\]|the ring|s_axis_tready never)" $$log; then \
			echo "check-xprop-case: FAIL, $$name: the check failed for another reason too"; exit 1; \
		fi; \
	done; \
	echo "check-xprop-case: PASS"

# ---------------------------------------------------------------------------------------------------
# LANE COUNTS
# The workload run against the model with 6 and 7 lanes. The case removes the mask of bins 32 and up
# from a copy of the lane, and must fail.
.PHONY: check-lanes check-lanes-case
LANES_ENV = LANES_WORK=$(BUILD)/lanes $(if $(filter b0,$(REVISION)),LANES_SOURCES=$(BUILD) LANES_DESIGN=b0/pte_b0.json LANES_PERIOD=10.0)

check-lanes:
	$(LANES_ENV) scripts/lanes.sh 6
	$(LANES_ENV) scripts/lanes.sh 7

check-lanes-case:
	@! $(LANES_ENV) scripts/lanes.sh 7 tests/cases/lanes_unmasked.sed > $(BUILD)/lanes_case.log 2>&1 || \
		{ cat $(BUILD)/lanes_case.log; echo "check-lanes-case: FAIL, the unmasked lanes passed"; exit 1; }
	@cat $(BUILD)/lanes_case.log
	@grep -q "correction word" $(BUILD)/lanes_case.log && echo "check-lanes-case: PASS" || \
		{ echo "check-lanes-case: FAIL, the run did not fail on a correction word"; exit 1; }

# ---------------------------------------------------------------------------------------------------
# EXTRA BENCH RUNS
# The level's extra runs, which the sign-off bench check does not run, and the planted faults of
# tests/cases/bench_faults.txt, each of which must fail its run. B0 runs them as b0-bench-extra and
# b0-bench-extra-case, A1 as a1-bench-extra and a1-bench-extra-case.
.PHONY: bench-extra bench-extra-case a1-bench-extra a1-bench-extra-case
BENCH_LEVEL = signoff/$(DESIGN_TOP)$(REVISION_TAG).toml
BENCH_FAULTS := tests/cases/bench_faults.txt

bench-extra:
	scripts/bench_runs.py $(BENCH_LEVEL) --work $(BUILD)/bench_extra/runs

bench-extra-case:
	scripts/bench_runs.py $(BENCH_LEVEL) --work $(BUILD)/bench_extra/cases --cases $(BENCH_FAULTS)

a1-bench-extra: a1-sources
	scripts/bench_runs.py signoff/$(DESIGN_TOP)_a1.toml --work $(A1_DIR)/bench_extra/runs

a1-bench-extra-case: a1-sources
	scripts/bench_runs.py signoff/$(DESIGN_TOP)_a1.toml --work $(A1_DIR)/bench_extra/cases --cases $(BENCH_FAULTS)

# ---------------------------------------------------------------------------------------------------
# REVISION A1 SOURCES
# Revision A1 is built from copies of rtl/, tb/ and model/ with the ECO patches of the changes in
# ECO_CHANGES, change A before change B, and then the bench patch of each change where one exists.
# rtl/ itself stays revision A0. Both changes go to build/a1, and one alone to build/a1_a or build/a1_b.
# The copy also gets a design description for its own folder, with the bench runs of its changes.
.PHONY: a1-sources
ECO_CHANGES ?= a b
ECO_ORDER := $(filter a,$(ECO_CHANGES)) $(filter b,$(ECO_CHANGES))
A1_DIR := $(BUILD)/a1$(if $(subst a b,,$(strip $(ECO_ORDER))),_$(strip $(ECO_ORDER)))

a1-sources:
	@test -n "$(strip $(ECO_ORDER))" -a -z "$(filter-out a b,$(ECO_CHANGES))" || \
		{ echo "a1-sources: ECO_CHANGES must name a, b or both, not '$(ECO_CHANGES)'"; exit 1; }
	rm -rf $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_DIR)/model
	mkdir -p $(A1_DIR)
	cp -r rtl tb model $(A1_DIR)/
	for change in $(ECO_ORDER); do \
		patch -d $(A1_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < eco/change_$$change.patch || exit 1; \
	done
	for change in $(ECO_ORDER); do \
		if [ -f eco/bench_$$change.patch ]; then \
			patch -d $(A1_DIR) -p1 --fuzz=0 --no-backup-if-mismatch < eco/bench_$$change.patch || exit 1; \
		fi; \
	done
	scripts/a1_design.py eco/pte_a1.json $(A1_DIR) $(A1_DIR)/design.json $(ECO_ORDER)

# ---------------------------------------------------------------------------------------------------
# REVISION A1 LAYOUT
# A1 is a script on A0's final routed database. Its netlist is proved against the synthesized patched
# RTL, so that RTL is synthesized as A0's is, into a folder of its own.
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_FINAL_DIR := $(A1_DIR)/final
A1_VIEW_DIR := $(A1_DIR)/views
A1_CHECKS_DIR := $(A1_DIR)/checks
A1_RTL_FILES = $(sort $(wildcard $(A1_DIR)/rtl/*.sv))
.PHONY: a1-synth a1-cones a1-equivalence a1-equivalence-run eco a1-gds a1-views check-xor check-xor-case a1-checks

a1-synth: $(A1_SYNTH_DIR)/$(DESIGN_TOP).v

$(A1_SYNTH_DIR)/inputs.sha: a1-sources FORCE
	$(call stamp,$(A1_RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_VARS) ECO_CHANGES)

$(A1_SYNTH_DIR)/$(DESIGN_TOP).v: $(A1_SYNTH_DIR)/inputs.sha
	rm -rf $(A1_SYNTH_DIR)/stages
	SYNTH_DIR=$(A1_SYNTH_DIR) RTL_FILES="$(A1_RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(call run_synth,$(A1_SYNTH_DIR)/synth.log)

# Sign-off's equivalence check compares the respin with A0's synthesized netlist in which the fan-in
# cones of the registers that each change adds or alters come from the synthesized patched RTL. A
# synthesis of the whole patched RTL builds the lane multipliers anew, and the check leaves their
# registers undecided against A0's. The respin is also proved against that whole synthesis below.
A1_REGISTERS_a := u_interp.held_erased[0] u_interp.held_erased[1] u_energy.write_erased u_energy.captured_valid
A1_REGISTERS_b := u_energy.overflow u_cdc.u_sync_overflow.stage1 u_cdc.u_sync_overflow.stage2 u_ring_node.out_data[2]
A1_CONES := $(A1_SYNTH_DIR)/$(DESIGN_TOP)_cones.v

a1-cones: $(A1_CONES)

$(A1_CONES): $(SYNTH_NETLIST) $(A1_SYNTH_DIR)/$(DESIGN_TOP).v scripts/merge_cones.py
	scripts/merge_cones.py $(SYNTH_NETLIST) $(A1_SYNTH_DIR)/$(DESIGN_TOP).v $@ \
		$(foreach c,$(ECO_ORDER),$(A1_REGISTERS_$(c)))

# The A1 netlist against the whole synthesized patched RTL, by the equivalence checker.
A1_EQUIV_DIR = $(realpath $(BUILD))/$(notdir $(A1_DIR))_equiv

# The patched RTL is given to a second make with no prerequisites, so that A0's stages never see it.
a1-equivalence: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb $(A1_SYNTH_DIR)/$(DESIGN_TOP).v
	$(MAKE) --no-print-directory a1-equivalence-run RTL_FILES="$(A1_RTL_FILES)"

a1-equivalence-run:
	$(call run_equivalence,$(realpath $(A1_FINAL_DIR)/$(DESIGN_TOP).odb),$(realpath $(A1_SYNTH_DIR)),$(A1_EQUIV_DIR))

# Change A and change B are separate steps of the script. ECO_CHANGES selects them.
eco: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb

$(A1_FINAL_DIR)/inputs.sha: $(FINAL_DIR)/$(DESIGN_TOP).odb $(LAYOUT_MACRO_LEFS) FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN_TOP).odb $(SDC_FILES) $(LAYOUT_MACRO_LEFS) $(LAYOUT_HOOKS) flow/setup_corners.tcl \
		flow/antenna_views.tcl flow/antenna_check.tcl flow/eco.tcl,THREADS ECO_CHANGES REPEATER_SPACING ROUTE_RELEASE ANTENNA_ROUNDS \
		RC_RULES_SLOW RC_RULES_FAST)

$(A1_FINAL_DIR)/$(DESIGN_TOP).odb: $(A1_FINAL_DIR)/inputs.sha
	STAGE_DIR=$(@D) A0_DB=$(FINAL_DIR)/$(DESIGN_TOP).odb LAYOUT_SDC=$(SDC_FUNC) ECO_CHANGES="$(ECO_CHANGES)" REPEATER_SPACING=$(REPEATER_SPACING) ROUTE_RELEASE=$(ROUTE_RELEASE) \
	$(call run_layout,flow/eco.tcl,$(A1_FINAL_DIR)/eco.log)
	@grep "^eco:" $(A1_FINAL_DIR)/eco.log

a1-gds: $(A1_FINAL_DIR)/$(DESIGN_TOP).gds

$(A1_FINAL_DIR)/$(DESIGN_TOP).gds: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb $(LAYOUT_HOOKS) flow/gds.tcl flow/gds_pins.py
	FINAL_DB=$< GDS_TECH=$(GDS_TECH) GDS_CELLS="$(GDS_CELLS)" GDS_RAW=$(A1_FINAL_DIR)/$(DESIGN_TOP)_raw.gds \
	$(call run_layout,flow/gds.tcl,$(A1_FINAL_DIR)/gds.log)
	klayout -b -r flow/gds_pins.py -rd input=$(A1_FINAL_DIR)/$(DESIGN_TOP)_raw.gds -rd output=$@ > $(A1_FINAL_DIR)/gds_pins.log 2>&1 \
		|| { tail -20 $(A1_FINAL_DIR)/gds_pins.log; exit 1; }
	@tail -1 $(A1_FINAL_DIR)/gds_pins.log

# LAYER XOR
# Every layer below mcon of A1's GDS must equal A0's. The case moves one spare in a copy of A0's GDS,
# and the check must then fail on the base layers.
check-xor: $(FINAL_DIR)/$(DESIGN_TOP).gds $(A1_FINAL_DIR)/$(DESIGN_TOP).gds
	klayout -b -r scripts/xor_base_layers.py -rd first_gds=$(FINAL_DIR)/$(DESIGN_TOP).gds \
		-rd second_gds=$(A1_FINAL_DIR)/$(DESIGN_TOP).gds -rd report_file=$(A1_FINAL_DIR)/xor.rpt -rd threads=$(THREADS) \
		&& echo "check-xor: PASS" || { echo "check-xor: FAIL"; exit 1; }

check-xor-case: $(FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(CHECKS_DIR)/xor_case
	klayout -b -r tests/cases/xor_moved_spare.py -rd def_file=$(FINAL_DIR)/$(DESIGN_TOP).def \
		-rd input_gds=$(FINAL_DIR)/$(DESIGN_TOP).gds -rd output_gds=$(CHECKS_DIR)/xor_case/moved.gds
	@! klayout -b -r scripts/xor_base_layers.py -rd first_gds=$(FINAL_DIR)/$(DESIGN_TOP).gds \
		-rd second_gds=$(CHECKS_DIR)/xor_case/moved.gds -rd report_file=$(CHECKS_DIR)/xor_case/xor.rpt \
		-rd threads=$(THREADS) > $(CHECKS_DIR)/xor_case/xor.log
	@cat $(CHECKS_DIR)/xor_case/xor.log
	@grep -q "^xor: FAIL layer 66/20 " $(CHECKS_DIR)/xor_case/xor.log && echo "check-xor-case: PASS" || \
		{ echo "check-xor-case: FAIL, the moved spare's poly was not found"; exit 1; }

# A1 VIEWS AND CHECKS
A1_VIEW_ENV = FINAL_DB=$(A1_FINAL_DIR)/$(DESIGN_TOP).odb VIEW_DIR=$(A1_VIEW_DIR)

a1-views: $(A1_VIEW_DIR)/$(DESIGN_TOP).gds $(foreach c,$(VIEW_CORNERS),$(A1_VIEW_DIR)/$(DESIGN_TOP)_$(c).lib) \
	$(foreach m,$(VIEW_MODES),$(A1_VIEW_DIR)/$(DESIGN_TOP)_$(m).sdc)

$(A1_VIEW_DIR)/$(DESIGN_TOP).gds: $(A1_FINAL_DIR)/$(DESIGN_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(A1_VIEW_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(A1_VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb flow/views_corner.tcl $(A1_VIEW_DIR)/sdc/$(DESIGN_TOP).sdc \
		$(A1_VIEW_DIR)/sdc/$(DESIGN_TOP)_func.sdc
	$(A1_VIEW_ENV) VIEW_CORNER=$* VIEW_LIB=$(lib_$*) VIEW_RULES=$(rules_$*) VIEW_SDC=$(A1_VIEW_DIR)/sdc/$(DESIGN_TOP)_func.sdc \
	$(call run_layout,flow/views_corner.tcl,$(A1_VIEW_DIR)/views_$*.log)

$(A1_VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(A1_VIEW_DIR)/$(DESIGN_TOP)_slow.lib flow/views_mode.tcl $(SDC_FILES)
	$(A1_VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$(SDC_PREFIX)_$*.sdc \
	$(call run_layout,flow/views_mode.tcl,$(A1_VIEW_DIR)/views_$*.log)

# The floorplan check and the clock report on the routed A1 block, and the scan shift and four-state
# simulations on its netlist, against the patched RTL.
a1-check-routed: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(A1_FINAL_DIR) PLACED_DB=$< LAYOUT_SDC=$(SDC_FUNC) CHECK_GROWTH=1.0 \
	$(call run_layout,scripts/check_floorplan.tcl,$(A1_FINAL_DIR)/check_routed.log) || \
		{ grep "^check_floorplan" $(A1_FINAL_DIR)/check_routed.log; exit 1; }
	@grep "^check_floorplan" $(A1_FINAL_DIR)/check_routed.log

a1-check-clocks: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(A1_FINAL_DIR) CLOCK_DB=$< LAYOUT_SDC=$(SDC_FUNC) CLOCK_SPEF_SLOW=$(A1_FINAL_DIR)/$(DESIGN_TOP)_slow.spef \
	CLOCK_SPEF_FAST=$(A1_FINAL_DIR)/$(DESIGN_TOP)_fast.spef \
	$(call run_layout,flow/clock_report.tcl,$(A1_FINAL_DIR)/clock_report.log) || { grep "^clock_report" $(A1_FINAL_DIR)/clock_report.log; exit 1; }
	@grep "^clock_report" $(A1_FINAL_DIR)/clock_report.log

a1-check-scan: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb
	$(MAKE) --no-print-directory check-scan CHECK_DEF=$(A1_FINAL_DIR)/$(DESIGN_TOP).def CHECKS_DIR=$(A1_CHECKS_DIR)

a1-check-xprop: $(A1_FINAL_DIR)/$(DESIGN_TOP).odb a1-sources
	$(MAKE) --no-print-directory check-xprop CHECK_DEF=$(A1_FINAL_DIR)/$(DESIGN_TOP).def CHECKS_DIR=$(A1_CHECKS_DIR) \
		RTL_FILES="$(A1_RTL_FILES)"

# ---------------------------------------------------------------------------------------------------
# REVISION B0
# Revision B0, the 100 MHz speed grade, is a new base stepping that carries A1's function. Its RTL is
# a copy of rtl/ with both changes of A1 and then B0's own patches in b0/, and its bench is A1's, all
# under build/b0. rtl/, tb/ and model/ stay revision A0.
# Every stage of the flow runs for B0 as b0-TARGET (b0-synth, b0-place, b0-gds and so on), in a make
# of its own with REVISION=b0 and build/b0 as its build folder.
.PHONY: b0-sources
B0_DIR := $(BUILD)/b0
B0_PATCHES := eco/change_a.patch eco/change_b.patch eco/bench_a.patch eco/bench_b.patch $(sort $(wildcard b0/*.patch))

# The patched copy is made in a staging folder, and only files whose content changed are replaced,
# so that a run reading build/b0 meanwhile never finds a file missing.
b0-sources:
	rm -rf $(B0_DIR)/staging
	mkdir -p $(B0_DIR)/staging
	cp -r rtl tb model $(B0_DIR)/staging/
	for patch in $(B0_PATCHES); do \
		patch -d $(B0_DIR)/staging -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(B0_DIR)/staging && for file in $$(find rtl tb model -type f); do \
		mkdir -p ../$$(dirname $$file); \
		if ! cmp -s $$file ../$$file; then cp $$file ../$$file.new && mv -f ../$$file.new ../$$file || exit 1; fi; \
	done
	cd $(B0_DIR) && for file in $$(find rtl tb model -type f); do \
		[ -e staging/$$file ] || rm -f $$file; \
	done

b0-%: b0-sources
	$(MAKE) --no-print-directory $* REVISION=b0 BUILD=$(B0_DIR) RTL_FILES='$$(sort $$(wildcard $(B0_DIR)/rtl/*.sv))'
