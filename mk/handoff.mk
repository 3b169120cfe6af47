# Hand-off views of both levels for chip integration, in build/handoff with a manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_INPUT_STAMPS := $(HANDOFF)/.sources
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := flow/jrx/handoff.tcl
HANDOFF_MODEL := flow/jrx/model.tcl flow/jrx_link/model.tcl constraints/top_ports.tcl constraints/partition_pins.tcl
HANDOFF_OPENROAD = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) LINK_VIEWS=$(LINK_FINAL) \
  openroad -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_SCRIPT)
HANDOFF_LOGS := $(HANDOFF_INPUT_STAMPS)/logs

# Inputs, as name=path. Each gets a stamp that holds its md5 and changes only with the file, so
# that the views follow their sources without make looking at how the sources are built.
HANDOFF_INPUTS := top-odb=$(TOP_BUILD)/8_final.odb top-gds=$(TOP_BUILD)/8_final.gds \
  link-odb=$(LINK_BUILD)/8_final.odb link-gds=$(LINK_FINAL)/jrx_link.gds link-lef=$(LINK_FINAL)/jrx_link.lef \
  link-netlist=$(LINK_FINAL)/jrx_link.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    top-spef-$(corner)=$(BUILD)/signoff/jrx/parasitics/$(corner).spef \
    link-spef-$(corner)=$(BUILD)/signoff/jrx_link/parasitics/$(corner).spef \
    link-lib-$(corner)=$(LINK_FINAL)/jrx_link_$(firstword $(subst _, ,$(corner))).lib) \
  $(foreach mode,$(HANDOFF_MODES),top-sdc-$(mode)=constraints/jrx_$(mode).sdc link-sdc-$(mode)=constraints/jrx_link_$(mode).sdc)
handoff-path = $(lastword $(subst =, ,$(filter $(1)=%,$(HANDOFF_INPUTS))))

# Databases and partition views that exist are never prerequisites, since their own rules would
# rebuild the flow back to synthesis whenever an RTL file is newer. A missing one is built by its
# rule first (order-only). Sign-off's extraction has no rule: make top-signoff and link-signoff
# write it.
define handoff-input
$(HANDOFF_INPUT_STAMPS)/$(1).md5: handoff-force | $(if $(findstring /signoff/,$(2)),,$(filter-out $(wildcard $(2)),$(2)))
	@mkdir -p $$(@D)
	@test -f $(2) || { echo "handoff: $(2) is missing$(if $(findstring /signoff/,$(2)),$(comma) run sign-off of that level first)"; exit 1; }
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
comma := ,
$(foreach input,$(HANDOFF_INPUTS),$(eval $(call handoff-input,$(firstword $(subst =, ,$(input))),$(lastword $(subst =, ,$(input))))))

.PHONY: handoff handoff-force handoff-clean
handoff-force:

# Sign-off extracts its parasitics from its own export of the database. They are handed off only
# when the run's record names the database that the views come from.
define handoff-signed-off
	python3 -c 'import hashlib, json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(0 if inputs.get(sys.argv[3]) == digest else "handoff: sign-off in " + sys.argv[1] + " did not read " + sys.argv[2])' \
	  $(BUILD)/signoff/$(1)/report.json $(2) build/$(1)/8_final.odb
endef

# top: GDS and parasitics as signed off, abstract, netlist and constraints from the final database
$(HANDOFF)/jrx/jrx.gds: $(HANDOFF_INPUT_STAMPS)/top-gds.md5
	mkdir -p $(@D)
	cp $(call handoff-path,top-gds) $@

$(HANDOFF)/jrx/jrx_%.spef: $(HANDOFF_INPUT_STAMPS)/top-spef-%.md5 $(HANDOFF_INPUT_STAMPS)/top-odb.md5
	mkdir -p $(@D)
	$(call handoff-signed-off,jrx,$(call handoff-path,top-odb))
	cp $(call handoff-path,top-spef-$*) $@

