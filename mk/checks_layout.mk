# Own checks beside sign-off: layout, clock tree and flat timing targets.
# Each check-NAME-bad target passes only when check NAME fails on its bad input from tests/cases.

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build/checks2
LAYOUT_SCRIPTS := $(LAYOUT_ROOT)/scripts
LAYOUT_CASES := $(LAYOUT_ROOT)/tests/cases
LAYOUT_TIMEOUT ?= 3600
LAYOUT_OPENROAD := timeout $(LAYOUT_TIMEOUT) openroad -no_init -no_splash -exit -threads 4
LAYOUT_STA := timeout $(LAYOUT_TIMEOUT) sta -no_init -no_splash -exit -threads 4

# Databases: the newest stage of each level, and the placed partition for utilization
LAYOUT_LINK_DB ?= $(lastword $(sort $(wildcard $(LAYOUT_ROOT)/build/jrx_link/[0-9]_*.odb)))
LAYOUT_TOP_DB ?= $(lastword $(sort $(wildcard $(LAYOUT_ROOT)/build/jrx/[0-9]_*.odb)))
LAYOUT_LINK_PLACED ?= $(LAYOUT_ROOT)/build/jrx_link/5_2_place.odb
LAYOUT_TOP_GDS ?= $(lastword $(sort $(wildcard $(LAYOUT_ROOT)/build/jrx/[0-9]_*.gds)))

# Final netlists and parasitics as sign-off wrote them for each level
FLAT_LINK_NETLIST ?= $(LAYOUT_ROOT)/build/signoff/jrx_link/layout/final.v
FLAT_TOP_NETLIST ?= $(LAYOUT_ROOT)/build/signoff/jrx/layout/final.v
FLAT_LINK_SPEF_slow ?= $(firstword $(wildcard $(LAYOUT_ROOT)/build/signoff/jrx_link/parasitics/slow*.spef))
FLAT_LINK_SPEF_fast ?= $(firstword $(wildcard $(LAYOUT_ROOT)/build/signoff/jrx_link/parasitics/fast*.spef))
FLAT_TOP_SPEF_slow ?= $(firstword $(wildcard $(LAYOUT_ROOT)/build/signoff/jrx/parasitics/slow*.spef))
FLAT_TOP_SPEF_fast ?= $(firstword $(wildcard $(LAYOUT_ROOT)/build/signoff/jrx/parasitics/fast*.spef))

LAYOUT_CHECKS := check-clock-tree check-hold-share check-utilization check-channels check-tm2-spacing \
  check-layers check-clock-slew check-flat-timing check-partition-slew
.PHONY: checks-layout checks-layout-bad $(LAYOUT_CHECKS) $(addsuffix -bad,$(LAYOUT_CHECKS))

# Every check runs, and the target fails if any did.
checks-layout:
	@status=0; for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk $$check || status=1; \
	done; exit $$status

checks-layout-bad:
	@status=0; for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk $$check-bad || status=1; \
	done; exit $$status

# One sta session for each corner (and mode): $(1) script, $(2) log folder, $(3) corners, $(4) modes,
# $(5) top netlist, $(6) further settings. The clock checks take the parasitics where they exist.
define layout_flat
	@mkdir -p $(2); status=0; \
	for corner in $(3); do for mode in $(4); do \
	  case $$corner in slow) top_spef="$(FLAT_TOP_SPEF_slow)"; link_spef="$(FLAT_LINK_SPEF_slow)";; \
	    *) top_spef="$(FLAT_TOP_SPEF_fast)"; link_spef="$(FLAT_LINK_SPEF_fast)";; esac; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LINK_NETLIST=$(FLAT_LINK_NETLIST) FLAT_TOP_NETLIST=$(5) \
	    FLAT_TOP_SPEF=$$top_spef FLAT_LINK_SPEF=$$link_spef $(6) \
	    $(LAYOUT_STA) $(LAYOUT_SCRIPTS)/$(1) > $(2)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|n/a|note|parasitics|Error)' $(2)/$$mode.$$corner.log || echo "$(1) $$mode $$corner: no verdict, see $(2)/$$mode.$$corner.log"; \
	done; done; exit $$status
endef

