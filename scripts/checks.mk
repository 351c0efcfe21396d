# own checks of the final layout and the RTL that sign-off does not measure

FLOW_BUILD ?= build/flow
FINAL_NETLIST ?= $(FLOW_BUILD)/final.v
FINAL_DEF ?= $(FLOW_BUILD)/final.def
SCAN_SIM_DIR ?= $(FLOW_BUILD)/scan_sim
XPROP_DIR ?= build/xprop
CASES_BUILD ?= build/cases
XPROP_SEED ?= 1
SCAN_SEED ?= 1

.PHONY: check-scan check-slvt scan-sim check-xprop check-cases check-sources check-ports

# chain structure, clocks, lockup latches, scan port edge and the handshake registers off the chains
check-scan:
	python3 scripts/check_scan.py $(FLOW_BUILD) --netlist $(FINAL_NETLIST) --def $(FINAL_DEF)

check-slvt:
	python3 scripts/check_slvt.py $(FLOW_BUILD) --netlist $(FINAL_NETLIST)

# every device, fabric, mirror and register port meets a register, on the synthesized netlist by default
PORTS_NETLIST ?= $(SYNTH_NETLIST)

check-ports: $(PORTS_NETLIST)
	python3 scripts/check_ports.py $(PORTS_NETLIST)

# the static drop check's feed points, as the grid stage of this layout wrote them
check-sources:
	python3 scripts/check_sources.py --config signoff/fanon_wme.toml --sources $(FLOW_BUILD)/power_sources.toml

