# Antioquia-JRX top level: OpenROAD-flow-scripts settings for synthesis

PROJECT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = jrx
export DESIGN_NICKNAME = jrx
export PLATFORM = ihp-sg13g2

# sources from the design file; the partition is a black box
JRX_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/jrx.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(JRX_RTL))
export SDC_FILE = $(PROJECT)/constraints/jrx_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Hardened partition and SRAM views. Without the partition's views, as in CI, synthesis still
# runs from its port list and stops at the netlist.
LINK_VIEWS ?= $(PROJECT)/build/jrx_link/views
LINK_LIB = $(wildcard $(LINK_VIEWS)/jrx_link_$(1).lib)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(wildcard $(LINK_VIEWS)/jrx_link.lef)
export ADDITIONAL_LIBS = $(call LINK_LIB,typ)
export SYNTH_BLACKBOXES = jrx_link

# corners
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(call LINK_LIB,typ) \
                   $(foreach sram,$(SRAMS),$(SRAM_DIR)/$(sram)_typ_1p20V_25C.lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(call LINK_LIB,slow) \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(call LINK_LIB,fast) \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/$(sram)_fast_1p32V_m55C.lib)

# synthesis
# Every region has its own reset retime register. Flat synthesis would merge the five equal
# registers into one that drives the whole die, so their module keeps its hierarchy.
RETIME_REGIONS = corner east north south west
export SYNTH_KEEP_MODULES = $(foreach region,$(RETIME_REGIONS),jrx_reset_retime$$jrx.u_reset_$(region))
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export NUM_CORES = 4
