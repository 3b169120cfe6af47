# jrx_link synthesis in OpenROAD-flow-scripts; the later stages are the Tcl scripts beside this file

LINK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LINK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LINK_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export DESIGN_NAME = jrx_link
export DESIGN_NICKNAME = jrx_link
export PLATFORM = ihp-sg13g2

# design
# The RTL files are those that sign-off reads, in its order.
export VERILOG_FILES = $(addprefix $(LINK_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(LINK_ROOT)/designs/jrx_link.json'))['files']))"))
export SDC_FILE = $(LINK_ROOT)/constraints/jrx_link_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7272
export NUM_CORES = 4

# SRAM views
export ADDITIONAL_LEFS = $(foreach m,$(LINK_MACROS),$(LINK_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LINK_MACROS),$(LINK_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LINK_MACROS),$(LINK_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LINK_MACROS),$(LINK_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LINK_MACROS),$(LINK_SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# ABC maps against the slow corner, where the partition's paths bind.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_REPEATABLE_BUILD = 1
