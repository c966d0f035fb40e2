# ORFS synthesis settings of the lane; the root Makefile passes PROJECT_ROOT and LANE_RTL

export DESIGN_NAME = uruk_lane_x4
export DESIGN_NICKNAME = uruk_lane_x4
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/flow/x4/lane/uruk_lane_x4.sdc

# Bank macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib

# ABC maps against the slow corner, where the lane is closed.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Synthesis
# The area script maps for delay on this kit. On the lane it gave 19,700
# cells without ABC's buffers and +0.05 ns after placement, where the speed
# script gave 23,200 cells and -0.81 ns. Kept hierarchy cost 40% more
# cells, so we flatten.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# ORFS removes ABC's buffers in its floorplan step; flow/x4/lane/floorplan.tcl
# does the same, since we run our own floorplan.
export REMOVE_ABC_BUFFERS = 1

export NUM_CORES = 4
