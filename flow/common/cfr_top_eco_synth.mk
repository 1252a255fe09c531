# Release 1.1 synthesis of the top: the released settings on the patched RTL
include $(dir $(DESIGN_CONFIG))cfr_top_synth.mk

CFR_ECO_RTL = $(CFR_ROOT)/build/eco/src/rtl
export VERILOG_FILES = $(CFR_ECO_RTL)/cfr_pkg.sv \
                       $(filter-out %/cfr_pkg.sv,$(sort $(wildcard $(CFR_ECO_RTL)/*.sv)))