$(HANDOFF)/jrx/jrx.lef: $(HANDOFF_INPUT_STAMPS)/top-odb.md5 $(HANDOFF_SCRIPT)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=lef HANDOFF_ODB=$(call handoff-path,top-odb) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/jrx_lef.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/jrx_lef.log; exit 1; }

$(HANDOFF)/jrx/jrx.v: $(HANDOFF_INPUT_STAMPS)/top-odb.md5 $(HANDOFF_SCRIPT)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_STEP=netlist HANDOFF_ODB=$(call handoff-path,top-odb) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/jrx_netlist.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/jrx_netlist.log; exit 1; }

# one session for each corner's model
$(HANDOFF)/jrx/jrx_%.lib: $(HANDOFF_INPUT_STAMPS)/top-odb.md5 $(HANDOFF_INPUT_STAMPS)/top-spef-%.md5 \
    $(HANDOFF_INPUT_STAMPS)/link-lib-%.md5 $(HANDOFF_INPUT_STAMPS)/top-sdc-func.md5 $(HANDOFF_SCRIPT) $(HANDOFF_MODEL)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff-signed-off,jrx,$(call handoff-path,top-odb))
	HANDOFF_STEP=liberty HANDOFF_CORNER=$* HANDOFF_ODB=$(call handoff-path,top-odb) \
	  HANDOFF_SPEF=$(call handoff-path,top-spef-$*) HANDOFF_SDC=$(call handoff-path,top-sdc-func) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/jrx_lib_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/jrx_lib_$*.log; exit 1; }

$(HANDOFF)/jrx/jrx_%.sdc: $(HANDOFF_INPUT_STAMPS)/top-odb.md5 $(HANDOFF_INPUT_STAMPS)/top-spef-slow_1p08V_125C.md5 \
    $(HANDOFF_INPUT_STAMPS)/link-lib-slow_1p08V_125C.md5 $(HANDOFF_INPUT_STAMPS)/top-sdc-%.md5 $(HANDOFF_SCRIPT)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff-signed-off,jrx,$(call handoff-path,top-odb))
	HANDOFF_STEP=sdc HANDOFF_ODB=$(call handoff-path,top-odb) HANDOFF_SPEF=$(call handoff-path,top-spef-slow_1p08V_125C) \
	  HANDOFF_SDC=$(call handoff-path,top-sdc-$*) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/jrx_sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/jrx_sdc_$*.log; exit 1; }

# partition: its own hand-off views (make link-handoff, make link-gds) and sign-off's parasitics
$(HANDOFF)/jrx_link/jrx_link.gds: $(HANDOFF_INPUT_STAMPS)/link-gds.md5
$(HANDOFF)/jrx_link/jrx_link.lef: $(HANDOFF_INPUT_STAMPS)/link-lef.md5
$(HANDOFF)/jrx_link/jrx_link.v: $(HANDOFF_INPUT_STAMPS)/link-netlist.md5
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/jrx_link/jrx_link_$(corner).lib: $(HANDOFF_INPUT_STAMPS)/link-lib-$(corner).md5))
$(HANDOFF)/jrx_link/jrx_link.gds $(HANDOFF)/jrx_link/jrx_link.lef $(HANDOFF)/jrx_link/jrx_link.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/jrx_link/jrx_link_$(corner).lib):
	mkdir -p $(@D)
	cp $$(awk '{ print $$2 }' $<) $@

$(HANDOFF)/jrx_link/jrx_link_%.spef: $(HANDOFF_INPUT_STAMPS)/link-spef-%.md5 $(HANDOFF_INPUT_STAMPS)/link-odb.md5
	mkdir -p $(@D)
	$(call handoff-signed-off,jrx_link,$(call handoff-path,link-odb))
	cp $(call handoff-path,link-spef-$*) $@

