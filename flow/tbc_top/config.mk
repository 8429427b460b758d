# Synthesis of the top level

export DESIGN_NAME     = tbc_top
export DESIGN_NICKNAME = tbc_top
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.v))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/tbc_top.func.sdc

include $(PROJECT_DIR)/flow/synthesis.mk

# The partitions are black boxes, defined by the Liberty of their placed
# abstracts
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/tbc_slice/place/tbc_slice.lef \
                         $(PROJECT_DIR)/build/tbc_extract/place/tbc_extract.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/tbc_slice/place/tbc_slice_slow.lib \
                         $(PROJECT_DIR)/build/tbc_extract/place/tbc_extract_slow.lib
