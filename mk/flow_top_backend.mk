# Top-level back end: clock tree, repair, routing, finish, GDS and sign-off.
# Each stage starts from the database of the one before it, from build/jrx/5_place.odb on.

# The tree and every later stage time the partition on its final views, written from its built tree.
TOP_FINAL_VIEWS := $(PROJECT)/build/jrx_link/views/final
TOP_TREE_VIEWS := $(TOP_BUILD)/link_views
TOP_LINK_GDS ?= $(TOP_FINAL_VIEWS)/jrx_link.gds
# The SRAMs' LEF names edge and tap cells that the kit ships no layout for, as at the partition.
TOP_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

TOP_BACKEND = LINK_VIEWS=$(PROJECT)/$(TOP_TREE_VIEWS) TOP_SDC=$(PROJECT)/constraints/jrx_flow.sdc \
  STAGE_REPORTS=$(TOP_REPORTS) openroad -no_init -threads $(THREADS) -exit
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

.PHONY: top-tree top-trunk top-cts top-route top-eco top-eco2 top-final top-gds top-signoff top-tree-picture top-final-picture
top-tree: $(TOP_BUILD)/6_1_tree.odb
	@cat $(TOP_REPORTS)/clock_tree_summary.txt
top-trunk: $(TOP_BUILD)/6_3_trunk.odb
top-cts: $(TOP_BUILD)/6_2_cts.odb
top-route: $(TOP_BUILD)/7_2_route.odb
top-eco: $(TOP_BUILD)/7_3_eco.odb
top-eco2: $(TOP_BUILD)/7_4_eco.odb
top-final: $(TOP_BUILD)/8_final.odb
top-gds: $(TOP_BUILD)/8_final.gds
top-tree-picture: $(TOP_BUILD)/6_1_tree.png
top-final-picture: $(TOP_BUILD)/8_final.png

# Contents of the partition's final views. The file changes only when they do, so that new views
# rerun the top from its tree stage. A missing view stops the rule.
TOP_TREE_STAMP := $(TOP_BUILD)/link_views.md5
TOP_FINAL_FILES := $(TOP_FINAL_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(TOP_FINAL_VIEWS)/jrx_link_$(corner).lib)
$(TOP_TREE_STAMP): top-force
	@mkdir -p $(TOP_BUILD)
	@cat $(TOP_FINAL_FILES) > /dev/null
	@cat $(TOP_FINAL_FILES) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition views for the tree changed: $(TOP_FINAL_VIEWS)"; fi

# Clock tree from the placed floorplan, timed against the partition's final views, which the script
# copies to $(TOP_TREE_VIEWS) for the later stages. The views are not prerequisites, since their
# own rule would rebuild the partition.
$(TOP_BUILD)/6_1_tree.odb: $(TOP_BUILD)/5_place.odb flow/jrx/clock_tree.tcl $(TOP_SCRIPTS) constraints/jrx_flow.sdc $(TOP_TREE_STAMP) \
  $(wildcard flow/common/parasitics.tcl)
	mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_REPORTS=$(TOP_REPORTS) LINK_VIEWS=$(TOP_FINAL_VIEWS) \
	  TREE_VIEWS=$(PROJECT)/$(TOP_TREE_VIEWS) TOP_SDC=$(PROJECT)/constraints/jrx_flow.sdc \
	  openroad -no_init -threads $(THREADS) -exit flow/jrx/clock_tree.tcl 2>&1 | tee $(TOP_LOGS)/6_1_tree.log

# setup and hold repair on the built tree
$(TOP_BUILD)/6_2_cts.odb: $(TOP_BUILD)/6_1_tree.odb flow/jrx/cts.tcl constraints/jrx_flow.sdc
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ $(TOP_BACKEND) flow/jrx/cts.tcl 2>&1 | tee $(TOP_LOGS)/6_2_cts.log

# clock trunks on Metal5 and TopMetal1, routed before the signals and held as special wires
$(TOP_BUILD)/6_3_trunk.odb: $(TOP_BUILD)/6_2_cts.odb flow/jrx/trunk_route.tcl
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ $(TOP_BACKEND) flow/jrx/trunk_route.tcl 2>&1 | tee $(TOP_LOGS)/6_3_trunk.log

# partition-edge diodes, global route, repair and diodes on the guides, then fill, detailed route
# and diodes for what the detailed routes break; the step fails on any marker, open or antenna net.
# The trunk stage is left out by default: with the trunks held on Metal5 along the strips and the
# strip registers held in the strips, global routing overflowed in the strip over u_link1 and the
# detailed route stalled at about 300 markers (run jrx-route-7). TOP_ROUTE_INPUT=6_3_trunk takes it.
TOP_ROUTE_INPUT ?= 6_2_cts
$(TOP_BUILD)/7_1_groute.odb: $(TOP_BUILD)/$(TOP_ROUTE_INPUT).odb flow/jrx/route.tcl $(wildcard flow/common/parasitics.tcl)
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ ROUTE_STEP=global $(TOP_BACKEND) flow/jrx/route.tcl 2>&1 | tee $(TOP_LOGS)/7_1_groute.log

