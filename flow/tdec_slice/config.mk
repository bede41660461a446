# SISO slice synthesis

export DESIGN_NAME     = tdec_slice
export DESIGN_NICKNAME = tdec_slice
export PLATFORM        = asap7
export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/tdec_pkg.sv \
                        $(wildcard $(PROJECT_ROOT)/rtl/slice/*_pkg.sv) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/tdec_slice.sdc

include $(PROJECT_ROOT)/flow/synth.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
