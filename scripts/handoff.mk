# hand-off views of the final layout and their checks

VIEWS_DIR ?= $(FLOW_BUILD)/views
READBACK_DIR := $(VIEWS_DIR)/readback
COMPARE_DIR ?= $(VIEWS_DIR)/compare
VIEW_CORNERS := slow fast
VIEW_MODES := func shift capture tap
VIEW_THREADS ?= 1
# a view's tables move a port's slack by up to about 1 ps against flat timing, either way
COMPARE_TOLERANCE_PS ?= 1.0

VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fanon_wme_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,fanon_wme.gds fanon_wme.lef fanon_wme_slow.lib fanon_wme_fast.lib \
  fanon_wme_slow.spef fanon_wme_fast.spef fanon_wme_synth.v fanon_wme_scan_stitch.v fanon_wme_final.v \
  fanon_wme_final_physical.v fanon_wme.stil fanon_wme_scan_cells.txt) $(VIEW_SDC)
READBACKS := $(addprefix $(READBACK_DIR)/,gds.log stil.log abstract_slow.log abstract_fast.log parasitics_slow.log \
  parasitics_fast.log netlist_synth.log netlist_scan_stitch.log netlist_final.log netlist_final_physical.log) \
  $(patsubst $(VIEWS_DIR)/fanon_wme_%.sdc,$(READBACK_DIR)/sdc_%.log,$(VIEW_SDC))

STAGE_INPUTS_views := flow/views.tcl $(FLOW_COMMON)

.PHONY: views compare-views scan-defs bist-record check-handoff-cases

views: $(VIEW_FILES) $(READBACKS)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > MANIFEST
	@echo "views: $(words $(VIEW_FILES)) views in $(VIEWS_DIR), each read back"

# the database that the finish stage writes beside its DEF
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.def
	test -f $@

# One router session a corner writes its SPEF and timing view. The slow one also writes the abstract and the
# final netlists.
$(VIEWS_DIR)/fanon_wme_slow.lib $(VIEWS_DIR)/fanon_wme_slow.spef $(VIEWS_DIR)/fanon_wme.lef $(VIEWS_DIR)/fanon_wme_final.v \
  $(VIEWS_DIR)/fanon_wme_final_physical.v &: $(STAMPS)/views.sum $(FLOW_BUILD)/final.odb
	$(call run_layout_stage,views,VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR),_slow)

$(VIEWS_DIR)/fanon_wme_fast.lib $(VIEWS_DIR)/fanon_wme_fast.spef &: $(STAMPS)/views.sum $(FLOW_BUILD)/final.odb
	$(call run_layout_stage,views,VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR),_fast)

$(VIEWS_DIR)/fanon_wme.gds: $(FLOW_BUILD)/fanon_wme.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fanon_wme_synth.v: $(SYNTH_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/fanon_wme_scan_stitch.v: $(FLOW_BUILD)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/scan_stitch.v $@

# each mode's SDC as sign-off reads it at each corner: the wires first, then the committed constraints
$(VIEWS_DIR)/fanon_wme_%.sdc: $(VIEWS_DIR)/fanon_wme_final.v $(VIEWS_DIR)/fanon_wme_slow.spef \
  $(VIEWS_DIR)/fanon_wme_fast.spef scripts/write_view_sdc.tcl $(SDC_FILES)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) scripts/write_view_sdc.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
	  || { grep -v STA-1212 $(VIEWS_DIR)/sdc_$*.log | tail -20; exit 1; }

# scan chains traced from a database, as STIL and as a list of cells with their clocks; $(1) database, $(2) STIL,
# $(3) cell list
define write_scan_defs
	mkdir -p $(dir $(2))
	SCAN_DB=$(1) SCAN_STIL=$(2) SCAN_CELLS=$(3) $(call run_router_script,scripts/write_scan_stil.tcl,$(basename $(2))_stil.log)
	tail -1 $(basename $(2))_stil.log
endef