# An odb check on one database: $(1) script, $(2) database, $(3) log
define layout_odb
	@mkdir -p $(dir $(3))
	@test -n "$(2)" || { echo "$(1): no database"; exit 1; }
	@CHECK_DB=$(2) $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/$(1) > $(3) 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|note|Error|channels|layers)' $(3) || echo "$(1): no verdict, see $(3)"; exit $$status
endef

# The check must fail on the bad input, with the failure that the input was made for:
# $(1) check command, $(2) log, $(3) expected line
define layout_expect_failure
	@if $(1); then echo "the check passed its bad input, see $(2)"; exit 1; fi
	@grep -q -E '$(3)' $(2) || { echo "the check failed on its bad input without '$(3)', see $(2)"; exit 1; }
	@echo "refused as expected: $$(grep -m1 -E '$(3)' $(2))"
endef

# insertion delay and skew, flat over both levels
check-clock-tree:
	$(call layout_flat,clock_tree.tcl,$(LAYOUT_BUILD)/clock_tree,slow fast,func,$(FLAT_TOP_NETLIST))

# A bad copy of the top's netlist, and of its parasitics where there are some: $(1) generator, $(2) folder
define layout_bad_top
	mkdir -p $(2)
	python3 $(LAYOUT_CASES)/$(1) $(FLAT_TOP_NETLIST) $(2)/jrx.v \
	  $(if $(FLAT_TOP_SPEF_slow),$(FLAT_TOP_SPEF_slow) $(2)/jrx_slow.spef) \
	  $(if $(FLAT_TOP_SPEF_fast),$(FLAT_TOP_SPEF_fast) $(2)/jrx_fast.spef)
endef
layout_bad_spefs = FLAT_TOP_NETLIST=$(1)/jrx.v LAYOUT_BUILD=$(1) \
  $(if $(FLAT_TOP_SPEF_slow),FLAT_TOP_SPEF_slow=$(1)/jrx_slow.spef) \
  $(if $(FLAT_TOP_SPEF_fast),FLAT_TOP_SPEF_fast=$(1)/jrx_fast.spef)

check-clock-tree-bad:
	$(call layout_bad_top,clock_tree_bad.py,$(LAYOUT_BUILD)/clock_tree_bad)
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk check-clock-tree \
	  $(call layout_bad_spefs,$(LAYOUT_BUILD)/clock_tree_bad), \
	  $(LAYOUT_BUILD)/clock_tree_bad/clock_tree/func.slow.log,^FAIL tap_skew/slow)

# hold repair's share of the cell area, each level
check-hold-share:
	$(call layout_odb,hold_share.tcl,$(LAYOUT_LINK_DB),$(LAYOUT_BUILD)/hold_share/jrx_link.log)
	$(call layout_odb,hold_share.tcl,$(LAYOUT_TOP_DB),$(LAYOUT_BUILD)/hold_share/jrx.log)

check-hold-share-bad:
	mkdir -p $(LAYOUT_BUILD)/hold_share_bad
	CHECK_DB=$(LAYOUT_LINK_DB) BAD_DB=$(LAYOUT_BUILD)/hold_share_bad/jrx_link.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CASES)/hold_share_bad.tcl > $(LAYOUT_BUILD)/hold_share_bad/make.log 2>&1
	$(call layout_expect_failure,CHECK_DB=$(LAYOUT_BUILD)/hold_share_bad/jrx_link.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/hold_share.tcl > $(LAYOUT_BUILD)/hold_share_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/hold_share_bad/check.log,^FAIL hold_share/jrx_link)

# partition utilization as placed
check-utilization:
	$(call layout_odb,utilization.tcl,$(LAYOUT_LINK_PLACED),$(LAYOUT_BUILD)/utilization/jrx_link.log)

check-utilization-bad:
	mkdir -p $(LAYOUT_BUILD)/utilization_bad
	CHECK_DB=$(LAYOUT_LINK_PLACED) BAD_DB=$(LAYOUT_BUILD)/utilization_bad/jrx_link.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CASES)/utilization_bad.tcl > $(LAYOUT_BUILD)/utilization_bad/make.log 2>&1
	$(call layout_expect_failure,CHECK_DB=$(LAYOUT_BUILD)/utilization_bad/jrx_link.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/utilization.tcl > $(LAYOUT_BUILD)/utilization_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/utilization_bad/check.log,^FAIL utilization)

