FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef

# memories of each level
SRAMS_emi_lane := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAMS_emi_scan := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS_emi_lane := $(foreach m,$(SRAMS_emi_lane),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LEFS_emi_scan := $(foreach m,$(SRAMS_emi_scan),$(SRAM_DIR)/lef/$(m).lef)
MACRO_SLOW_LIBS_emi_lane := $(foreach m,$(SRAMS_emi_lane),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_SLOW_LIBS_emi_scan := $(foreach m,$(SRAMS_emi_scan),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS_emi_lane := $(foreach m,$(SRAMS_emi_lane),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_FAST_LIBS_emi_scan := $(foreach m,$(SRAMS_emi_scan),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS_emi_lane := $(foreach m,$(SRAMS_emi_lane),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
MACRO_TYP_LIBS_emi_scan := $(foreach m,$(SRAMS_emi_scan),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# the top reads the lane as a black box in synthesis
SYNTH_BLACKBOX_emi_scan := emi_lane
CLOCKS_emi_lane := clk
RESETS_emi_lane := rst_n
RESETS_emi_scan := rst_n reg_rst_n
CLOCKS_emi_scan := clk reg_clk

# constraints that synthesis and the layout flow read
SDC_FLOW_emi_lane := constraints/emi_lane_func.sdc
SDC_FLOW_emi_scan := constraints/emi_scan_func.sdc
SIGNOFF_SDC_DIR := /opt/signoff
