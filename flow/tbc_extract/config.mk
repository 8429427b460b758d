# Synthesis of the extractor

export DESIGN_NAME     = tbc_extract
export DESIGN_NICKNAME = tbc_extract
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/extract/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/tbc_extract.func.sdc

include $(PROJECT_DIR)/flow/synthesis.mk

export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeram_256x64.lib
