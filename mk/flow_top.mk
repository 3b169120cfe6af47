# Top-level flow: ORFS synthesis, then the project's own stages, each saving a database in build/jrx

TOP_BUILD := $(BUILD)/jrx
TOP_LOGS := $(TOP_BUILD)/logs
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LINK_VIEWS ?= $(PROJECT)/build/jrx_link/views
TOP_VIEWS := $(TOP_LINK_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(TOP_LINK_VIEWS)/jrx_link_$(corner).lib)
# Only missing views are built for the top. Views that exist are used as they are, so that a newer
# partition database does not rewrite them in the middle of a top run.
TOP_MISSING_VIEWS = $(filter-out $(wildcard $(TOP_VIEWS)),$(TOP_VIEWS))
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/jrx.json"))["files"]))')
TOP_SCRIPTS := flow/jrx/open.tcl flow/common/parasitics.tcl
# The floorplan sizes the east region for 45% of the top's cells. Placement spreads to 50%: at 45%
# the mapper's cells filled the east region, the overflow stood at 0.2 for 400 iterations with 138
# cells pushed into the notch, and the placer then diverged (record jrx-place-7).
TOP_DENSITY ?= 0.50

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/jrx/config.mk \
  WORK_HOME=$(PROJECT)/$(TOP_BUILD)/orfs LINK_VIEWS=$(TOP_LINK_VIEWS) NUM_CORES=$(THREADS)
TOP_RESULTS = $(TOP_BUILD)/orfs/results/ihp-sg13g2/jrx/base
TOP_OPENROAD = LINK_VIEWS=$(TOP_LINK_VIEWS) TOP_SDC=$(PROJECT)/constraints/jrx_flow.sdc \
  openroad -no_init -threads $(THREADS) -exit

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-report top-picture top-ci top-map-sizes top-clean
top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/5_place.odb
top-picture: $(TOP_BUILD)/5_place.png

# synthesis, with the partition as a black box by its Liberty view
$(TOP_BUILD)/1_synth.odb: $(TOP_RTL) flow/jrx/config.mk constraints/jrx_flow.sdc | $(TOP_MISSING_VIEWS)
	mkdir -p $(TOP_LOGS)
	$(TOP_ORFS) clean_synth
	set -o pipefail; $(TOP_ORFS) synth 2>&1 | tee $(TOP_LOGS)/1_synth.log
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# The partition's outline and pins, as its abstract gives them. The file changes only when they do,
# so that views with a new clock tree or timing rerun the top from its tree stage, not its floorplan.
# The pins' antenna areas are left out: they follow every resize in the partition, and only the
# top's routing reads them, from the final abstract.
TOP_ABSTRACT := $(TOP_BUILD)/link_abstract.md5
.PHONY: top-force
$(TOP_ABSTRACT): top-force | $(TOP_MISSING_VIEWS)
	@mkdir -p $(TOP_BUILD)
	@awk '/^ *SIZE /; /^ *PIN /, /^ *END / { if (!/^ *ANTENNA/) print }' $(TOP_LINK_VIEWS)/jrx_link.lef | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition abstract changed: $(TOP_LINK_VIEWS)/jrx_link.lef"; fi

# own stages, each from the database of the one before
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.odb flow/jrx/floorplan.tcl $(TOP_SCRIPTS) $(TOP_ABSTRACT)
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_floorplan.odb flow/jrx/scan.tcl $(TOP_SCRIPTS)
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/3_scan.odb flow/jrx/pdn.tcl $(TOP_SCRIPTS)
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_pdn.odb flow/jrx/place.tcl flow/jrx/stitch.tcl $(TOP_SCRIPTS) constraints/jrx_flow.sdc
$(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_scan.odb $(TOP_BUILD)/4_pdn.odb $(TOP_BUILD)/5_place.odb:
	mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_REPORTS=$(TOP_REPORTS) PLACE_DENSITY=$(TOP_DENSITY) \
	  $(TOP_OPENROAD) $(word 2,$^) 2>&1 | tee $(TOP_LOGS)/$(basename $(notdir $@)).log

# placed timing in each mode, clocks ideal, and the outline figures
top-report: $(TOP_BUILD)/5_place.odb flow/jrx/report.tcl
	for mode in func shift flow; do \
	  STAGE_INPUT=$< STAGE_REPORTS=$(TOP_REPORTS)/$$mode REPORT_MODE=$$mode LINK_VIEWS=$(TOP_LINK_VIEWS) \
	    TOP_SDC=$(PROJECT)/constraints/jrx_$$mode.sdc openroad -no_init -threads $(THREADS) -exit flow/jrx/report.tcl \
	    > $(TOP_LOGS)/report_$$mode.log 2>&1 || exit 1; \
	  echo "$$mode: $$(grep -E '^(wns|tns|hold)' $(TOP_REPORTS)/$$mode/figures.txt | tr '\n' ' ')"; \
	done

# layout picture of the placed top
$(TOP_BUILD)/5_place.png: $(TOP_BUILD)/5_place.odb flow/jrx/picture.tcl flow/jrx/picture.py
	STAGE_INPUT=$< PICTURE_SHAPES=$(TOP_BUILD)/5_place.shapes openroad -no_init -exit flow/jrx/picture.tcl
	$(PYTHON_EXE) flow/jrx/picture.py $(TOP_BUILD)/5_place.shapes $@

# CI: the synthesized netlist alone, for the early sign-off run. It needs no partition views.
TOP_CI_RESULTS = $(PROJECT)/$(TOP_BUILD)/orfs/results/ihp-sg13g2/jrx/ci
top-ci:
	mkdir -p $(TOP_LOGS)
	$(TOP_ORFS) FLOW_VARIANT=ci clean_synth
	set -o pipefail; $(TOP_ORFS) FLOW_VARIANT=ci $(TOP_CI_RESULTS)/1_2_yosys.v 2>&1 | tee $(TOP_LOGS)/1_synth_ci.log
	cp $(TOP_CI_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	@echo "top netlist: $(TOP_BUILD)/synth.v"

# Cell counts of the top for each mapper size, without the synthesis buffers that the floorplan
# removes. The override stays in this target, apart from the design.
top-map-sizes: $(TOP_BUILD)/1_synth.odb
	for sources in 16 8; do \
	  $(TOP_ORFS) FLOW_VARIANT=map$$sources VERILOG_TOP_PARAMS="MAP_SOURCES $$sources" clean_synth synth \
	    > $(TOP_LOGS)/1_synth_map$$sources.log 2>&1 || exit 1; \
	done
	for variant in base map16 map8; do \
	  awk -v variant=$$variant '/ cells$$/ && !total { total = $$1 } / sg13g2_buf_/ && !done { buffers += $$1 } \
	    / jrx_link$$/ && !done { blocks += $$1 } /Chip area/ { done = 1 } \
	    END { print variant ": " total - buffers - blocks " cells, " buffers " synthesis buffers" }' \
	    $(TOP_BUILD)/orfs/reports/ihp-sg13g2/jrx/$$variant/synth_stat.txt; \
	done

top-clean:
	rm -rf $(TOP_BUILD)
