# jrx_link back end: clock tree, routing, fill, GDS, hand-off views and sign-off.
# Each stage starts from the database of the one before it, from build/jrx_link/5_2_place.odb on.

ifndef LINK_FLOW
include $(dir $(lastword $(MAKEFILE_LIST)))flow_link.mk
endif

LINK_FINAL := $(LINK_BUILD)/views/final
LINK_BACKEND_SDC := $(LINK_ROOT)/constraints/jrx_link_flow.sdc
LINK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LINK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LINK_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
LINK_SIGNOFF_OUT := $(LINK_ROOT)/build/signoff/jrx_link

# The SRAM layouts hold empty placeholder cells of their bit kit.
LINK_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: link-cts link-route link-eco link-eco2 link-eco3 link-final link-gds link-handoff link-signoff link-picture
link-cts: $(LINK_BUILD)/6_cts.odb
link-route: $(LINK_BUILD)/7_2_route.odb
link-eco: $(LINK_BUILD)/7_3_eco.odb
link-eco2: $(LINK_BUILD)/7_4_eco.odb
link-eco3: $(LINK_BUILD)/7_5_eco.odb
link-final: $(LINK_BUILD)/8_final.odb
link-gds: $(LINK_FINAL)/jrx_link.gds
link-handoff: $(LINK_FINAL)/jrx_link.lef
link-picture: $(LINK_BUILD)/8_final.png

# clock tree and repair on the built tree
$(LINK_BUILD)/6_cts.odb: $(LINK_BUILD)/5_2_place.odb $(LINK_FLOW)/cts.tcl $(LINK_FLOW)/cts_fences.tcl $(LINK_FLOW)/cts_balance.tcl $(LINK_COMMON) $(LINK_SDC)
	$(LINK_OPENROAD) $(LINK_BUILD)/logs/6_cts.log $(LINK_FLOW)/cts.tcl

# global route with repair and diodes, then fill and detailed route
$(LINK_BUILD)/7_1_grt.odb: $(LINK_BUILD)/6_cts.odb $(LINK_FLOW)/route.tcl $(LINK_COMMON) $(LINK_SDC)
	export LINK_ROUTE_STEP=global; $(LINK_OPENROAD) $(LINK_BUILD)/logs/7_1_grt.log $(LINK_FLOW)/route.tcl

# Detailed routing gets eight threads and the ECO's routing twelve, since nothing else of the flow
# runs beside the ECO. The setting is private, since make would pass it on to every stage before them.
$(LINK_BUILD)/7_2_route.odb: private LINK_CORES := 8
$(LINK_BUILD)/7_3_eco.odb $(LINK_BUILD)/7_4_eco.odb $(LINK_BUILD)/7_5_eco.odb: private LINK_CORES := 12
$(LINK_BUILD)/7_2_route.odb: $(LINK_BUILD)/7_1_grt.odb $(LINK_FLOW)/route.tcl $(LINK_FLOW)/route_clean.tcl $(LINK_FLOW)/opens.tcl
	export LINK_ROUTE_STEP=detail; $(LINK_OPENROAD) $(LINK_BUILD)/logs/7_2_route.log $(LINK_FLOW)/route.tcl
	$(call link_opens,7_2_route)

# Open nets of a routed stage (flow/jrx_link/opens.tcl): found from an extraction in a session of
# their own, routed again and looked for once more, three times at most; the stage fails on any left.
# The route's session counts as done when it has written its .done file (see opens.tcl).
define link_opens
	for round in 1 2 3 4; do \
	  export LINK_OPENS_STAGE=$(1) LINK_OPENS_STEP=find; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/$(1)_opens_find_$$round.log $(LINK_FLOW)/opens.tcl || exit 1; \
	  [ -s $(LINK_BUILD)/reports/$(1)_opens.txt ] || exit 0; \
	  [ $$round -lt 4 ] || { echo "open nets left in $(1):"; cat $(LINK_BUILD)/reports/$(1)_opens.txt; exit 1; }; \
	  export LINK_OPENS_STEP=fix; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/$(1)_opens_fix_$$round.log $(LINK_FLOW)/opens.tcl \
	    || echo "open nets: the route's session of $(1) ended with status $$?"; \
	  [ -f $(LINK_BUILD)/reports/$(1)_opens_fix.done ] || exit 1; \
	done
