# Own checks beside sign-off: four-state reset, scan shift, release strobe structure, release latency.
# Each check-NAME-bad target passes only when check NAME fails on its bad input from tests/cases.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases

# RTL as sign-off reads it, paths relative to the checkout
CHECKS_RTL ?= $(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(CHECKS_ROOT)/designs/jrx.json'))['files']))")

# Netlists from the flow. The final ones are written from the newest database of each level.
CHECKS_LINK_SYNTH ?= $(firstword $(wildcard $(CHECKS_ROOT)/build/jrx_link/1_synth.v $(CHECKS_ROOT)/build/jrx_link/*synth*.v) \
  $(CHECKS_ROOT)/build/jrx_link/1_synth.v)
CHECKS_TOP_SYNTH ?= $(firstword $(wildcard $(CHECKS_ROOT)/build/jrx/1_synth.v $(CHECKS_ROOT)/build/jrx/*synth*.v) \
  $(CHECKS_ROOT)/build/jrx/1_synth.v)
CHECKS_LINK_DB ?= $(lastword $(sort $(wildcard $(CHECKS_ROOT)/build/jrx_link/[0-9]_*.odb)))
CHECKS_TOP_DB ?= $(lastword $(sort $(wildcard $(CHECKS_ROOT)/build/jrx/[0-9]_*.odb)))
CHECKS_LINK_FINAL ?= $(CHECKS_BUILD)/netlist/jrx_link_final.v
CHECKS_TOP_FINAL ?= $(CHECKS_BUILD)/netlist/jrx_final.v

# cell and SRAM models
CHECKS_STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECKS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECKS_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECKS_MODELS := $(CHECKS_BUILD)/cells/sg13g2_stdcell.v $(CHECKS_BUILD)/cells/sg13g2_udp.v \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/verilog/$(macro).v) \
  $(CHECKS_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECKS_LIBERTY := $(CHECKS_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: check-xprop check-xprop-bad check-scan check-scan-bad check-strobe check-strobe-bad \
  check-latency check-latency-bad checks-models checks-final

# The kit's flops get 0.1 ns from clock to Q. With zero delay, a flop behind a clock gate or a
# clock buffer samples its D after the flops on the ungated clock have already changed it.
checks-models:
	mkdir -p $(CHECKS_BUILD)/cells
	sed -E 's/^([[:space:]]*)(ihp_dff[a-z0-9_]*) \(/\1\2 #(0.1) (/' $(CHECKS_STDCELL)/verilog/sg13g2_stdcell.v \
	  > $(CHECKS_BUILD)/cells/sg13g2_stdcell.v
	cp $(CHECKS_STDCELL)/verilog/sg13g2_udp.v $(CHECKS_BUILD)/cells/sg13g2_udp.v

# RTL netlists for Icarus, from the sources under $(1) into $(2): the top with its partitions as
# black boxes, and the partition alone.
define checks_rtl_netlists
	mkdir -p $(2)
	cd $(1) && yosys -q -l $(2)/yosys_top.log -p "$(foreach lib,$(CHECKS_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --top jrx --blackboxed-module jrx_link $(CHECKS_RTL); proc; opt_clean; \
	  write_verilog -noattr $(2)/jrx_rtl.v"
	cd $(1) && yosys -q -l $(2)/yosys_link.log -p "$(foreach lib,$(CHECKS_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang --top jrx_link $(CHECKS_RTL); proc; opt_clean; \
	  write_verilog -noattr $(2)/jrx_link_rtl.v"
endef

# a copy of the RTL with one of the bad cases applied
define checks_patched_rtl
	rm -rf $(2)
	mkdir -p $(2)
	cd $(CHECKS_ROOT) && cp --parents $(CHECKS_RTL) $(2)/
	patch -s -p1 -d $(2) < $(1)
endef

# Final netlists from the flow's databases, unless given. A level without a database is left
# without a netlist, so that its checks fail on the missing file.
checks-final:
	mkdir -p $(CHECKS_BUILD)/netlist
	@if [[ "$(CHECKS_LINK_FINAL)" == $(CHECKS_BUILD)/netlist/* ]]; then \
	  rm -f $(CHECKS_LINK_FINAL); \
	  if [[ -z "$(CHECKS_LINK_DB)" ]]; then echo "checks: no jrx_link database under build/jrx_link"; \
	  else echo "checks: jrx_link netlist from $(CHECKS_LINK_DB)"; \
	    CHECK_DB=$(CHECKS_LINK_DB) CHECK_NETLIST=$(CHECKS_LINK_FINAL) openroad -no_init -no_splash -exit \
	      $(CHECKS_SCRIPTS)/scan_shift_netlist.tcl > $(CHECKS_BUILD)/netlist/jrx_link_final.log 2>&1 \
	      || echo "checks: no netlist written, see $(CHECKS_BUILD)/netlist/jrx_link_final.log"; fi; \
	fi
	@if [[ "$(CHECKS_TOP_FINAL)" == $(CHECKS_BUILD)/netlist/* ]]; then \
	  rm -f $(CHECKS_TOP_FINAL); \
	  if [[ -z "$(CHECKS_TOP_DB)" ]]; then echo "checks: no jrx database under build/jrx"; \
	  else echo "checks: jrx netlist from $(CHECKS_TOP_DB)"; \
	    CHECK_DB=$(CHECKS_TOP_DB) CHECK_NETLIST=$(CHECKS_TOP_FINAL) openroad -no_init -no_splash -exit \
	      $(CHECKS_SCRIPTS)/scan_shift_netlist.tcl > $(CHECKS_BUILD)/netlist/jrx_final.log 2>&1 \
	      || echo "checks: no netlist written, see $(CHECKS_BUILD)/netlist/jrx_final.log"; fi; \
	fi

# four-state reset: RTL, the synthesized partition under the RTL top, both synthesized levels
check-xprop: checks-models
	$(call checks_rtl_netlists,$(CHECKS_ROOT),$(CHECKS_BUILD)/xprop/rtl)
	@status=0; \
	echo "xprop: RTL"; \
	$(CHECKS_SCRIPTS)/xprop.sh $(CHECKS_BUILD)/xprop/run_rtl $(CHECKS_BUILD)/xprop/rtl/jrx_rtl.v \
	  $(CHECKS_BUILD)/xprop/rtl/jrx_link_rtl.v $(CHECKS_MODELS) || status=1; \
	echo "xprop: RTL top, synthesized partition $(CHECKS_LINK_SYNTH)"; \
	$(CHECKS_SCRIPTS)/xprop.sh $(CHECKS_BUILD)/xprop/run_link $(CHECKS_BUILD)/xprop/rtl/jrx_rtl.v \
	  $(CHECKS_LINK_SYNTH) $(CHECKS_MODELS) || status=1; \
	echo "xprop: synthesized top $(CHECKS_TOP_SYNTH)"; \
	$(CHECKS_SCRIPTS)/xprop.sh $(CHECKS_BUILD)/xprop/run_top $(CHECKS_TOP_SYNTH) \
	  $(CHECKS_LINK_SYNTH) $(CHECKS_MODELS) || status=1; \
	exit $$status

check-xprop-bad: checks-models
	$(call checks_patched_rtl,$(CHECKS_CASES)/xprop_bad.patch,$(CHECKS_BUILD)/xprop_bad/source)
	$(call checks_rtl_netlists,$(CHECKS_BUILD)/xprop_bad/source,$(CHECKS_BUILD)/xprop_bad/rtl)
	$(CHECKS_SCRIPTS)/xprop.sh $(CHECKS_BUILD)/xprop_bad/run $(CHECKS_BUILD)/xprop_bad/rtl/jrx_rtl.v \
	  $(CHECKS_BUILD)/xprop_bad/rtl/jrx_link_rtl.v $(CHECKS_MODELS); test $$? -eq 1

# scan shift on the partition alone, then every chain through the top
check-scan: checks-models checks-final
	@status=0; \
	echo "scan: jrx_link $(CHECKS_LINK_FINAL)"; \
	$(CHECKS_SCRIPTS)/scan_shift.sh link $(CHECKS_BUILD)/scan/link $(CHECKS_LINK_FINAL) $(CHECKS_MODELS) || status=1; \
	echo "scan: jrx $(CHECKS_TOP_FINAL)"; \
	$(CHECKS_SCRIPTS)/scan_shift.sh top $(CHECKS_BUILD)/scan/top $(CHECKS_TOP_FINAL) $(CHECKS_LINK_FINAL) \
	  $(CHECKS_MODELS) || status=1; \
	exit $$status

check-scan-bad: checks-models checks-final
	mkdir -p $(CHECKS_BUILD)/scan_bad
	python3 $(CHECKS_CASES)/scan_shift_bad.py $(CHECKS_LINK_FINAL) $(CHECKS_BUILD)/scan_bad/jrx_link.v
	$(CHECKS_SCRIPTS)/scan_shift.sh link $(CHECKS_BUILD)/scan_bad/run $(CHECKS_BUILD)/scan_bad/jrx_link.v \
	  $(CHECKS_MODELS); test $$? -eq 1

# release strobe structure on the final netlists
check-strobe: checks-final
	@status=0; \
	$(CHECKS_SCRIPTS)/strobe.sh top $(CHECKS_TOP_FINAL) $(CHECKS_BUILD)/strobe/top.log $(CHECKS_LIBERTY) || status=1; \
	$(CHECKS_SCRIPTS)/strobe.sh link $(CHECKS_LINK_FINAL) $(CHECKS_BUILD)/strobe/link.log $(CHECKS_LIBERTY) || status=1; \
	exit $$status

check-strobe-bad: checks-final
	mkdir -p $(CHECKS_BUILD)/strobe_bad
	python3 $(CHECKS_CASES)/strobe_bad.py $(CHECKS_LINK_FINAL) $(CHECKS_BUILD)/strobe_bad/jrx_link.v
	$(CHECKS_SCRIPTS)/strobe.sh link $(CHECKS_BUILD)/strobe_bad/jrx_link.v $(CHECKS_BUILD)/strobe_bad/link.log \
	  $(CHECKS_LIBERTY); test $$? -eq 1

# release to sample output, on the RTL and on the final netlists
check-latency: checks-models checks-final
	$(call checks_rtl_netlists,$(CHECKS_ROOT),$(CHECKS_BUILD)/latency/rtl)
	@status=0; \
	echo "latency: RTL"; \
	$(CHECKS_SCRIPTS)/latency.sh $(CHECKS_BUILD)/latency/run_rtl $(CHECKS_BUILD)/latency/rtl/jrx_rtl.v \
	  $(CHECKS_BUILD)/latency/rtl/jrx_link_rtl.v $(CHECKS_MODELS) || status=1; \
	echo "latency: final netlists $(CHECKS_TOP_FINAL) $(CHECKS_LINK_FINAL)"; \
	$(CHECKS_SCRIPTS)/latency.sh $(CHECKS_BUILD)/latency/run_final $(CHECKS_TOP_FINAL) \
	  $(CHECKS_LINK_FINAL) $(CHECKS_MODELS) || status=1; \
	exit $$status

check-latency-bad: checks-models
	$(call checks_patched_rtl,$(CHECKS_CASES)/latency_bad.patch,$(CHECKS_BUILD)/latency_bad/source)
	$(call checks_rtl_netlists,$(CHECKS_BUILD)/latency_bad/source,$(CHECKS_BUILD)/latency_bad/rtl)
	$(CHECKS_SCRIPTS)/latency.sh $(CHECKS_BUILD)/latency_bad/run $(CHECKS_BUILD)/latency_bad/rtl/jrx_rtl.v \
	  $(CHECKS_BUILD)/latency_bad/rtl/jrx_link_rtl.v $(CHECKS_MODELS); test $$? -eq 1
