# analysis of a finished layout and its sign-off run, read as they stand

FLOW_BUILD ?= build/flow
SIGNOFF_BUILD ?= build/signoff/fanon_wme
ANALYSIS_REPORTS ?= $(FLOW_BUILD)/reports
SINK_MOVE_LIMIT_UM ?= 2.0
# --out folders of sign-off runs that held the drc group, each with its own draw of windows
DRC_RUNS ?= $(SIGNOFF_BUILD)
# boxes of a patch's cells and wires (the patch report of release 1.2 writes patch_boxes.txt); when given, every
# window that holds one of them must have been judged
DRC_PATCH_BOXES ?=

# the flow writes no DEF of global routing or of the ECO, so those two stages are shown only where one was written
HOLD_STAGES = placed cts scan_stitch $(if $(wildcard $(FLOW_BUILD)/global_route.def),global_route) \
  $(if $(wildcard $(FLOW_BUILD)/eco.def),eco) final

.PHONY: hold-buffers check-sink-moves power-classes drc-windows

hold-buffers:
	mkdir -p $(ANALYSIS_REPORTS)
	python3 scripts/hold_buffers.py $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(FLOW_BUILD)/$(stage).def) \
	  --report $(ANALYSIS_REPORTS)/hold_buffers.txt --tsv $(ANALYSIS_REPORTS)/hold_buffers.tsv

# Registers and clock gates are compared with the layout as the tree stage left it once the tree was built
# (cts_tree.def), or with the placement where that file is missing, and lockup latches with the stitched layout.
# The tree builder moves clock gates while it builds, so the placement shows those moves too.
SINK_TREE_DEF = $(firstword $(wildcard $(FLOW_BUILD)/cts_tree.def) $(FLOW_BUILD)/placed.def)

check-sink-moves:
	mkdir -p $(ANALYSIS_REPORTS)
	python3 scripts/check_sink_moves.py --tree $(SINK_TREE_DEF) --stitched $(FLOW_BUILD)/scan_stitch.def \
	  --final $(FLOW_BUILD)/final.def --limit-um $(SINK_MOVE_LIMIT_UM) --report $(ANALYSIS_REPORTS)/sink_moves.txt

power-classes:
	mkdir -p $(ANALYSIS_REPORTS)
	python3 scripts/power_classes.py --table $(SIGNOFF_BUILD)/power/instances.tsv \
	  --signoff-report $(SIGNOFF_BUILD)/report.json --def $(FLOW_BUILD)/final.def \
	  --report $(ANALYSIS_REPORTS)/power_classes.txt --tsv $(ANALYSIS_REPORTS)/power_classes.tsv

# distinct die windows that the drc group judged over the runs in DRC_RUNS, against the windows of the patch
drc-windows:
	mkdir -p $(ANALYSIS_REPORTS)
	set -o pipefail; $(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) \
	  $(if $(DRC_PATCH_BOXES),--patch-boxes $(DRC_PATCH_BOXES)) | tee $(ANALYSIS_REPORTS)/drc_windows.txt