endef

# Timing ECO on the routed database against sign-off's extraction of it (parasitics alone), in up
# to three rounds, each on sign-off's extraction of the one before. The repair estimates the nets that it
# changes from their placement. In run jrx_link-clean-1 one round read +0.135 ns where sign-off of
# its routes found -0.627 ns (two gates resized on a register's fanout to the descrambler). Each
# round routes every net afresh, so a net across the SRAM stack can come out longer than in the
# round before: in clean-9 the second round's routes took ilas_expect[64] from 130 to 379 fF
# (limit 300), and sign-off failed on it. A round that finds nothing to mend writes its input
# unchanged, so the third costs nothing after a clean second.
LINK_ECO_SIGNOFF := $(LINK_BUILD)/eco_signoff
$(LINK_ECO_SIGNOFF)/%/parasitics/slow_1p08V_125C.spef: $(LINK_BUILD)/%.odb
	cd $(LINK_ROOT) && signoff run signoff/jrx_link.toml -D layout=$(LINK_BUILD) -D stage=$* --only parasitics \
	  --out $(LINK_ECO_SIGNOFF)/$* > $(LINK_BUILD)/logs/$*_parasitics.log 2>&1 \
	  || { tail -5 $(LINK_BUILD)/logs/$*_parasitics.log; exit 1; }

$(LINK_BUILD)/7_3_eco.odb: LINK_ECO_INPUT := 7_2_route
$(LINK_BUILD)/7_4_eco.odb: LINK_ECO_INPUT := 7_3_eco
$(LINK_BUILD)/7_5_eco.odb: LINK_ECO_INPUT := 7_4_eco
$(LINK_BUILD)/7_3_eco.odb: $(LINK_ECO_SIGNOFF)/7_2_route/parasitics/slow_1p08V_125C.spef
$(LINK_BUILD)/7_4_eco.odb: $(LINK_ECO_SIGNOFF)/7_3_eco/parasitics/slow_1p08V_125C.spef
$(LINK_BUILD)/7_5_eco.odb: $(LINK_ECO_SIGNOFF)/7_4_eco/parasitics/slow_1p08V_125C.spef
$(LINK_BUILD)/7_3_eco.odb $(LINK_BUILD)/7_4_eco.odb $(LINK_BUILD)/7_5_eco.odb: $(LINK_FLOW)/eco.tcl $(LINK_FLOW)/route_clean.tcl $(LINK_FLOW)/opens.tcl $(LINK_COMMON) $(LINK_SDC)
	export LINK_ECO_INPUT=$(LINK_ECO_INPUT) LINK_ECO_OUTPUT=$(basename $(@F)) \
	  LINK_ECO_PARASITICS=$(LINK_ECO_SIGNOFF)/$(LINK_ECO_INPUT)/parasitics; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/$(basename $(@F)).log $(LINK_FLOW)/eco.tcl
	$(call link_opens,$(basename $(@F)))

# Final checks, DEF, netlist and parasitics of the ECO's database. LINK_FINAL_SOURCE=7_2_route
# finishes the routed database without the ECO, and 7_3_eco or 7_4_eco after one or two rounds.
LINK_FINAL_SOURCE ?= 7_5_eco
$(LINK_BUILD)/8_final.odb: $(LINK_BUILD)/$(LINK_FINAL_SOURCE).odb $(LINK_FLOW)/finish.tcl $(LINK_COMMON) $(LINK_SDC)
	export LINK_FINAL_SOURCE=$(LINK_FINAL_SOURCE); $(LINK_OPENROAD) $(LINK_BUILD)/logs/8_final.log $(LINK_FLOW)/finish.tcl