# Detailed routing is most of the top's run time, so it and the ECO's routing get eight threads.
$(TOP_BUILD)/7_2_route.odb $(TOP_BUILD)/7_3_eco.odb $(TOP_BUILD)/7_4_eco.odb: private THREADS := 8
$(TOP_BUILD)/7_2_route.odb: $(TOP_BUILD)/7_1_groute.odb flow/jrx/route.tcl
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ ROUTE_STEP=detail $(TOP_BACKEND) flow/jrx/route.tcl 2>&1 | tee $(TOP_LOGS)/7_2_route.log

# ECO on sign-off's extraction of the routed database (parasitics alone): sizing first and a few
# buffers, then only the changed nets routed again, with diodes where they need them. It fails on
# any marker, open or antenna net left. The flow runs two rounds, the second on sign-off's extraction
# of the first. The repair estimates the nets it changes from their placement, and in jrx-route-12
# the first round read +0.119 ns where sign-off of its routes found -0.030 ns (a sized fanout
# buffer's nets in the mapper). The partition runs two rounds as well.
TOP_ECO_SIGNOFF := $(TOP_BUILD)/eco_signoff
$(TOP_ECO_SIGNOFF)/%/parasitics/slow_1p08V_125C.spef: $(TOP_BUILD)/%.odb
	mkdir -p $(TOP_LOGS)
	signoff run signoff/jrx.toml -D layout=$(TOP_BUILD) -D stage=$* --only parasitics --out $(TOP_ECO_SIGNOFF)/$* \
	  > $(TOP_LOGS)/$*_parasitics.log 2>&1 || { tail -5 $(TOP_LOGS)/$*_parasitics.log; exit 1; }

# The register clock windows of the ECO's input database, over both levels flat on sign-off's
# extraction of the top and of the final partition, for the tap trim. The partition's sign-off
# runs before the top's in make signoff; without it the windows can't be read and the ECO stops.
# Its files are order-only: a sign-off run extracts the same final database again, and a changed
# partition reaches the top through its views, which rebuild the top from its floorplan.
TOP_LINK_SIGNOFF := $(BUILD)/signoff/jrx_link
$(TOP_LINK_SIGNOFF)/layout/final.v $(TOP_LINK_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_LINK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef:
	@echo "$@ is missing: the top's ECO reads the partition's sign-off (make link-signoff)"; exit 1
$(TOP_ECO_SIGNOFF)/%/clock_window.txt: $(TOP_ECO_SIGNOFF)/%/parasitics/slow_1p08V_125C.spef flow/jrx/clock_window.tcl \
  scripts/flat_timing_load.tcl constraints/jrx_func.sdc | $(TOP_LINK_SIGNOFF)/layout/final.v \
  $(TOP_LINK_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_LINK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	rm -f $@.new
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  FLAT_CORNER=$${corner%%_*} FLAT_MODE=func FLAT_LINK_NETLIST=$(TOP_LINK_SIGNOFF)/layout/final.v \
	    FLAT_TOP_NETLIST=$(TOP_ECO_SIGNOFF)/$*/layout/final.v FLAT_TOP_SPEF=$(TOP_ECO_SIGNOFF)/$*/parasitics/$$corner.spef \
	    FLAT_LINK_SPEF=$(TOP_LINK_SIGNOFF)/parasitics/$$corner.spef CLOCK_WINDOW_OUT=$@.$$corner \
	    timeout 1800 sta -no_init -no_splash -exit -threads 4 flow/jrx/clock_window.tcl > $(TOP_LOGS)/$*_clock_window_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_LOGS)/$*_clock_window_$$corner.log; exit 1; }; \
	  cat $@.$$corner >> $@.new && rm $@.$$corner; \
	done
	mv $@.new $@

$(TOP_BUILD)/7_3_eco.odb: ECO_INPUT := 7_2_route
$(TOP_BUILD)/7_4_eco.odb: ECO_INPUT := 7_3_eco
$(TOP_BUILD)/7_3_eco.odb: $(TOP_ECO_SIGNOFF)/7_2_route/parasitics/slow_1p08V_125C.spef $(TOP_ECO_SIGNOFF)/7_2_route/clock_window.txt
$(TOP_BUILD)/7_4_eco.odb: $(TOP_ECO_SIGNOFF)/7_3_eco/parasitics/slow_1p08V_125C.spef $(TOP_ECO_SIGNOFF)/7_3_eco/clock_window.txt
$(TOP_BUILD)/7_3_eco.odb $(TOP_BUILD)/7_4_eco.odb: flow/jrx/eco.tcl flow/jrx/eco_check.tcl constraints/jrx_flow.sdc $(wildcard flow/common/parasitics.tcl)
	set -o pipefail; STAGE_INPUT=$(TOP_BUILD)/$(ECO_INPUT).odb STAGE_OUTPUT=$@ \
	  ECO_PARASITICS=$(PROJECT)/$(TOP_ECO_SIGNOFF)/$(ECO_INPUT)/parasitics \
	  ECO_CLOCK_WINDOW=$(PROJECT)/$(TOP_ECO_SIGNOFF)/$(ECO_INPUT)/clock_window.txt \
	  $(TOP_BACKEND) flow/jrx/eco.tcl 2>&1 | tee $(TOP_LOGS)/$(basename $(@F)).log
	@! grep -m5 'STA-1651' $(TOP_LOGS)/$(basename $(@F)).log \
	  || { echo "$(basename $(@F)): the extraction read in the ECO names pins that its nets no longer have"; exit 1; }
	set -o pipefail; STAGE_INPUT=$(basename $@)_routed.odb STAGE_OUTPUT=$@ \
	  $(TOP_BACKEND) flow/jrx/eco_check.tcl 2>&1 | tee $(TOP_LOGS)/$(basename $(@F))_check.log

