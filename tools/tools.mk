SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# run_synth: log file
define run_synth
	$(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	tools/check_log.sh $(1)
endef

# run_layout: script, log file
define run_layout
	$(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	tools/check_log.sh $(2)
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. Scan enable is held low and the scan outputs are taken off
# both sides. Only exit 0 passes.
EQUIV_TOOL ?= eqcheck
EQUIV_LIBS = $(SLOW_LIB) $(MACRO_LIBS)

# run_equivalence: placed database, synthesis folder, work folder
define run_equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	EQUIV_DB=$(1) EQUIV_NETLIST=$(3)/in/netlist.v $(LAYOUT_TOOL) -exit tools/equivalence_netlist.tcl > $(3)/netlist.log 2>&1 \
		|| { tail -20 $(3)/netlist.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(3)/in/ref.v --findings $(3)/in/ref.findings $(RTL_FILES) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	cp -r $(2)/stages $(3)/in/stages
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" tools/equivalence.yaml > $(3)/job.yaml
	cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef
