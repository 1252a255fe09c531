# ORFS synthesis of the lane partition
CFR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = cfr_lane
export DESIGN_NICKNAME = cfr_lane
export PLATFORM        = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(CFR_ROOT)/rtl/cfr_pkg.sv \
                            $(filter-out %/cfr_pkg.sv,$(sort $(wildcard $(CFR_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(CFR_ROOT)/constraints/cfr_lane_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Mapping for speed at the slow corner. SLVT is left out, which keeps its
# share under the leakage cap, and the setup repair after placement puts it
# on the critical paths only. LVT comes first and gives the flops.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