$(VIEWS_DIR)/fanon_wme.stil $(VIEWS_DIR)/fanon_wme_scan_cells.txt &: $(FLOW_BUILD)/final.odb scripts/write_scan_stil.tcl
	$(call write_scan_defs,$(FLOW_BUILD)/final.odb,$(VIEWS_DIR)/fanon_wme.stil,$(VIEWS_DIR)/fanon_wme_scan_cells.txt)

# The shift simulation reads the definitions of the database behind its netlist: the hand-off STIL for the final
# netlist, and one of its own for the stitched netlist that continuous integration reaches. Its recipe makes them,
# because the netlist is chosen per target.
SCAN_DB ?= $(patsubst %.v,%.odb,$(FINAL_NETLIST))
SCAN_STIL ?= $(if $(filter $(FLOW_BUILD)/final.odb,$(SCAN_DB)),$(VIEWS_DIR)/fanon_wme.stil,$(basename $(SCAN_DB)).stil)
SCAN_CELLS ?= $(basename $(SCAN_STIL))_scan_cells.txt

define scan_defs_current
	test -f $(SCAN_DB)
	mkdir -p $(dir $(SCAN_STIL))
	if [ ! $(SCAN_STIL) -nt $(SCAN_DB) ] || [ ! $(SCAN_STIL) -nt scripts/write_scan_stil.tcl ]; then \
	  SCAN_DB=$(SCAN_DB) SCAN_STIL=$(SCAN_STIL) SCAN_CELLS=$(SCAN_CELLS) \
	  $(call run_router_script,scripts/write_scan_stil.tcl,$(basename $(SCAN_STIL))_stil.log) \
	  && tail -1 $(basename $(SCAN_STIL))_stil.log; \
	else echo "scan definitions: $(SCAN_STIL), newer than $(SCAN_DB)"; fi
endef

scan-defs:
	$(call write_scan_defs,$(SCAN_DB),$(SCAN_STIL),$(SCAN_CELLS))

# read-backs, each in the tool that uses the view; $(1) script, $(2) log, $(3) environment
define run_readback
	mkdir -p $(READBACK_DIR)
	$(3) $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) $(1) > $(2).run 2>&1 \
	  || { grep -v STA-1212 $(2).run | tail -20; exit 1; }
	mv $(2).run $(2)
	grep -h '^read_view' $(2)
endef

$(READBACK_DIR)/gds.log: $(VIEWS_DIR)/fanon_wme.gds scripts/read_view_gds.py
	mkdir -p $(READBACK_DIR)
	$(PYTHON_EXE) scripts/read_view_gds.py --gds $< --def $(FLOW_BUILD)/final.def > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	mv $@.run $@
	cat $@

$(READBACK_DIR)/stil.log: $(VIEWS_DIR)/fanon_wme.stil tb/scan/chain_package.py
	mkdir -p $(READBACK_DIR)
	python3 tb/scan/chain_package.py $< $(READBACK_DIR)/scan_chains_pkg.sv > $@.run 2>&1 || { cat $@.run; exit 1; }
	grep -c 'ScanChain "' $< | sed 's/^/read_view_stil: chains /' >> $@.run
	mv $@.run $@
	cat $@

$(READBACK_DIR)/abstract_%.log: $(VIEWS_DIR)/fanon_wme.lef $(VIEWS_DIR)/fanon_wme_%.lib scripts/read_view_abstract.tcl
	$(call run_readback,scripts/read_view_abstract.tcl,$@,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* \
	  FINAL_DEF=$(FLOW_BUILD)/final.def)

$(READBACK_DIR)/parasitics_%.log: $(VIEWS_DIR)/fanon_wme_%.spef $(VIEWS_DIR)/fanon_wme_final.v scripts/read_view_parasitics.tcl
	$(call run_readback,scripts/read_view_parasitics.tcl,$@,VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$*)

