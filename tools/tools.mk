SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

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