# channels between the partitions and between the SRAMs of a row
check-channels:
	$(call layout_odb,channels.tcl,$(LAYOUT_LINK_DB),$(LAYOUT_BUILD)/channels/jrx_link.log)
	$(call layout_odb,channels.tcl,$(LAYOUT_TOP_DB),$(LAYOUT_BUILD)/channels/jrx.log)

check-channels-bad:
	mkdir -p $(LAYOUT_BUILD)/channels_bad
	for level in jrx_link:$(LAYOUT_LINK_DB) jrx:$(LAYOUT_TOP_DB); do \
	  CHECK_DB=$${level#*:} BAD_DB=$(LAYOUT_BUILD)/channels_bad/$${level%%:*}.odb $(LAYOUT_OPENROAD) \
	    $(LAYOUT_CASES)/channels_bad.tcl > $(LAYOUT_BUILD)/channels_bad/make_$${level%%:*}.log 2>&1 || exit 1; \
	done
	$(call layout_expect_failure,CHECK_DB=$(LAYOUT_BUILD)/channels_bad/jrx_link.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/channels.tcl > $(LAYOUT_BUILD)/channels_bad/jrx_link.log 2>&1, \
	  $(LAYOUT_BUILD)/channels_bad/jrx_link.log,^FAIL channel .* 6[0-9]\.[0-9]+ um wide)
	$(call layout_expect_failure,CHECK_DB=$(LAYOUT_BUILD)/channels_bad/jrx.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/channels.tcl > $(LAYOUT_BUILD)/channels_bad/jrx.log 2>&1, \
	  $(LAYOUT_BUILD)/channels_bad/jrx.log,^FAIL channel u_link0 .* um wide)

# TopMetal2 spacing at the top, on the database and on the GDS where there is one
check-tm2-spacing:
	@test -n "$(LAYOUT_TOP_DB)" || { echo "tm2_spacing: no database"; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)/tm2_spacing
	CHECK_DB=$(LAYOUT_TOP_DB) TM2_SHAPES=$(LAYOUT_BUILD)/tm2_spacing/jrx.shapes $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/tm2_spacing.tcl > $(LAYOUT_BUILD)/tm2_spacing/shapes.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/tm2_spacing/shapes.log; exit 1; }
	$(PYTHON_EXE) $(LAYOUT_SCRIPTS)/tm2_spacing.py $(LAYOUT_BUILD)/tm2_spacing/jrx.shapes
	$(if $(LAYOUT_TOP_GDS),$(PYTHON_EXE) $(LAYOUT_SCRIPTS)/tm2_spacing.py $(LAYOUT_TOP_GDS) jrx)

check-tm2-spacing-bad:
	mkdir -p $(LAYOUT_BUILD)/tm2_spacing_bad
	CHECK_DB=$(LAYOUT_TOP_DB) BAD_DB=$(LAYOUT_BUILD)/tm2_spacing_bad/jrx.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CASES)/tm2_spacing_bad.tcl > $(LAYOUT_BUILD)/tm2_spacing_bad/make.log 2>&1
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk check-tm2-spacing \
	  LAYOUT_TOP_DB=$(LAYOUT_BUILD)/tm2_spacing_bad/jrx.odb LAYOUT_TOP_GDS= LAYOUT_BUILD=$(LAYOUT_BUILD)/tm2_spacing_bad \
	  > $(LAYOUT_BUILD)/tm2_spacing_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/tm2_spacing_bad/check.log,^FAIL tm2_spacing/jrx 1 places)

# Routing layers at the top: signals to Metal5, the clock trunk on Metal5 and TopMetal1. Sign-off's
# [routing] top_layer already holds every net of the partition to Metal4 and of the top to TopMetal1.
check-layers:
	$(call layout_odb,layers.tcl,$(LAYOUT_TOP_DB),$(LAYOUT_BUILD)/layers/jrx.log)

