# KIT
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The two-port memory is not in the flow's platform, so every SRAM view is
# taken from the PDK to keep one source for all of them.
export SRAM_MASTERS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# RUN
export NUM_CORES = 8
export OR_SEED = 1
export TMPDIR = /tmp
