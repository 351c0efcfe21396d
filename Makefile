SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
STAMPS ?= build/stamps
SIGNOFF_CONFIG := signoff/fanon_wme.toml
SIGNOFF_JOBS ?= 4

include tools/tools.mk
-include model/model.mk
include scripts/checks.mk
include scripts/analysis.mk

# a workload activity file for the drop estimate, by default the one of the last whole sign-off run
FLOW_ACTIVITY ?= $(wildcard build/signoff/fanon_wme/activity/activity.tcl)

.PHONY: all test ci flow-ci equiv-last layout-picture ir-estimate function synth start patch patch-report patch-picture finish gds views signoff release early \
        check-floorplan check-scan check-slvt check-xprop check-ports check-cases scan-sim check-pending lint clean FORCE

all: views

# content stamps: a stage reruns when its inputs' content changes, not their dates
$(STAMPS)/%.sum: FORCE
	@scripts/stamp $@ $(STAGE_INPUTS_$*)

FORCE:

FLOW_COMMON := flow/settings.tcl flow/corners.tcl flow/report.tcl flow/port_cells.tcl flow/repair.tcl $(SDC_FILES)

STAGE_INPUTS_synth := $(SYNTH_INPUTS)
STAGE_INPUTS_finish := flow/finish.tcl $(FLOW_COMMON)
STAGE_INPUTS_gds := scripts/stream_gds.py

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis)

# Release 1.2 is a functional patch on the routed layout of release 1.1. That layout is rebuilt by release 1.1's own
# Makefile from its files at their commit, read from the repository, and must equal release 1.1's final DEF byte
# for byte. Its stage databases are copied into the layout build, so that the checks of each stage read them.
START_COMMIT := f683276b1cb74bae27e3a0814ba3aeaac532eef1
START_DEF_SHA256 := ad8ed84d8e7e7db18a74a74e0d62d68bccf58605e88fefd16aa3b33a85af6c32
START_DIR ?= build/start
START_FLOW := $(START_DIR)/flow
START_STAGES := floorplan pdn scan_swap placed cts scan_stitch global_route route eco

