# ============================================================================
# config.mk : synthesis settings of the slice partition
# ============================================================================

PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

# Design
export DESIGN_NAME         = iseq_slice
export DESIGN_NICKNAME     = iseq_slice
export PLATFORM            = asap7

# Sources
export VERILOG_FILES      ?= $(PROJECT_DIR)/rtl/common/iseq_clock_gate.sv \
                             $(PROJECT_DIR)/rtl/common/iseq_sram.sv \
                             $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/iseq_slice/flow.sdc
export SYNTH_HDL_FRONTEND  = slang

# Macros
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corner and threshold voltages
export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT

# Mapping
# The stock full and half adder map gives slow ripple chains at this clock,
# so adders go through the generic mapping and ABC instead.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ABC maps for the logic of one stage, the period less flop overhead,
# uncertainty and derates.
export ABC_CLOCK_PERIOD_IN_PS = 750
