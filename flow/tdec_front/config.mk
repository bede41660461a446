# Front-end synthesis

export DESIGN_NAME     = tdec_front
export DESIGN_NICKNAME = tdec_front
export PLATFORM        = asap7
export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/tdec_pkg.sv \
                        $(wildcard $(PROJECT_ROOT)/rtl/front/*_pkg.sv) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/front/*.sv))) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/tdec_front.sdc

include $(PROJECT_ROOT)/flow/synth.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The QPP parameter table is a 256 x 17 ROM that maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192