$(START_FLOW)/final.def:
	git cat-file -e $(START_COMMIT)^{commit} || { echo "start: commit $(START_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(START_DIR)/src
	mkdir -p $(START_DIR)/src
	git archive $(START_COMMIT) | tar -x -C $(START_DIR)/src
	$(MAKE) -C $(START_DIR)/src finish FLOW_BUILD=$(abspath $(START_FLOW)) STAMPS=$(abspath $(START_DIR)/stamps) \
	  FLOW_THREADS=$(FLOW_THREADS) TOOL_THREADS=$(TOOL_THREADS)
	echo "$(START_DEF_SHA256)  $@" | sha256sum --check --quiet || { echo "start: $@ is not release 1.1's final DEF"; exit 1; }

$(START_FLOW)/final.v $(START_FLOW)/final.odb $(START_FLOW)/scan_chains.txt: $(START_FLOW)/final.def

# the start's stage databases, netlists and reports in the layout build
$(FLOW_BUILD)/start.stamp: $(START_FLOW)/final.def
	mkdir -p $(FLOW_BUILD)/reports
	for file in $(foreach stage,$(START_STAGES),$(wildcard $(START_FLOW)/$(stage).*)) $(START_FLOW)/cts_tree.def \
	  $(START_FLOW)/scan_stitch.v $(START_FLOW)/power_sources.toml; do \
	  ln -f $$file $(FLOW_BUILD)/ 2>/dev/null || cp -p $$file $(FLOW_BUILD)/ || exit 1; done
	cp -p $(START_FLOW)/reports/* $(FLOW_BUILD)/reports/
	touch $@

$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/scan_swap.def $(FLOW_BUILD)/scan_swap.odb \
  $(FLOW_BUILD)/scan_stitch.v $(FLOW_BUILD)/scan_stitch.def $(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/start.stamp

# the patch: the netlist part from the start's and the new synthesized netlists, then the layout part, which places
# and routes the new cells on the start's routed database with every start cell held
STAGE_INPUTS_patch_netlist := scripts/patch_netlist.py scripts/patch_check.py scripts/layout_def.py
STAGE_INPUTS_patch := flow/patch.tcl $(FLOW_COMMON)
PATCH_DIR := $(FLOW_BUILD)/patch

$(PATCH_DIR)/patch.json: $(STAMPS)/patch_netlist.sum $(SYNTH_NETLIST) $(START_FLOW)/final.def
	python3 scripts/patch_netlist.py --start-netlist $(START_FLOW)/final.v --new-synth $(SYNTH_NETLIST) \
	  --start-def $(START_FLOW)/final.def --chains $(START_FLOW)/scan_chains.txt --out $(PATCH_DIR)

$(FLOW_BUILD)/patch.odb: $(STAMPS)/patch.sum $(PATCH_DIR)/patch.json $(START_FLOW)/final.odb $(FLOW_BUILD)/start.stamp
	$(call run_layout_stage,patch,PATCH_START=$(START_FLOW)/final.odb)
	cp $(PATCH_DIR)/scan_chains.txt $(PATCH_DIR)/scan_chains.def $(FLOW_BUILD)/

$(FLOW_BUILD)/final.def: $(STAMPS)/finish.sum $(FLOW_BUILD)/patch.odb
	$(call run_layout_stage,finish,FINISH_FROM=$(FLOW_BUILD)/patch.odb)

# every mode at the slow and fast corners, the worst paths and those of each changed or added register; then the
# report against the start and the frozen check's exception list, which must equal the committed one
PATCH_MODES := func shift capture tap

$(PATCH_DIR)/timing_final_%.txt: $(FLOW_BUILD)/final.def flow/patch_timing.tcl
	$(call run_layout_stage,patch_timing,PATCH_MODE=$*,_$*)

$(PATCH_DIR)/timing_start_%.txt: $(PATCH_DIR)/patch.json flow/patch_timing.tcl
	$(call run_layout_stage,patch_timing,PATCH_MODE=$* PATCH_LAYOUT=start PATCH_START=$(START_FLOW)/final.odb,_start_$*)

patch-report: $(foreach mode,$(PATCH_MODES),$(PATCH_DIR)/timing_final_$(mode).txt $(PATCH_DIR)/timing_start_$(mode).txt)
	python3 scripts/patch_check.py --new-synth $(SYNTH_NETLIST) --final $(FLOW_BUILD)/final.v \
	  --report $(PATCH_DIR)/patch_check.txt
	python3 scripts/patch_report.py --start $(START_FLOW)/final.def --final $(FLOW_BUILD)/final.def \
	  --patch $(PATCH_DIR) --out $(PATCH_DIR)/patch_report.txt --frozen signoff/fanon_wme.frozen.toml \
	  --boxes $(PATCH_DIR)/patch_boxes.txt $(PATCH_REPORT_FLAGS)
	cat $(PATCH_DIR)/timing_final_*.txt
	grep -h "^layout\|^worst" $(PATCH_DIR)/timing_start_*.txt

# the east part of the patched layout with the patch's cells and wires (the picture of run patch-1)
patch-picture:
	$(PYTHON_EXE) scripts/patch_image.py --def $(FLOW_BUILD)/final.def --patch $(PATCH_DIR) \
	  --out $(FLOW_BUILD)/reports/patch.png

$(FLOW_BUILD)/fanon_wme.gds: $(STAMPS)/gds.sum $(FLOW_BUILD)/final.def
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_BUILD)/final.def --out $@

# hand-off views, their read-backs, the timing comparison, scan definitions and the BIST record
include scripts/handoff.mk

start: $(FLOW_BUILD)/start.stamp
patch: $(FLOW_BUILD)/patch.odb
finish: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/fanon_wme.gds

# own checks on the layout
layout-picture: $(FLOW_BUILD)/placed.odb
	$(PYTHON_EXE) scripts/layout_image.py --def $(FLOW_BUILD)/placed.def --out $(FLOW_BUILD)/reports/placed_units.png

# static drop at placement: the power of each instance from the router's timer, then the drop from OpenROAD's
# solver, which sign-off uses, with sign-off's feed points and resistances
ir-estimate: $(FLOW_BUILD)/placed.odb
	$(call run_layout_stage,ir_estimate,FLOW_ACTIVITY=$(FLOW_ACTIVITY))
	$(call run_drop_analysis,flow/ir_grid.tcl)
	cat $(FLOW_BUILD)/reports/ir.rpt
	python3 scripts/ir_map.py --voltages $(FLOW_BUILD)/reports/ir_VDD.csv $(FLOW_BUILD)/reports/ir_VSS.csv \
	  --supply 0.7 --limit-pct 2.4 --out $(FLOW_BUILD)/reports/ir_map.png

check-floorplan: $(FLOW_BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --floorplan-def $(FLOW_BUILD)/scan_swap.def \
	  --settings flow/settings.tcl

check-pending:
	python3 scripts/check_pending.py --build $(FLOW_BUILD) --pending signoff/pending

# the flow as far as it goes; check-pending then holds the stage reached and its slack to signoff/pending
flow-ci:
	-$(MAKE) finish

# equivalence of the last netlist that the flow wrote: the final one, or the stitched one where it stopped earlier
equiv-last:
	$(MAKE) equiv-final FINAL_NETLIST=$$(if [ -f $(FLOW_BUILD)/final.v ]; then echo $(FLOW_BUILD)/final.v; \
	  else echo $(FLOW_BUILD)/scan_stitch.v; fi)

# sign-off
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/placed.def --out build/signoff/early

# the whole sign-off, then the project's own checks of what it does not measure
signoff: $(FLOW_BUILD)/fanon_wme.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan check-sources check-scan scan-sim check-slvt check-xprop patch-report check-patch-sinks

# the whole sign-off under the release bars, where no item may stay open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# the test that continuous integration runs: the patched layout is built, reported against its start and checked
test: function synth equiv-synth check-ports flow-ci equiv-last early check-floorplan check-sources check-scan scan-sim \
  check-xprop check-cases check-pending patch-report check-patch-sinks

clean:
	rm -rf build/*
