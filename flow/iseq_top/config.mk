# ============================================================================
# config.mk : synthesis settings of the top level
# ============================================================================

PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

# Design
export DESIGN_NAME         = iseq_top
export DESIGN_NICKNAME     = iseq_top
export PLATFORM            = asap7

# Sources
# The slices enter as a port-only stub written from their placed database,
# and stay black boxes, so that their SRAMs are never seen here.
export VERILOG_FILES      ?= $(filter-out %/iseq_sram.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                             $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                             $(PROJECT_DIR)/build/iseq_slice_views/iseq_slice.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/iseq_top/flow.sdc
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = iseq_slice

# Corner and threshold voltages
export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT

# Mapping
# As in the slice, adders go through the generic mapping and ABC.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 750