$(READBACK_DIR)/netlist_final_physical.log: $(VIEWS_DIR)/fanon_wme_final_physical.v scripts/read_view_netlist.tcl
	$(call run_readback,scripts/read_view_netlist.tcl,$@,NETLIST=$< NETLIST_KIND=physical FINAL_DEF=$(FLOW_BUILD)/final.def)

$(READBACK_DIR)/netlist_final.log: $(VIEWS_DIR)/fanon_wme_final.v scripts/read_view_netlist.tcl
	$(call run_readback,scripts/read_view_netlist.tcl,$@,NETLIST=$< NETLIST_KIND=logic FINAL_DEF=$(FLOW_BUILD)/final.def)

# the synthesized and stitched netlists hold the final netlist's registers, the stitched one its lockup latches too,
# so that a view of another layout or release fails
$(READBACK_DIR)/netlist_synth.log: $(VIEWS_DIR)/fanon_wme_synth.v $(VIEWS_DIR)/fanon_wme_final.v \
  scripts/read_view_netlist.tcl scripts/check_view_registers.py
	$(call run_readback,scripts/read_view_netlist.tcl,$@,NETLIST=$<)
	python3 scripts/check_view_registers.py --netlist $< --reference $(VIEWS_DIR)/fanon_wme_final.v | tee -a $@
	grep -q '^check_view_registers: PASS' $@

$(READBACK_DIR)/netlist_scan_stitch.log: $(VIEWS_DIR)/fanon_wme_scan_stitch.v $(VIEWS_DIR)/fanon_wme_final.v \
  scripts/read_view_netlist.tcl scripts/check_view_registers.py
	$(call run_readback,scripts/read_view_netlist.tcl,$@,NETLIST=$<)
	python3 scripts/check_view_registers.py --netlist $< --reference $(VIEWS_DIR)/fanon_wme_final.v --latches | tee -a $@
	grep -q '^check_view_registers: PASS' $@

# an SDC that names an object the netlist lacks only warns, so every warning but the kit's Liberty ones fails it
$(READBACK_DIR)/sdc_%.log: $(VIEWS_DIR)/fanon_wme_%.sdc $(VIEWS_DIR)/fanon_wme_final.v scripts/read_view_sdc.tcl
	$(call run_readback,scripts/read_view_sdc.tcl,$@,VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)))
	! grep -E '^\[(WARNING|ERROR)' $@ | grep -v 'STA-1212'

# setup and hold at the ports through the timing views against flat timing, at each corner
$(COMPARE_DIR)/flat_%.tsv: $(VIEWS_DIR)/fanon_wme_func_%.sdc $(VIEWS_DIR)/fanon_wme_%.spef scripts/compare_views_flat.tcl
	mkdir -p $(COMPARE_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* COMPARE_DIR=$(COMPARE_DIR) $(OPENROAD) -exit -no_splash \
	  -threads $(VIEW_THREADS) scripts/compare_views_flat.tcl > $(COMPARE_DIR)/flat_$*.log 2>&1 \
	  || { grep -v STA-1212 $(COMPARE_DIR)/flat_$*.log | tail -20; exit 1; }

$(COMPARE_DIR)/model_%.sdc: $(COMPARE_DIR)/flat_%.tsv $(VIEWS_DIR)/fanon_wme_func_%.sdc scripts/compare_views.py
	python3 scripts/compare_views.py model-sdc --sdc $(VIEWS_DIR)/fanon_wme_func_$*.sdc --flat $< --out $@

# $(1) corner, $(2) timing view, $(3) output folder
define time_model
	mkdir -p $(3)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) COMPARE_DIR=$(3) MODEL_LIB=$(2) $(OPENROAD) -exit -no_splash \
	  -threads $(VIEW_THREADS) scripts/compare_views_model.tcl > $(3)/model_$(1).log 2>&1 \
	  || { grep -v STA-1212 $(3)/model_$(1).log | tail -20; exit 1; }
endef

