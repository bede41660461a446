# Engine top synthesis, with the partitions as black boxes

export DESIGN_NAME     = tdec_top
export DESIGN_NICKNAME = tdec_top
export PLATFORM        = asap7
export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/tdec_pkg.sv \
                        $(wildcard $(PROJECT_ROOT)/rtl/*/*_pkg.sv) \
                        $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*/*.sv)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/tdec_top.sdc

include $(PROJECT_ROOT)/flow/synth.mk

# The partitions are hardened on their own and join the top as macros
export SYNTH_BLACKBOXES = tdec_slice tdec_front

# The SRAM wrappers are read with the rest of the RTL, though only the
# partitions use them
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