check-layers-bad:
	mkdir -p $(LAYOUT_BUILD)/layers_bad
	CHECK_DB=$(LAYOUT_TOP_DB) BAD_DB=$(LAYOUT_BUILD)/layers_bad/jrx.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_CASES)/layers_bad.tcl > $(LAYOUT_BUILD)/layers_bad/make.log 2>&1
	$(call layout_expect_failure,CHECK_DB=$(LAYOUT_BUILD)/layers_bad/jrx.odb $(LAYOUT_OPENROAD) \
	  $(LAYOUT_SCRIPTS)/layers.tcl > $(LAYOUT_BUILD)/layers_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/layers_bad/check.log,^FAIL layers/signal 1 of .*: sysref)
	@grep -q -E '^  off layer: tap_u_link0_net 100 um on Metal3' $(LAYOUT_BUILD)/layers_bad/check.log \
	  || { echo "the check missed the trunk on Metal3, see $(LAYOUT_BUILD)/layers_bad/check.log"; exit 1; }

# clock-path slew, where the constraints set a limit for it
check-clock-slew:
	$(call layout_flat,clock_slew.tcl,$(LAYOUT_BUILD)/clock_slew,slow fast,func shift,$(FLAT_TOP_NETLIST),\
	  $(if $(FLAT_CONSTRAINTS),FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS)))

check-clock-slew-bad:
	rm -rf $(LAYOUT_BUILD)/clock_slew_bad/constraints
	mkdir -p $(LAYOUT_BUILD)/clock_slew_bad/constraints
	cp $(LAYOUT_ROOT)/constraints/*.sdc $(LAYOUT_BUILD)/clock_slew_bad/constraints/
	for mode in func shift; do \
	  cat $(LAYOUT_CASES)/clock_slew_bad.sdc >> $(LAYOUT_BUILD)/clock_slew_bad/constraints/jrx_$$mode.sdc; \
	done
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk check-clock-slew \
	  LAYOUT_BUILD=$(LAYOUT_BUILD)/clock_slew_bad FLAT_CONSTRAINTS=$(LAYOUT_BUILD)/clock_slew_bad/constraints, \
	  $(LAYOUT_BUILD)/clock_slew_bad/clock_slew/func.slow.log,^FAIL clock_slew/func/slow +[0-9]+ of)

# Setup and hold over both levels, both modes, both corners. A clean session prints no warning,
# so one in any log (a net of the parasitics that the netlist lacks, say) fails the check.
check-flat-timing:
	$(call layout_flat,flat_timing.tcl,$(LAYOUT_BUILD)/flat_timing,slow fast,func shift,$(FLAT_TOP_NETLIST))
	@! grep -m3 '^Warning' $(LAYOUT_BUILD)/flat_timing/*.log || { echo "FAIL flat_timing: warnings in the sessions"; exit 1; }

# Partition pin slacks by its Liberty model against flat, both modes and corners. Model minus flat
# slack must lie within +0.020 and -0.150 ns at every pin (scripts/model_flat.tcl).
FLAT_LINK_VIEWS ?= $(LAYOUT_ROOT)/build/jrx_link/views/final
.PHONY: compare-model-flat
compare-model-flat:
	@rm -rf $(LAYOUT_BUILD)/model_flat
	$(call layout_flat,model_flat.tcl,$(LAYOUT_BUILD)/model_flat/model,slow fast,func shift,$(FLAT_TOP_NETLIST),\
	  FLAT_VIEW=model FLAT_TABLE=$(LAYOUT_BUILD)/model_flat/model/$$mode.$$corner.table \
	  FLAT_LINK_LIBERTY=$(FLAT_LINK_VIEWS)/jrx_link_$$corner.lib)
	$(call layout_flat,model_flat.tcl,$(LAYOUT_BUILD)/model_flat/flat,slow fast,func shift,$(FLAT_TOP_NETLIST),\
	  FLAT_VIEW=flat FLAT_TABLE=$(LAYOUT_BUILD)/model_flat/flat/$$mode.$$corner.table)
	@grep -m3 '^Warning' $(LAYOUT_BUILD)/model_flat/*/*.log || true
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  tclsh $(LAYOUT_SCRIPTS)/model_flat.tcl $(LAYOUT_BUILD)/model_flat/model/$$mode.$$corner.table \
	    $(LAYOUT_BUILD)/model_flat/flat/$$mode.$$corner.table 2>&1 || status=1; \
	done; done > $(LAYOUT_BUILD)/model_flat/summary.txt; \
	cat $(LAYOUT_BUILD)/model_flat/summary.txt; exit $$status