$(COMPARE_DIR)/model_%.tsv: $(COMPARE_DIR)/model_%.sdc $(VIEWS_DIR)/fanon_wme_%.lib $(VIEWS_DIR)/fanon_wme.lef \
  scripts/compare_views_model.tcl
	$(call time_model,$*,$(VIEWS_DIR)/fanon_wme_$*.lib,$(COMPARE_DIR))

# the model SDC stays for the failing case of the comparison
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/model_$(corner).sdc)

compare-views: $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/flat_$(corner).tsv $(COMPARE_DIR)/model_$(corner).tsv)
	python3 scripts/compare_views.py report --tolerance-ps $(COMPARE_TOLERANCE_PS) --out $(COMPARE_DIR)/compare.rpt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/flat_$(corner).tsv $(COMPARE_DIR)/model_$(corner).tsv)

# March C- on every macro through the TAP, in a simulation of the final netlist without delays, once with the
# macros whole and once with a stuck cell in each
BIST_DIR ?= $(FLOW_BUILD)/bist
BIST_NETLIST ?= $(FINAL_NETLIST)
BIST_SEED ?= 1
BIST_MACROS ?= tb/macros
# the commit whose flow wrote the netlist, to be named when the netlist comes from another build
NETLIST_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(1) netlist, $(2) folder, $(3) macro models
define bist_files
	mkdir -p $(2)
	python3 tb/scan/cell_models.py $(1) $(2)/cells.v
	printf '%s\n' $(1) $(2)/cells.v $(3)/*.sv tb/tb_axi_pkg.sv tb/wme_tb_csr_master.sv tb/wme_tb_tap_driver.sv \
	  tb/bist/bist_record_tb.sv > $(2)/files.f
endef

bist-record:
	$(call bist_files,$(BIST_NETLIST),$(BIST_DIR),$(BIST_MACROS))
	$(call run_gate_simulation,$(BIST_DIR)/files.f,bist_record_tb,$(BIST_SEED),fanon_wme,) > $(BIST_DIR)/bist.log 2>&1 \
	  || { grep -v warning $(BIST_DIR)/bist.log | tail -25; exit 1; }
	$(call run_gate_simulation,$(BIST_DIR)/files.f,bist_record_tb,$(BIST_SEED),fanon_wme,+macro_fault=all) \
	  > $(BIST_DIR)/bist_faults.log 2>&1 || { grep -v warning $(BIST_DIR)/bist_faults.log | tail -25; exit 1; }
	python3 scripts/bist_record.py --log $(BIST_DIR)/bist.log --fault-log $(BIST_DIR)/bist_faults.log \
	  --netlist $(BIST_NETLIST) --commit "$(NETLIST_COMMIT)" --seed $(BIST_SEED) --out $(BIST_DIR)/bist_record.rst

# the failing cases of the hand-off checks: a chain definition one cell short, a stitched netlist of another layout,
# a stuck bit in the staging macros with a fault-free expectation, and a timing view whose hold at one port reads
# better than flat timing
check-cases: check-scan-definition-case

.PHONY: check-scan-definition-case
check-scan-definition-case:
	$(scan_defs_current)
	mkdir -p $(CASES_BUILD)/scan_definition_short
	python3 tests/cases/scan_definition_short/make_case.py $(SCAN_STIL) $(CASES_BUILD)/scan_definition_short/chains.stil
	$(call scan_sim_files,$(FINAL_NETLIST),$(CASES_BUILD)/scan_definition_short,$(CASES_BUILD)/scan_definition_short/chains.stil)
	$(call expect_failure,$(call run_simulation,$(CASES_BUILD)/scan_definition_short/files.f,scan_shift_tb,$(SCAN_SEED),),\
	  $(CASES_BUILD)/scan_definition_short/scan_sim.log,scan_definition_short,tests/cases/scan_definition_short/expected.txt)

# the writer's own window check, on a protocol whose shift clock rises at half the period, so that the scan inputs
# change 5 ns after the edge where the scan ports' budget allows 4 ns
check-cases: check-stil-timing-case

.PHONY: check-stil-timing-case
check-stil-timing-case: FLOW_THREADS = 1
check-stil-timing-case:
	rm -rf $(CASES_BUILD)/stil_shift_late
	mkdir -p $(CASES_BUILD)/stil_shift_late
	cp scripts/write_scan_stil.tcl $(CASES_BUILD)/stil_shift_late/
	patch -s -d $(CASES_BUILD)/stil_shift_late -p1 < tests/cases/stil_shift_late/half_period_rise.patch
	$(call expect_failure,( SCAN_DB=$(SCAN_DB) SCAN_STIL=$(CASES_BUILD)/stil_shift_late/chains.stil \
	  SCAN_CELLS=$(CASES_BUILD)/stil_shift_late/scan_cells.txt $(call run_router_script,\
	  $(CASES_BUILD)/stil_shift_late/write_scan_stil.tcl,$(CASES_BUILD)/stil_shift_late/write.log) ),\
	  $(CASES_BUILD)/stil_shift_late/stil.log,stil_shift_late,tests/cases/stil_shift_late/expected.txt)

check-handoff-cases: $(COMPARE_DIR)/model_slow.sdc $(COMPARE_DIR)/flat_slow.tsv $(VIEWS_DIR)/fanon_wme_final.v
	mkdir -p $(CASES_BUILD)/view_other_release
	python3 tests/cases/view_other_release/make_case.py $(VIEWS_DIR)/fanon_wme_final.v \
	  $(CASES_BUILD)/view_other_release/fanon_wme_scan_stitch.v
	$(call expect_failure,python3 scripts/check_view_registers.py --latches \
	  --netlist $(CASES_BUILD)/view_other_release/fanon_wme_scan_stitch.v --reference $(VIEWS_DIR)/fanon_wme_final.v,\
	  $(CASES_BUILD)/view_other_release/check.log,view_other_release,tests/cases/view_other_release/expected.txt)
	rm -rf $(CASES_BUILD)/bist_stuck_bit
	mkdir -p $(CASES_BUILD)/bist_stuck_bit
	cp -r tb $(CASES_BUILD)/bist_stuck_bit/tb
	patch -s -d $(CASES_BUILD)/bist_stuck_bit -p1 < tests/faults/bist_stuck_bit.patch
	$(call bist_files,$(BIST_NETLIST),$(CASES_BUILD)/bist_stuck_bit,$(CASES_BUILD)/bist_stuck_bit/tb/macros)
	$(call expect_failure,$(call run_gate_simulation,$(CASES_BUILD)/bist_stuck_bit/files.f,bist_record_tb,$(BIST_SEED),fanon_wme,),\
	  $(CASES_BUILD)/bist_stuck_bit/bist.log,bist_stuck_bit,tests/cases/bist_stuck_bit/expected.txt)
	mkdir -p $(CASES_BUILD)/view_hold_optimistic
	python3 tests/cases/view_hold_optimistic/make_case.py $(VIEWS_DIR)/fanon_wme_slow.lib \
	  $(CASES_BUILD)/view_hold_optimistic/fanon_wme_slow.lib
	cp $(COMPARE_DIR)/model_slow.sdc $(COMPARE_DIR)/flat_slow.tsv $(CASES_BUILD)/view_hold_optimistic/
	$(call time_model,slow,$(CASES_BUILD)/view_hold_optimistic/fanon_wme_slow.lib,$(CASES_BUILD)/view_hold_optimistic)
	$(call expect_failure,python3 scripts/compare_views.py report --tolerance-ps $(COMPARE_TOLERANCE_PS) \
	  --out $(CASES_BUILD)/view_hold_optimistic/compare.rpt --corner slow $(CASES_BUILD)/view_hold_optimistic/flat_slow.tsv \
	  $(CASES_BUILD)/view_hold_optimistic/model_slow.tsv,$(CASES_BUILD)/view_hold_optimistic/compare.log,view_hold_optimistic,\
	  tests/cases/view_hold_optimistic/expected.txt)
