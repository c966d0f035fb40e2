# ORFS synthesis of uruk_chip_x4, with the lane as a black box from its own
# views; flow/x4/chip.mk passes PROJECT_ROOT, X4_CHIP_RTL and LANE_VIEWS

export DESIGN_NAME = uruk_chip_x4
export DESIGN_NICKNAME = uruk_chip_x4
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(X4_CHIP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/flow/x4/chip/uruk_chip_x4.sdc
export SYNTH_HDL_FRONTEND = slang

# Kit SRAMs, pads and bond pads, and the hardened lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
IO_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(IO_DIR)/lef/sg13g2_io.lef \
                         $(IO_DIR)/lef/bondpad_70x70.lef \
                         $(LANE_VIEWS)/uruk_lane_x4.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(LANE_VIEWS)/uruk_lane_x4_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(LANE_VIEWS)/uruk_lane_x4_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                             $(LANE_VIEWS)/uruk_lane_x4_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map against the slow corner, where the period has to be met
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695

# ABC's area script maps for delay and gave the faster netlist on this kit
export ABC_AREA = 1

# Input pads would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

export SYNTH_HIERARCHICAL = 0
export NUM_CORES = 4