# shift through every chain of the final netlist by the test protocol and chain definitions of its STIL file, with
# cell models written from the kit's Liberty; $(3) another STIL file
define scan_sim_files
	mkdir -p $(2)
	python3 tb/scan/cell_models.py $(1) $(2)/cells.v
	python3 tb/scan/chain_package.py $(or $(3),$(SCAN_STIL)) $(2)/scan_chains_pkg.sv
	printf '%s\n' $(1) $(2)/cells.v tb/macros/*.sv $(2)/scan_chains_pkg.sv tb/scan/scan_shift_tb.sv > $(2)/files.f
endef

scan-sim:
	$(scan_defs_current)
	$(call scan_sim_files,$(FINAL_NETLIST),$(SCAN_SIM_DIR))
	$(call run_simulation,$(SCAN_SIM_DIR)/files.f,scan_shift_tb,$(SCAN_SEED),) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1 \
	  || { grep -v warning $(SCAN_SIM_DIR)/scan_sim.log | tail -25; exit 1; }
	grep -v warning $(SCAN_SIM_DIR)/scan_sim.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_SIM_DIR)/scan_sim.log

# four-state run of the RTL from an unknown start through the three resets
define xprop_files
	mkdir -p $(2)
	{ echo $(1)/wme_pkg.sv; ls $(1)/*.sv | grep -v '/wme_pkg.sv$$'; ls tb/macros/*.sv; \
	  echo tb/cells/kit_cells.sv; echo tb/xprop/xprop_tb.sv; } > $(2)/files.f
endef

check-xprop:
	$(call xprop_files,rtl,$(XPROP_DIR))
	$(call run_simulation,$(XPROP_DIR)/files.f,xprop_tb,$(XPROP_SEED),) > $(XPROP_DIR)/xprop.log 2>&1 \
	  || { grep -v warning $(XPROP_DIR)/xprop.log | tail -25; exit 1; }
	grep -v warning $(XPROP_DIR)/xprop.log
	grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log

# each check must fail on its bad case, with the line that names the fault
define expect_failure
	if $(1) > $(2) 2>&1; then echo "$(3): the check passed on a bad input"; exit 1; fi
	while IFS= read -r line; do grep -qF -- "$$line" $(2) || { echo "$(3): missing: $$line"; exit 1; }; done < $(4)
	echo "$(3): fails as expected"
endef

check-cases:
	mkdir -p $(CASES_BUILD)
	python3 tests/cases/scan_missing_lockup/make_case.py $(FLOW_BUILD) $(FINAL_NETLIST) $(FINAL_DEF) \
	  $(CASES_BUILD)/scan_missing_lockup
	$(call expect_failure,python3 scripts/check_scan.py $(CASES_BUILD)/scan_missing_lockup,\
	  $(CASES_BUILD)/scan_missing_lockup/check_scan.log,scan_missing_lockup,tests/cases/scan_missing_lockup/expected.txt)
	mkdir -p $(CASES_BUILD)/scan_link_cut
	$(scan_defs_current)
	python3 tests/cases/scan_link_cut/make_case.py $(FLOW_BUILD)/scan_chains.txt $(FINAL_NETLIST) \
	  $(CASES_BUILD)/scan_link_cut/final.v
	$(call scan_sim_files,$(CASES_BUILD)/scan_link_cut/final.v,$(CASES_BUILD)/scan_link_cut)
	$(call expect_failure,$(call run_simulation,$(CASES_BUILD)/scan_link_cut/files.f,scan_shift_tb,$(SCAN_SEED),),\
	  $(CASES_BUILD)/scan_link_cut/scan_sim.log,scan_link_cut,tests/cases/scan_link_cut/expected.txt)
	python3 tests/cases/scan_handshake_on_chain/make_case.py $(FLOW_BUILD) $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_STIL) \
	  $(CASES_BUILD)/scan_handshake_on_chain
	$(call expect_failure,python3 scripts/check_scan.py $(CASES_BUILD)/scan_handshake_on_chain,\
	  $(CASES_BUILD)/scan_handshake_on_chain/check_scan.log,scan_handshake_on_chain,\
	  tests/cases/scan_handshake_on_chain/expected.txt)
	$(call scan_sim_files,$(CASES_BUILD)/scan_handshake_on_chain/final.v,$(CASES_BUILD)/scan_handshake_on_chain,\
	  $(CASES_BUILD)/scan_handshake_on_chain/chains.stil)
	$(call expect_failure,$(call run_simulation,$(CASES_BUILD)/scan_handshake_on_chain/files.f,scan_shift_tb,\
	  $(SCAN_SEED),),$(CASES_BUILD)/scan_handshake_on_chain/scan_sim.log,scan_handshake_shift,\
	  tests/cases/scan_handshake_on_chain/expected_sim.txt)
	$(call expect_failure,python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --floorplan-def tests/cases/floorplan_bad/placed.def --settings flow/settings.tcl,\
	  $(CASES_BUILD)/floorplan_bad.log,floorplan_bad,tests/cases/floorplan_bad/expected.txt)
	$(call expect_failure,python3 scripts/check_slvt.py tests/cases/slvt_over,\
	  $(CASES_BUILD)/slvt_over.log,slvt_over,tests/cases/slvt_over/expected.txt)
	$(call expect_failure,python3 scripts/check_ports.py tests/cases/ports_unregistered/fanon_wme.v,\
	  $(CASES_BUILD)/ports_unregistered.log,ports_unregistered,tests/cases/ports_unregistered/expected.txt)
	# there mir_ready passes a NAND2 and a NOR2, not a split pick: the join must stop and leave the netlist alone
	cp tests/cases/ports_unregistered/fanon_wme.v $(CASES_BUILD)/join_other_form.v
	$(call expect_failure,python3 scripts/join_ready_picks.py $(CASES_BUILD)/join_other_form.v,\
	  $(CASES_BUILD)/join_other_form.log,join_other_form,tests/cases/join_other_form/expected.txt)
	cmp $(CASES_BUILD)/join_other_form.v tests/cases/ports_unregistered/fanon_wme.v
	# a flow that stopped after placement, with a pending list that lists its slack but not its routing
	rm -rf $(CASES_BUILD)/pending_unlisted
	mkdir -p $(CASES_BUILD)/pending_unlisted/reports
	touch $(CASES_BUILD)/pending_unlisted/placed.odb
	echo 'worst slack max -916.0' > $(CASES_BUILD)/pending_unlisted/reports/place_timing.rpt
	$(call expect_failure,python3 scripts/check_pending.py --build $(CASES_BUILD)/pending_unlisted \
	  --pending tests/cases/pending_unlisted/pending,\
	  $(CASES_BUILD)/pending_unlisted.log,pending_unlisted,tests/cases/pending_unlisted/expected.txt)
	$(call expect_failure,python3 scripts/check_sources.py --config signoff/fanon_wme.toml \
	  --sources tests/cases/sources_stale/power_sources.toml,\
	  $(CASES_BUILD)/sources_stale.log,sources_stale,tests/cases/sources_stale/expected.txt)
	rm -rf $(CASES_BUILD)/xprop_unknown_ready
	mkdir -p $(CASES_BUILD)/xprop_unknown_ready
	cp -r rtl $(CASES_BUILD)/xprop_unknown_ready/rtl
	patch -s -d $(CASES_BUILD)/xprop_unknown_ready -p1 < tests/cases/xprop_unknown_ready/unreset_awready.patch
	$(call xprop_files,$(CASES_BUILD)/xprop_unknown_ready/rtl,$(CASES_BUILD)/xprop_unknown_ready)
	$(call expect_failure,$(call run_simulation,$(CASES_BUILD)/xprop_unknown_ready/files.f,xprop_tb,$(XPROP_SEED),),\
	  $(CASES_BUILD)/xprop_unknown_ready/xprop.log,xprop_unknown_ready,tests/cases/xprop_unknown_ready/expected.txt)
