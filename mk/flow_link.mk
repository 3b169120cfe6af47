# jrx_link partition flow: ORFS synthesis, then the partition's own Tcl stages.
# Each stage writes a database under build/jrx_link and starts from the one before it.

LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LINK_FLOW := $(LINK_ROOT)/flow/jrx_link
LINK_BUILD ?= $(LINK_ROOT)/build/jrx_link
LINK_RTL ?= $(addprefix $(LINK_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(LINK_ROOT)/designs/jrx_link.json'))['files']))"))
LINK_SDC := $(addprefix $(LINK_ROOT)/constraints/, jrx_link_func.sdc jrx_link_shift.sdc jrx_link_flow.sdc partition_pins.tcl)
LINK_COMMON := $(LINK_FLOW)/settings.tcl $(LINK_FLOW)/common.tcl $(LINK_ROOT)/flow/common/parasitics.tcl

# Four threads at every stage, so that runs repeat exactly.
LINK_CORES := 4
LINK_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LINK_FLOW)/config.mk \
  WORK_HOME=$(LINK_BUILD)/orfs NUM_CORES=$(LINK_CORES) VERILOG_FILES="$(LINK_RTL)"
LINK_ORFS_RESULTS = $(LINK_BUILD)/orfs/results/ihp-sg13g2/jrx_link/base
LINK_OPENROAD = cd $(LINK_ROOT) && LINK_BUILD=$(LINK_BUILD) openroad -no_init -no_splash -exit -threads $(LINK_CORES) -log

.PHONY: link-synth link-floorplan link-scan link-pdn link-global link-place link-views link-check \
  link-check-bad link-ci link-clean

link-synth: $(LINK_BUILD)/1_synth.odb
link-floorplan: $(LINK_BUILD)/2_floorplan.odb
link-scan: $(LINK_BUILD)/3_scan.odb
link-pdn: $(LINK_BUILD)/4_pdn.odb
link-global: $(LINK_BUILD)/5_1_global.odb
link-place: $(LINK_BUILD)/5_2_place.odb
link-views: $(LINK_BUILD)/views/jrx_link.lef

# synthesis
$(LINK_BUILD)/1_synth.odb: $(LINK_RTL) $(LINK_FLOW)/config.mk $(LINK_ROOT)/constraints/jrx_link_func.sdc
	mkdir -p $(LINK_BUILD)/logs
	rm -rf $(LINK_BUILD)/orfs
	$(LINK_ORFS) synth > $(LINK_BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(LINK_BUILD)/logs/1_synth.log; exit 1; }
	cp $(LINK_ORFS_RESULTS)/1_2_yosys.v $(LINK_BUILD)/1_synth.v
	cp $(LINK_BUILD)/orfs/reports/ihp-sg13g2/jrx_link/base/synth_stat.txt $(LINK_BUILD)/logs/1_synth_stat.txt
	cp $(LINK_ORFS_RESULTS)/1_synth.odb $@

# floorplan: outline, SRAM rows, keep-outs, corridors, pins
$(LINK_BUILD)/2_floorplan.odb: $(LINK_BUILD)/1_synth.odb $(LINK_FLOW)/floorplan.tcl $(LINK_COMMON) $(LINK_SDC)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/2_floorplan.log $(LINK_FLOW)/floorplan.tcl

# scan cells, before the grid
$(LINK_BUILD)/3_scan.odb: $(LINK_BUILD)/2_floorplan.odb $(LINK_FLOW)/scan.tcl $(LINK_COMMON)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/3_scan.log $(LINK_FLOW)/scan.tcl

# power grid
$(LINK_BUILD)/4_pdn.odb: $(LINK_BUILD)/3_scan.odb $(LINK_FLOW)/pdn.tcl $(LINK_COMMON)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/4_pdn.log $(LINK_FLOW)/pdn.tcl

# global placement, pins and scan stitching
$(LINK_BUILD)/5_1_global.odb: $(LINK_BUILD)/4_pdn.odb $(LINK_FLOW)/global_place.tcl $(LINK_FLOW)/stitch.tcl $(LINK_COMMON) $(LINK_SDC)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/5_1_global.log $(LINK_FLOW)/global_place.tcl

# repair and detailed placement
$(LINK_BUILD)/5_2_place.odb: $(LINK_BUILD)/5_1_global.odb $(LINK_FLOW)/place.tcl $(LINK_COMMON) $(LINK_SDC)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/5_2_place.log $(LINK_FLOW)/place.tcl

# Views for the top, one corner per session. link-views-early writes them from the grid stage,
# before placement, so that the top can start.
LINK_VIEWS = $(LINK_BUILD)/views/jrx_link.lef $(LINK_BUILD)/views/jrx_link_slow.lib \
  $(LINK_BUILD)/views/jrx_link_typ.lib $(LINK_BUILD)/views/jrx_link_fast.lib
define link-views-from
	mkdir -p $(LINK_BUILD)/views
	for corner in fast typ slow; do \
	  export LINK_CORNER=$$corner LINK_VIEWS_SOURCE=$(1); \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/views_$$corner.log $(LINK_FLOW)/views.tcl || exit 1; \
	done
endef

$(LINK_BUILD)/views/jrx_link.lef: $(LINK_BUILD)/5_2_place.odb $(LINK_FLOW)/views.tcl $(LINK_FLOW)/lef_antenna.tcl $(LINK_FLOW)/model.tcl $(LINK_ROOT)/constraints/partition_pins.tcl $(LINK_COMMON) $(LINK_SDC)
	$(call link-views-from,5_2_place)

.PHONY: link-views-early link-views-tree
link-views-early: $(LINK_BUILD)/4_pdn.odb
	$(call link-views-from,4_pdn)

# views from the built tree, with its insertion, while the partition is routed
link-views-tree: $(LINK_BUILD)/6_cts.odb
	$(call link-views-from,6_cts)

# floorplan and scan targets on the placed partition
link-check: $(LINK_BUILD)/5_2_place.odb
	export LINK_CHECK_DB=$<; $(LINK_OPENROAD) $(LINK_BUILD)/logs/check_floorplan.log $(LINK_ROOT)/scripts/check_floorplan.tcl

# The check must refuse a database with a turned SRAM, one with touching SRAM rows, and settings with
# the wrong top layer.
link-check-bad: $(LINK_BUILD)/5_1_global.odb
	mkdir -p $(LINK_BUILD)/tests
	export LINK_CHECK_DB=$< LINK_BAD_DB=$(LINK_BUILD)/tests/turned_sram.odb; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/bad_turned_sram.log $(LINK_ROOT)/tests/cases/link_turned_sram.tcl
	export LINK_CHECK_DB=$(LINK_BUILD)/tests/turned_sram.odb; \
	  if $(LINK_OPENROAD) $(LINK_BUILD)/logs/check_turned_sram.log $(LINK_ROOT)/scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a turned SRAM"; exit 1; fi
	grep -q "^FAIL sram:orientation" $(LINK_BUILD)/logs/check_turned_sram.log
	export LINK_CHECK_DB=$< LINK_BAD_DB=$(LINK_BUILD)/tests/touching_rows.odb; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/bad_touching_rows.log $(LINK_ROOT)/tests/cases/link_touching_rows.tcl
	export LINK_CHECK_DB=$(LINK_BUILD)/tests/touching_rows.odb; \
	  if $(LINK_OPENROAD) $(LINK_BUILD)/logs/check_touching_rows.log $(LINK_ROOT)/scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed touching SRAM rows"; exit 1; fi
	grep -q "^FAIL sram:stack" $(LINK_BUILD)/logs/check_touching_rows.log
	export LINK_CHECK_DB=$< LINK_CHECK_SETTINGS=$(LINK_ROOT)/tests/cases/link_settings_metal5.tcl; \
	  if $(LINK_OPENROAD) $(LINK_BUILD)/logs/check_metal5.log $(LINK_ROOT)/scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed signals on Metal5"; exit 1; fi
	grep -q "^FAIL settings:layer" $(LINK_BUILD)/logs/check_metal5.log
	@echo "check_floorplan refused the three bad inputs"

# CI: the flow through global placement, every constraint mode, macros, supplies and the
# floorplan targets
link-ci: $(LINK_BUILD)/5_1_global.odb
	for mode in flow func shift; do \
	  export LINK_CI_MODE=$$mode LINK_CI_STAGE=5_1_global; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/ci_$$mode.log $(LINK_FLOW)/ci_checks.tcl || exit 1; \
	done
	export LINK_CHECK_DB=$<; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/check_floorplan_global.log $(LINK_ROOT)/scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory -f $(LINK_ROOT)/mk/flow_link.mk link-check-bad LINK_BUILD=$(LINK_BUILD) LINK_RTL="$(LINK_RTL)"

link-clean:
	rm -rf $(LINK_BUILD)
