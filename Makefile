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

.PHONY: all test ci flow-ci equiv-last layout-picture ir-estimate function synth floorplan place cts route detail eco skew finish gds views signoff release early \
        check-floorplan check-scan check-slvt check-xprop check-ports check-cases scan-sim check-pending lint clean FORCE

all: views

# content stamps: a stage reruns when its inputs' content changes, not their dates
$(STAMPS)/%.sum: FORCE
	@scripts/stamp $@ $(STAGE_INPUTS_$*)

FORCE:

FLOW_COMMON := flow/settings.tcl flow/corners.tcl flow/report.tcl flow/port_cells.tcl flow/repair.tcl $(SDC_FILES)

STAGE_INPUTS_synth := $(SYNTH_INPUTS) scripts/join_ready_picks.py scripts/check_ports.py scripts/gate_netlist.py
STAGE_INPUTS_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
STAGE_INPUTS_pdn := flow/pdn.tcl $(FLOW_COMMON)
STAGE_INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON)
STAGE_INPUTS_place := flow/place.tcl $(FLOW_COMMON)
STAGE_INPUTS_scan_stitch := flow/scan_stitch.tcl $(FLOW_COMMON)
STAGE_INPUTS_cts := flow/cts.tcl flow/clock_gates.tcl flow/macro_clock.tcl $(FLOW_COMMON)
STAGE_INPUTS_route := flow/route.tcl $(FLOW_COMMON)
STAGE_INPUTS_droute := flow/droute.tcl $(FLOW_COMMON)
STAGE_INPUTS_eco := flow/eco.tcl flow/eco_steps.tcl flow/clock_sinks.tcl $(FLOW_HOOK_FILES) $(FLOW_COMMON)
STAGE_INPUTS_skew := flow/skew.tcl $(FLOW_COMMON)
STAGE_INPUTS_finish := flow/finish.tcl $(FLOW_COMMON)
STAGE_INPUTS_gds := scripts/stream_gds.py

# synthesis
synth: $(SYNTH_NETLIST)

# a ready pick that synthesis split into two gates is joined into one cell again
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(call run_synthesis)
	python3 scripts/join_ready_picks.py $@

# layout stages, each reading the database of the one before
$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum $(SYNTH_NETLIST)
	$(call run_layout_stage,floorplan)

$(FLOW_BUILD)/pdn.odb: $(STAMPS)/pdn.sum $(FLOW_BUILD)/floorplan.odb
	$(call run_layout_stage,pdn)

$(FLOW_BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sum $(FLOW_BUILD)/pdn.odb
	$(call run_layout_stage,scan_swap)

$(FLOW_BUILD)/placed.odb: $(STAMPS)/place.sum $(FLOW_BUILD)/scan_swap.odb
	$(call run_layout_stage,place)

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts.sum $(FLOW_BUILD)/placed.odb
	$(call run_layout_stage,cts)

# the chains are stitched on the clock tree, one leaf at a time
$(FLOW_BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sum $(FLOW_BUILD)/cts.odb
	$(call run_layout_stage,scan_stitch)

$(FLOW_BUILD)/global_route.odb: $(STAMPS)/route.sum $(FLOW_BUILD)/scan_stitch.odb
	$(call run_layout_stage,route)

$(FLOW_BUILD)/route.odb: $(STAMPS)/droute.sum $(FLOW_BUILD)/global_route.odb
	$(call run_layout_stage,droute)

# last violations, repaired on the extracted wires of the routed database
$(FLOW_BUILD)/eco.odb: $(STAMPS)/eco.sum $(FLOW_BUILD)/route.odb
	$(call run_layout_stage,eco)

# a delayed clock for registers that the ECO left short of setup
$(FLOW_BUILD)/skew.odb: $(STAMPS)/skew.sum $(FLOW_BUILD)/eco.odb
	$(call run_layout_stage,skew)

$(FLOW_BUILD)/final.def: $(STAMPS)/finish.sum $(FLOW_BUILD)/skew.odb
	$(call run_layout_stage,finish)

$(FLOW_BUILD)/fanon_wme.gds: $(STAMPS)/gds.sum $(FLOW_BUILD)/final.def
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_BUILD)/final.def --out $@

# hand-off views, their read-backs, the timing comparison, scan definitions and the BIST record
include scripts/handoff.mk

floorplan: $(FLOW_BUILD)/scan_swap.odb
place: $(FLOW_BUILD)/placed.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/global_route.odb
detail: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
skew: $(FLOW_BUILD)/skew.odb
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
	  --settings flow/settings.tcl --pending signoff/pending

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
	$(MAKE) check-floorplan check-sources check-scan scan-sim check-slvt check-xprop

# the whole sign-off under the release bars, where no item may stay open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# the test that continuous integration runs
# the scan checks read the stitched netlist, which every flow run reaches, rather than the final one
test: FINAL_NETLIST = $(FLOW_BUILD)/scan_stitch.v
test: FINAL_DEF = $(FLOW_BUILD)/scan_stitch.def
test: function synth equiv-synth check-ports flow-ci equiv-last early check-floorplan check-sources check-scan scan-sim \
  check-xprop check-cases check-pending

clean:
	rm -rf build/*
