GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

RTL_FILES ?= rtl/wme_pkg.sv $(filter-out rtl/wme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES ?= $(wildcard constraints/*.sdc constraints/*.tcl)

# synthesis, slow corner, func constraints
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fanon_wme.v

.PHONY: equiv-synth

SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FILES)

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^Note: \[PROOF-001\]' $(SYNTH_DIR)/synth.log
endef

# equivalence of the synthesized netlist with the RTL. The checker refuses inputs reached through a link or lying in
# its own folder, so it runs in the real folder with a copy of the netlist one level below.
equiv-synth: $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv/inputs/fanon_wme.v
	cd $$(realpath $(SYNTH_DIR)/equiv) && $(EQCHECK) --config job.yaml

# layout stages: OpenROAD scripts in flow/, run by the router with a pinned thread count so that runs repeat
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_THREADS ?= 8

# $(1) stage, $(2) more environment for the stage, $(3) suffix of its log
define run_layout_stage
	mkdir -p $(FLOW_BUILD)
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(2) $(LAYPNR) -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)$(3).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)$(3).log; exit 1; }
endef

# the layout picture comes from OpenROAD's viewer without a display
define run_picture
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(1)
endef

# four-state simulation
POPPY ?= poppy
define run_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
endef
