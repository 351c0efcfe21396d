GATESYN ?= gatesyn
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

RTL_FILES ?= rtl/wme_pkg.sv $(filter-out rtl/wme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES ?= $(wildcard constraints/*.sdc constraints/*.tcl)

# synthesis, slow corner, func constraints
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fanon_wme.v

.PHONY: synth eqcheck-synth

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^Note: \[FLOW-040\]|^Note: \[PROOF-001\]' $(SYNTH_DIR)/synth.log

# equivalence of the synthesized netlist with the RTL. The checker refuses inputs reached through a link or lying in
# its own folder, so it runs in the real folder with a copy of the netlist one level below.
eqcheck-synth: $(SYNTH_NETLIST)
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv/inputs/fanon_wme.v
	cd $$(realpath $(SYNTH_DIR)/equiv) && $(EQCHECK) --config job.yaml
