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

# equivalence of the final netlist with the RTL, on the job, libraries and hints of the synthesis run
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
EQUIV_FINAL_DIR ?= $(FLOW_BUILD)/equiv_final
EQUIV_FINAL_WALL_S ?= 3600

.PHONY: equiv-final

# The stitched chains drive scan_out, which the RTL ties low. The port is taken off a reference written again from
# the run's copy of the RTL and off a copy of the netlist, and scan_en is held low.
equiv-final: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/inputs
	libraries=$$(sed -n "s/^liberty_files: \[\(.*\)\]$$/\1/p" $(SYNTH_DIR)/equiv/job.yaml | tr -d "',") && \
	$(GATESYN) ref --top fanon_wme $$(printf -- '--lib %s ' $$libraries) --remove-port scan_out \
	  -o $(EQUIV_FINAL_DIR)/inputs/reference.v \
	  $(SYNTH_DIR)/rtl/wme_pkg.sv $(filter-out %/wme_pkg.sv,$(sort $(wildcard $(SYNTH_DIR)/rtl/*.sv))) \
	  > $(EQUIV_FINAL_DIR)/reference.log 2>&1 || { cat $(EQUIV_FINAL_DIR)/reference.log; exit 1; }
	sed -E -z -e 's/,\s*scan_out\s*\)/)/' -e 's/\(\s*scan_out\s*,/(/' -e 's/\n\s*scan_out,\n/\n/' \
	  -e 's/\n\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out;/\n wire \1scan_out;/' \
	  $(FINAL_NETLIST) > $(EQUIV_FINAL_DIR)/inputs/fanon_wme.v
	{ grep -v -e '^hints:' -e '^budget_wall_s:' $(SYNTH_DIR)/equiv/job.yaml; \
	  echo "hints: ['$$(realpath $(SYNTH_DIR)/equiv/inputs/hints)']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_FINAL_WALL_S)"; } > $(EQUIV_FINAL_DIR)/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)) && $(EQCHECK) --config job.yaml

# layout stages: OpenROAD scripts in flow/, run by the router with a pinned thread count so that runs repeat
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_THREADS ?= 8

# the router's own commands that a layout stage calls through flow_hook
FLOW_HOOKS ?= tools/hooks
FLOW_HOOK_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# $(1) stage, $(2) more environment for the stage, $(3) suffix of its log
define run_layout_stage
	mkdir -p $(FLOW_BUILD)
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(2) $(LAYPNR) -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)$(3).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(FLOW_BUILD)/$(1)$(3).log; exit 1; }
endef

# a script of the project's own in the router, on the layout build; $(1) script, $(2) log
define run_router_script
FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) $(LAYPNR) -exit -threads $(FLOW_THREADS) -log $(2) $(1) \
  > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# the layout picture comes from OpenROAD's viewer without a display
define run_picture
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(1)
endef

# the drop analysis in OpenROAD, whose viewer must be up for the layer maps
define run_drop_analysis
	FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit $(1) \
	  > $(FLOW_BUILD)/ir_grid.log 2>&1 || { tail -30 $(FLOW_BUILD)/ir_grid.log; exit 1; }
endef

# four-state simulation
POPPY ?= poppy
define run_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# a netlist from a random start, in two states as sign-off's gate simulation runs it, the testbench in four;
# $(1) file list, $(2) top, $(3) seed of both, $(4) the netlist's module, $(5) plusargs
define run_gate_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) --two-state=random:$(3) --two-state-module $(4) $(5)
endef