# GDS, streamed from the DEF with the kit's cell and SRAM layouts. The technology file's LEF
# paths count from the DEF's folder, so it is written there; from elsewhere the vias are lost.
$(LINK_FINAL)/jrx_link.gds: $(LINK_BUILD)/8_final.odb
	mkdir -p $(LINK_FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LINK_PLATFORM)/sg13g2.lyt \
	  --output $(LINK_BUILD)/klayout.lyt --reference-dir $(LINK_BUILD) --map-files $(LINK_PLATFORM)/sg13g2.map \
	  --lef-files $(LINK_PLATFORM)/lef/sg13g2_tech.lef $(LINK_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(LINK_SRAMS),$(LINK_SRAM_VIEWS)/lef/$(m).lef)
	GDS_ALLOW_EMPTY='$(LINK_GDS_EMPTY)' klayout -zz -rd design_name=jrx_link -rd in_def=$(LINK_BUILD)/8_final.def \
	  -rd in_files="$(LINK_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(LINK_SRAMS),$(LINK_SRAM_VIEWS)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$(LINK_FINAL)/jrx_link.tmp.gds -rd tech_file=$(LINK_BUILD)/klayout.lyt \
	  -rd layer_map=$(LINK_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(LINK_BUILD)/logs/8_gds.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/logs/8_gds.log; exit 1; }
	mv $(LINK_FINAL)/jrx_link.tmp.gds $@

# Hand-off views for the top: Liberty for each corner, each in a session of its own, then the
# abstract, netlist and constraints.
$(LINK_FINAL)/jrx_link.lef: $(LINK_BUILD)/8_final.odb $(LINK_FLOW)/handoff.tcl $(LINK_FLOW)/lef_antenna.tcl $(LINK_FLOW)/model.tcl $(LINK_ROOT)/constraints/partition_pins.tcl $(LINK_COMMON) $(LINK_SDC)
	mkdir -p $(LINK_FINAL)
	for corner in fast typ slow; do \
	  export LINK_CORNER=$$corner; \
	  $(LINK_OPENROAD) $(LINK_BUILD)/logs/handoff_$$corner.log $(LINK_FLOW)/handoff.tcl || exit 1; \
	done

# layout picture of the final database, drawn by the top's picture scripts
$(LINK_BUILD)/8_final.png: $(LINK_BUILD)/8_final.odb
	STAGE_INPUT=$< PICTURE_SHAPES=$(LINK_BUILD)/8_final.shapes \
	  openroad -no_init -no_splash -exit $(LINK_ROOT)/flow/jrx/picture.tcl > $(LINK_BUILD)/logs/8_picture.log 2>&1
	$(PYTHON_EXE) $(LINK_ROOT)/flow/jrx/picture.py $(LINK_BUILD)/8_final.shapes $@

# sign-off of the GDS and the final database; a full run takes a while
link-signoff: $(LINK_FINAL)/jrx_link.gds $(LINK_FINAL)/jrx_link.lef
	cd $(LINK_ROOT) && signoff run signoff/jrx_link.toml $(SIGNOFF_FLAGS) --out $(LINK_SIGNOFF_OUT)

# The kit's antenna deck made stricter for the partition's GDS, as for the top (make
# top-antenna-strict): a diode counts only above 0.16 um2, and a gate is not passed because a
# driver joins its net on a higher metal. The deck reads the SRAMs' own wires and gates, which
# their views leave out. Ratios up to 220 against the limit of 200 may stand; the check fails on
# any item above that.
.PHONY: link-antenna-strict
link-antenna-strict: $(LINK_FINAL)/jrx_link.gds
	mkdir -p $(LINK_BUILD)/reports $(LINK_BUILD)/logs
	sed $(ANTENNA_STRICT_SED) $(ANTENNA_DECKS)/antenna.drc > $(LINK_BUILD)/antenna_strict.drc
	rm -f $(LINK_BUILD)/reports/antenna_strict.lyrdb
	klayout -b -r $(LINK_BUILD)/antenna_strict.drc -rd input=$(abspath $<) -rd topcell=jrx_link \
	  -rd report=$(abspath $(LINK_BUILD))/reports/antenna_strict.lyrdb > $(LINK_BUILD)/logs/antenna_strict.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/logs/antenna_strict.log; exit 1; }
	! grep -m3 "ERROR" $(LINK_BUILD)/logs/antenna_strict.log
	set -o pipefail; python3 $(LINK_ROOT)/scripts/antenna_items.py $(LINK_BUILD)/reports/antenna_strict.lyrdb 220 \
	  | tee $(LINK_BUILD)/reports/antenna_strict.txt