check-flat-timing-bad:
	$(call layout_bad_top,flat_timing_bad.py,$(LAYOUT_BUILD)/flat_timing_bad)
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk check-flat-timing \
	  $(call layout_bad_spefs,$(LAYOUT_BUILD)/flat_timing_bad), \
	  $(LAYOUT_BUILD)/flat_timing_bad/flat_timing/func.slow.log,^FAIL port/u_link1/release/func/slow .*setup -)

# Slew at every partition pin in the top against the bound of constraints/partition_pins.tcl, on
# the partition's final Liberty model and the top's extraction. The bad input is a copy of the
# slow model whose phy_a[0] pin loads 2 pF.
check-partition-slew:
	$(call layout_flat,partition_slew.tcl,$(LAYOUT_BUILD)/partition_slew,slow fast,func,$(FLAT_TOP_NETLIST),\
	  FLAT_LINK_LIBERTY=$(FLAT_LINK_VIEWS)/jrx_link_$$corner.lib)

check-partition-slew-bad:
	@mkdir -p $(LAYOUT_BUILD)/partition_slew_bad
	@awk '/pin\("phy_a\[0\]"\)/ { found = 1 } found && /capacitance :/ { sub(/capacitance : [0-9.]+/, "capacitance : 2.0"); found = 0; changed++ } \
	  { print } END { if (changed != 1) exit 1 }' $(FLAT_LINK_VIEWS)/jrx_link_slow.lib > $(LAYOUT_BUILD)/partition_slew_bad/jrx_link_slow.lib \
	  || { echo "no capacitance line for phy_a[0] in $(FLAT_LINK_VIEWS)/jrx_link_slow.lib"; exit 1; }
	@cp $(FLAT_LINK_VIEWS)/jrx_link_fast.lib $(LAYOUT_BUILD)/partition_slew_bad/
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk check-partition-slew \
	  FLAT_LINK_VIEWS=$(LAYOUT_BUILD)/partition_slew_bad LAYOUT_BUILD=$(LAYOUT_BUILD)/partition_slew_bad, \
	  $(LAYOUT_BUILD)/partition_slew_bad/partition_slew/func.slow.log,^FAIL partition_slew/func/slow/phy_a )