# Supplies, final database and DEF, extracted timing, from the ECO's database. TOP_FINAL_INPUT=7_2_route
# finishes the routed database without the ECO, and 7_3_eco after one round.
TOP_FINAL_INPUT ?= 7_4_eco
$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/$(TOP_FINAL_INPUT).odb flow/jrx/finish.tcl constraints/jrx_flow.sdc
	set -o pipefail; STAGE_INPUT=$< STAGE_OUTPUT=$@ $(TOP_BACKEND) flow/jrx/finish.tcl 2>&1 | tee $(TOP_LOGS)/8_final.log

# GDS from the DEF with the kit's cells and the partitions' own layout. The technology file's LEF
# paths count from the DEF's folder, so it is written there. The partition's GDS is no
# prerequisite, since its own rule would rebuild the partition. Until it is written, the partition
# stays an empty cell, so that the top's own shapes can still be checked, and the rule says so.
$(TOP_BUILD)/8_final.gds: $(TOP_BUILD)/8_final.odb
	$(if $(wildcard $(TOP_LINK_GDS)),,@echo "partition GDS $(TOP_LINK_GDS) not written yet: jrx_link stays an empty cell")
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --reference-dir $(TOP_BUILD) --map-files $(TOP_PLATFORM)/sg13g2.map \
	  --lef-files $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_VIEWS)/lef/$(m).lef) $(TOP_TREE_VIEWS)/jrx_link.lef
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)$(if $(wildcard $(TOP_LINK_GDS)),,|jrx_link)' klayout -zz -rd design_name=jrx -rd in_def=$(TOP_BUILD)/8_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_VIEWS)/gds/$(m).gds) $(wildcard $(TOP_LINK_GDS))" \
	  -rd seal_file="" -rd out_file=$(TOP_BUILD)/8_final.tmp.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map=$(TOP_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/8_gds.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/8_gds.log; exit 1; }
	! grep -i "error" $(TOP_LOGS)/8_gds.log
	mv $(TOP_BUILD)/8_final.tmp.gds $@

# layout pictures of the tree and of the final database
$(TOP_BUILD)/6_1_tree.png $(TOP_BUILD)/8_final.png: $(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/jrx/picture.tcl flow/jrx/picture.py
	STAGE_INPUT=$< PICTURE_SHAPES=$(TOP_BUILD)/$*.shapes openroad -no_init -exit flow/jrx/picture.tcl
	$(PYTHON_EXE) flow/jrx/picture.py $(TOP_BUILD)/$*.shapes $@

# sign-off of the GDS and the final database; a full run takes an hour or more
top-signoff: $(TOP_BUILD)/8_final.gds
	signoff run signoff/jrx.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jrx

# The kit's antenna deck made stricter for the top's GDS, which holds the partitions' layout. A
# diode counts only above 0.16 um2, and a gate is no longer passed because a driver joins its net
# on a higher metal. OpenROAD's abstract of the partition has no antenna values, so the flow's
# check and sign-off's deck can pass nets across the partition's edge that break the rule.
# Ratios up to 220 against the limit of 200 may stand; the check fails on any item above that.
.PHONY: top-antenna-strict
top-antenna-strict: $(TOP_BUILD)/8_final.gds
	mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	sed $(ANTENNA_STRICT_SED) $(ANTENNA_DECKS)/antenna.drc > $(TOP_BUILD)/antenna_strict.drc
	rm -f $(TOP_REPORTS)/antenna_strict.lyrdb
	klayout -b -r $(TOP_BUILD)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=jrx \
	  -rd report=$(abspath $(TOP_REPORTS))/antenna_strict.lyrdb > $(TOP_LOGS)/antenna_strict.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/antenna_strict.log; exit 1; }
	! grep -m3 "ERROR" $(TOP_LOGS)/antenna_strict.log
	set -o pipefail; python3 scripts/antenna_items.py $(TOP_REPORTS)/antenna_strict.lyrdb 220 | tee $(TOP_REPORTS)/antenna_strict.txt