$(HANDOFF)/jrx_link/jrx_link_%.sdc: $(HANDOFF_INPUT_STAMPS)/link-odb.md5 $(HANDOFF_INPUT_STAMPS)/link-spef-slow_1p08V_125C.md5 \
    $(HANDOFF_INPUT_STAMPS)/link-sdc-%.md5 $(HANDOFF_SCRIPT)
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff-signed-off,jrx_link,$(call handoff-path,link-odb))
	HANDOFF_STEP=sdc HANDOFF_LEVEL=jrx_link HANDOFF_ODB=$(call handoff-path,link-odb) \
	  HANDOFF_SPEF=$(call handoff-path,link-spef-slow_1p08V_125C) HANDOFF_SDC=$(call handoff-path,link-sdc-$*) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) > $(HANDOFF_LOGS)/jrx_link_sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/jrx_link_sdc_$*.log; exit 1; }

# What each view was written from, for the manifest: how, then the inputs by stamp name.
HANDOFF_SESSION := $(HANDOFF_SCRIPT) in OpenROAD, step
handoff-view = $(eval HANDOFF_HOW_$(1) := $(2))$(eval HANDOFF_FROM_$(1) := $(3))$(1)
HANDOFF_VIEWS := \
  $(call handoff-view,jrx/jrx.gds,copy,top-gds) \
  $(call handoff-view,jrx/jrx.lef,$(HANDOFF_SESSION) lef,top-odb) \
  $(call handoff-view,jrx/jrx.v,$(HANDOFF_SESSION) netlist,top-odb) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff-view,jrx/jrx_$(corner).lib,$(HANDOFF_SESSION) liberty (one corner per session),top-odb top-spef-$(corner) link-lib-$(corner) top-sdc-func) \
    $(call handoff-view,jrx/jrx_$(corner).spef,copy of sign-off's extraction,top-spef-$(corner) top-odb)) \
  $(foreach mode,$(HANDOFF_MODES), \
    $(call handoff-view,jrx/jrx_$(mode).sdc,$(HANDOFF_SESSION) sdc (write_sdc),top-sdc-$(mode) top-odb top-spef-slow_1p08V_125C)) \
  $(call handoff-view,jrx_link/jrx_link.gds,copy (make link-gds),link-gds) \
  $(call handoff-view,jrx_link/jrx_link.lef,copy (make link-handoff),link-lef) \
  $(call handoff-view,jrx_link/jrx_link.v,copy (make link-handoff),link-netlist) \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff-view,jrx_link/jrx_link_$(corner).lib,copy (make link-handoff),link-lib-$(corner)) \
    $(call handoff-view,jrx_link/jrx_link_$(corner).spef,copy of sign-off's extraction,link-spef-$(corner) link-odb)) \
  $(foreach mode,$(HANDOFF_MODES), \
    $(call handoff-view,jrx_link/jrx_link_$(mode).sdc,$(HANDOFF_SESSION) sdc (write_sdc),link-sdc-$(mode) link-odb link-spef-slow_1p08V_125C))

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	@{ echo "# Antioquia-JRX hand-off views, generated by make handoff (mk/handoff.mk)"; \
	  echo "# file, bytes, md5, then how it was written and from which files (md5)"; \
	  $(foreach view,$(HANDOFF_VIEWS), \
	    echo; echo "$(view)  $$(stat -c %s $(HANDOFF)/$(view))  $$(md5sum < $(HANDOFF)/$(view) | cut -c1-32)"; \
	    echo "    $(HANDOFF_HOW_$(view))"; \
	    $(foreach input,$(HANDOFF_FROM_$(view)),awk '{ print "    from " $$2 "  " $$1 }' $(HANDOFF_INPUT_STAMPS)/$(input).md5;)) \
	} > $@.tmp
	mv $@.tmp $@
	@echo "hand-off views and manifest in $(HANDOFF)"

handoff-clean:
	rm -rf $(HANDOFF)