# Top port slacks by the top's hand-off Liberty model against flat, both modes and corners, under
# the hand-off SDC. Unlike compare-model-flat this one holds bars, set in top_model_flat.tcl, and
# fails on any port outside them or timed by one view only. The flat sessions run first, since
# the model's port budgets take the reference register's clock arrival from them.
FLAT_HANDOFF ?= $(LAYOUT_ROOT)/build/handoff/jrx
FLAT_TOP_LIBERTY_slow ?= $(FLAT_HANDOFF)/jrx_slow_1p08V_125C.lib
FLAT_TOP_LIBERTY_fast ?= $(FLAT_HANDOFF)/jrx_fast_1p32V_m40C.lib
.PHONY: compare-top-model-flat compare-top-model-flat-bad
compare-top-model-flat:
	@rm -rf $(LAYOUT_BUILD)/top_model_flat
	@for file in $(FLAT_TOP_LIBERTY_slow) $(FLAT_TOP_LIBERTY_fast) $(FLAT_HANDOFF)/jrx_func.sdc $(FLAT_HANDOFF)/jrx_shift.sdc; do \
	  test -f $$file || { echo "FAIL top_model_flat: no file $$file"; exit 1; }; \
	done
	$(call layout_flat,top_model_flat.tcl,$(LAYOUT_BUILD)/top_model_flat/flat,slow fast,func shift,$(FLAT_TOP_NETLIST),\
	  FLAT_VIEW=flat FLAT_TABLE=$(LAYOUT_BUILD)/top_model_flat/flat/$$mode.$$corner.table FLAT_SDC=$(FLAT_HANDOFF)/jrx_$$mode.sdc)
	$(call layout_flat,top_model_flat.tcl,$(LAYOUT_BUILD)/top_model_flat/model,slow fast,func shift,$(FLAT_TOP_NETLIST),\
	  FLAT_VIEW=model FLAT_TABLE=$(LAYOUT_BUILD)/top_model_flat/model/$$mode.$$corner.table FLAT_SDC=$(FLAT_HANDOFF)/jrx_$$mode.sdc \
	  FLAT_REFERENCE_TABLE=$(LAYOUT_BUILD)/top_model_flat/flat/$$mode.$$corner.table \
	  FLAT_TOP_LIBERTY_slow=$(FLAT_TOP_LIBERTY_slow) FLAT_TOP_LIBERTY_fast=$(FLAT_TOP_LIBERTY_fast))
	@! grep -m3 '^Warning' $(LAYOUT_BUILD)/top_model_flat/*/*.log || { echo "FAIL top_model_flat: warnings in the sessions"; exit 1; }
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  tclsh $(LAYOUT_SCRIPTS)/top_model_flat.tcl $(LAYOUT_BUILD)/top_model_flat/model/$$mode.$$corner.table \
	    $(LAYOUT_BUILD)/top_model_flat/flat/$$mode.$$corner.table 2>&1 || status=1; \
	done; done > $(LAYOUT_BUILD)/top_model_flat/summary.txt; \
	cat $(LAYOUT_BUILD)/top_model_flat/summary.txt; exit $$status

compare-top-model-flat-bad:
	rm -rf $(LAYOUT_BUILD)/top_model_flat_bad
	mkdir -p $(LAYOUT_BUILD)/top_model_flat_bad/handoff
	cp $(FLAT_HANDOFF)/jrx_func.sdc $(FLAT_HANDOFF)/jrx_shift.sdc $(LAYOUT_BUILD)/top_model_flat_bad/handoff/
	python3 $(LAYOUT_CASES)/top_model_bad.py $(FLAT_TOP_LIBERTY_slow) $(LAYOUT_BUILD)/top_model_flat_bad/handoff/jrx_slow.lib
	python3 $(LAYOUT_CASES)/top_model_bad.py $(FLAT_TOP_LIBERTY_fast) $(LAYOUT_BUILD)/top_model_flat_bad/handoff/jrx_fast.lib
	$(call layout_expect_failure,$(MAKE) --no-print-directory -f $(LAYOUT_ROOT)/mk/checks_layout.mk compare-top-model-flat \
	  LAYOUT_BUILD=$(LAYOUT_BUILD)/top_model_flat_bad FLAT_HANDOFF=$(LAYOUT_BUILD)/top_model_flat_bad/handoff \
	  FLAT_TOP_LIBERTY_slow=$(LAYOUT_BUILD)/top_model_flat_bad/handoff/jrx_slow.lib \
	  FLAT_TOP_LIBERTY_fast=$(LAYOUT_BUILD)/top_model_flat_bad/handoff/jrx_fast.lib \
	  > $(LAYOUT_BUILD)/top_model_flat_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/top_model_flat_bad/check.log,^FAIL top_model_flat func/slow cfg_in_data: .*optimism setup \+0\.[4-9])

# The kit's DRC decks, the main deck and the extra rules, on bands of 6 um along each edge of the
# partition's SRAMs and, at the top, of each partition (scripts/macro_edge_drc.py). Sign-off's drc
# takes the kit's SRAMs and the partitions as black boxes, so shapes inside two of them that break a
# rule together are judged here alone. Markers within 2 um of a band's cut are not counted.
LAYOUT_LINK_GDS ?= $(LAYOUT_ROOT)/build/jrx_link/views/final/jrx_link.gds
LAYOUT_SRAMS := RM_IHPSG13_2P_256x(32|16)_c2_bm_bist
LAYOUT_DRC_CORES ?= 8
.PHONY: check-macro-edges check-macro-edges-bad check-top-macro-edges antenna-strict-bad
check-macro-edges:
	mkdir -p $(LAYOUT_BUILD)/macro_edges
	timeout $(LAYOUT_TIMEOUT) $(PYTHON_EXE) $(LAYOUT_SCRIPTS)/macro_edge_drc.py $(LAYOUT_LINK_GDS) jrx_link '$(LAYOUT_SRAMS)' \
	  $(LAYOUT_BUILD)/macro_edges --mp $(LAYOUT_DRC_CORES) > $(LAYOUT_BUILD)/macro_edges/check.log 2>&1 \
	  || { grep -v "^RM_" $(LAYOUT_BUILD)/macro_edges/check.log | tail -20; exit 1; }
	@grep -v "^RM_" $(LAYOUT_BUILD)/macro_edges/check.log | tail -3

# the partition's GDS with lane a's SRAM row lowered onto lane b's, as in the floorplan of 1963b1c
check-macro-edges-bad:
	mkdir -p $(LAYOUT_BUILD)/macro_edges_bad
	$(call layout_expect_failure,timeout $(LAYOUT_TIMEOUT) $(PYTHON_EXE) $(LAYOUT_SCRIPTS)/macro_edge_drc.py \
	  $(LAYOUT_LINK_GDS) jrx_link '$(LAYOUT_SRAMS)' $(LAYOUT_BUILD)/macro_edges_bad --mp $(LAYOUT_DRC_CORES) \
	  --lower-mirrored 1.89 > $(LAYOUT_BUILD)/macro_edges_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/macro_edges_bad/check.log,^FAIL macro_edges/NW.b )

check-top-macro-edges:
	mkdir -p $(LAYOUT_BUILD)/top_macro_edges
	timeout $(LAYOUT_TIMEOUT) $(PYTHON_EXE) $(LAYOUT_SCRIPTS)/macro_edge_drc.py $(LAYOUT_TOP_GDS) jrx jrx_link \
	  $(LAYOUT_BUILD)/top_macro_edges --mp $(LAYOUT_DRC_CORES) > $(LAYOUT_BUILD)/top_macro_edges/check.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/top_macro_edges/check.log; exit 1; }
	@tail -3 $(LAYOUT_BUILD)/top_macro_edges/check.log

# The kit's antenna deck made stricter, for make link-antenna-strict, make top-antenna-strict and the
# broken input below: a diode counts only above 0.16 um2, and a gate is no longer passed because a
# driver joins its net on a higher metal.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_SED := -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|"

# The stricter antenna deck's items (make link-antenna-strict, make top-antenna-strict) are read by
# scripts/antenna_items.py, which fails above a ratio of 220. Its broken input (tests/cases/antenna_strict_bad.py)
# has two inverters whose inputs carry Metal2 alone, at ratios of about 414 and 209.
antenna-strict-bad:
	mkdir -p $(LAYOUT_BUILD)/antenna_strict_bad
	$(PYTHON_EXE) $(LAYOUT_CASES)/antenna_strict_bad.py $(LAYOUT_BUILD)/antenna_strict_bad/bad.gds
	sed $(ANTENNA_STRICT_SED) $(ANTENNA_DECKS)/antenna.drc > $(LAYOUT_BUILD)/antenna_strict_bad/antenna_strict.drc
	rm -f $(LAYOUT_BUILD)/antenna_strict_bad/antenna_strict.lyrdb
	klayout -b -r $(LAYOUT_BUILD)/antenna_strict_bad/antenna_strict.drc -rd input=$(LAYOUT_BUILD)/antenna_strict_bad/bad.gds \
	  -rd topcell=antenna_bad -rd report=$(LAYOUT_BUILD)/antenna_strict_bad/antenna_strict.lyrdb \
	  > $(LAYOUT_BUILD)/antenna_strict_bad/deck.log 2>&1 || { tail -20 $(LAYOUT_BUILD)/antenna_strict_bad/deck.log; exit 1; }
	$(call layout_expect_failure,python3 $(LAYOUT_SCRIPTS)/antenna_items.py $(LAYOUT_BUILD)/antenna_strict_bad/antenna_strict.lyrdb 220 \
	  > $(LAYOUT_BUILD)/antenna_strict_bad/check.log 2>&1, \
	  $(LAYOUT_BUILD)/antenna_strict_bad/check.log,^antenna_strict: 24 items. 12 above 220, worst 414)
