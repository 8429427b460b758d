# Synthesis of the ring-buffer slice

export DESIGN_NAME     = tbc_slice
export DESIGN_NICKNAME = tbc_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/tbc_slice.func.sdc

include $(PROJECT_DIR)/flow/synthesis.mk

export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x128.lef \
                         $(MACRO_DIR)/lef/fakeram_256x64.lef \
                         $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
