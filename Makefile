# ============================================================================
# Makefile : implementation of every level, stage by stage
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

BUILD        := build
THREADS      := 4
OPENROAD     := openroad -threads $(THREADS) -no_splash -exit
ORFS         := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# One OpenROAD stage: script, then its log beside the database
#   $(1) design, $(2) script, $(3) SDC
define openroad_stage
	@mkdir -p $(BUILD)/$(1)
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) SDC_FILE=$(abspath $(3)) \
	  $(OPENROAD) $(2) 2>&1 | tee $(basename $@).log
endef

KIT_LEF      := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS  := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x64.lef

.PHONY: all
all: slice

# ============================================================================
# Slice partition
# ============================================================================

SLICE_DIR    := $(BUILD)/iseq_slice
SLICE_RTL    ?= rtl/common/iseq_clock_gate.sv rtl/common/iseq_sram.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC    ?= constraints/iseq_slice/flow.sdc
SLICE_FLOW   := flow/platform.tcl flow/iseq_slice/settings.tcl

.PHONY: slice slice-synth slice-floorplan slice-scan slice-pdn slice-global-place slice-place slice-image
slice:              slice-place slice-image
slice-synth:        $(SLICE_DIR)/1_synth.v
slice-floorplan:    $(SLICE_DIR)/2_floorplan.odb
slice-scan:         $(SLICE_DIR)/3_scan.odb
slice-pdn:          $(SLICE_DIR)/4_pdn.odb
slice-global-place: $(SLICE_DIR)/5_global_place.odb
slice-place:        $(SLICE_DIR)/6_place.odb
slice-image:        $(SLICE_DIR)/6_place.png

$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) $(SLICE_SDC) flow/iseq_slice/config.mk
	@mkdir -p $(SLICE_DIR)/synth
	$(ORFS) DESIGN_CONFIG=$(abspath flow/iseq_slice/config.mk) \
	  VERILOG_FILES="$(abspath $(SLICE_RTL))" SDC_FILE=$(abspath $(SLICE_SDC)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  RESULTS_DIR=$(abspath $(SLICE_DIR)/synth) LOG_DIR=$(abspath $(SLICE_DIR)/synth) \
	  REPORTS_DIR=$(abspath $(SLICE_DIR)/synth) OBJECTS_DIR=$(abspath $(SLICE_DIR)/synth/objects) \
	  $(abspath $(SLICE_DIR)/synth/1_2_yosys.v)
	cp $(SLICE_DIR)/synth/1_2_yosys.v $@
	cp $(SLICE_DIR)/synth/synth_stat.txt $(SLICE_DIR)/1_synth.rpt

$(SLICE_DIR)/2_floorplan.odb: flow/iseq_slice/floorplan.tcl $(SLICE_DIR)/1_synth.v $(SLICE_SDC) $(SLICE_FLOW)
	$(call openroad_stage,iseq_slice,$<,$(SLICE_SDC))

$(SLICE_DIR)/3_scan.odb: flow/scan.tcl $(SLICE_DIR)/2_floorplan.odb $(SLICE_FLOW)
	$(call openroad_stage,iseq_slice,$<,$(SLICE_SDC))

$(SLICE_DIR)/4_pdn.odb: flow/iseq_slice/pdn.tcl $(SLICE_DIR)/3_scan.odb $(SLICE_FLOW)
	$(call openroad_stage,iseq_slice,$<,$(SLICE_SDC))

$(SLICE_DIR)/5_global_place.odb: flow/global_place.tcl $(SLICE_DIR)/4_pdn.odb flow/scan_stitch.tcl $(SLICE_FLOW)
	$(call openroad_stage,iseq_slice,$<,$(SLICE_SDC))

$(SLICE_DIR)/6_place.odb: flow/place.tcl $(SLICE_DIR)/5_global_place.odb $(SLICE_FLOW)
	$(call openroad_stage,iseq_slice,$<,$(SLICE_SDC))

$(SLICE_DIR)/6_place.png: $(SLICE_DIR)/6_place.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$(SLICE_DIR)/6_place.def -rd png=$@ \
	  -rd lefs="$(LAYOUT_LEFS)" -rd width=600

# Landing gate on the globally placed slice
SLICE_LOGS   := $(foreach stage,2_floorplan 3_scan 4_pdn 5_global_place,$(SLICE_DIR)/$(stage).log)

.PHONY: slice-gate
slice-gate: $(SLICE_DIR)/5_global_place.odb
	DESIGN=iseq_slice DATABASE=$< SDC_FILE=$(SLICE_SDC) LOGS="$(SLICE_LOGS)" \
	  $(OPENROAD) scripts/check_gate.tcl 2>&1 | tee $(SLICE_DIR)/gate.log

# Floorplan and scan targets on the globally placed slice
.PHONY: slice-check-floorplan slice-check-floorplan-fault
slice-check-floorplan: $(SLICE_DIR)/5_global_place.odb
	DESIGN=iseq_slice DATABASE=$< \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_DIR)/check_floorplan.log

# The same check must fail on a copy with one SRAM moved out of its column.
slice-check-floorplan-fault: $(SLICE_DIR)/5_global_place.odb
	@mkdir -p $(SLICE_DIR)/fault
	DATABASE=$< OUTPUT=$(SLICE_DIR)/fault/5_global_place.odb \
	  $(OPENROAD) tests/cases/moved_macro.tcl > $(SLICE_DIR)/fault/moved_macro.log 2>&1
	cp $(SLICE_DIR)/3_scan.odb $(SLICE_DIR)/fault/
	if DESIGN=iseq_slice DATABASE=$(SLICE_DIR)/fault/5_global_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE_DIR)/fault/check_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a moved SRAM"; exit 1; fi
	grep -A2 "^FAIL macro columns" $(SLICE_DIR)/fault/check_floorplan.log
	@echo "check_floorplan failed on the moved SRAM, as it must"

# ============================================================================
# Top level
# ============================================================================

TOP_DIR      := $(BUILD)/iseq_top
VIEWS_DIR    := $(BUILD)/iseq_slice_views
TOP_RTL      ?= $(filter-out %/iseq_sram.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      ?= constraints/iseq_top/flow.sdc
TOP_FLOW     := flow/platform.tcl flow/iseq_top/settings.tcl flow/iseq_top/views.tcl

# Slice views, written from the placed slice until it is routed
SLICE_SOURCE ?= $(SLICE_DIR)/6_place.odb
SLICE_VIEWS  := $(VIEWS_DIR)/iseq_slice.lef $(VIEWS_DIR)/iseq_slice_slow.lib $(VIEWS_DIR)/iseq_slice_fast.lib

.PHONY: top top-views top-synth top-floorplan top-scan top-pdn top-global-place top-place top-image
top:              top-place top-image
top-views:        $(SLICE_VIEWS) $(VIEWS_DIR)/iseq_slice.v
top-synth:        $(TOP_DIR)/1_synth.v
top-floorplan:    $(TOP_DIR)/2_floorplan.odb
top-scan:         $(TOP_DIR)/3_scan.odb
top-pdn:          $(TOP_DIR)/4_pdn.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-place:        $(TOP_DIR)/6_place.odb
top-image:        $(TOP_DIR)/6_place.png

$(VIEWS_DIR)/iseq_slice.lef $(VIEWS_DIR)/iseq_slice.v &: $(SLICE_SOURCE) scripts/slice_views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract DATABASE=$< OUTPUT_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) scripts/slice_views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

# One corner a session
$(VIEWS_DIR)/iseq_slice_%.lib: $(SLICE_SOURCE) scripts/slice_views.tcl flow/iseq_top/slice_views.sdc
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* DATABASE=$< SDC_FILE=flow/iseq_top/slice_views.sdc OUTPUT_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) scripts/slice_views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log

$(TOP_DIR)/1_synth.v: $(TOP_RTL) $(VIEWS_DIR)/iseq_slice.v $(TOP_SDC) flow/iseq_top/config.mk
	@mkdir -p $(TOP_DIR)/synth
	$(ORFS) DESIGN_CONFIG=$(abspath flow/iseq_top/config.mk) \
	  VERILOG_FILES="$(abspath $(TOP_RTL) $(VIEWS_DIR)/iseq_slice.v)" SDC_FILE=$(abspath $(TOP_SDC)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  RESULTS_DIR=$(abspath $(TOP_DIR)/synth) LOG_DIR=$(abspath $(TOP_DIR)/synth) \
	  REPORTS_DIR=$(abspath $(TOP_DIR)/synth) OBJECTS_DIR=$(abspath $(TOP_DIR)/synth/objects) \
	  $(abspath $(TOP_DIR)/synth/1_2_yosys.v)
	cp $(TOP_DIR)/synth/1_2_yosys.v $@
	cp $(TOP_DIR)/synth/synth_stat.txt $(TOP_DIR)/1_synth.rpt

$(TOP_DIR)/2_floorplan.odb: flow/iseq_top/floorplan.tcl $(TOP_DIR)/1_synth.v $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW)
	$(call openroad_stage,iseq_top,$<,$(TOP_SDC))

$(TOP_DIR)/3_scan.odb: flow/iseq_top/scan.tcl $(TOP_DIR)/2_floorplan.odb flow/iseq_top/groups.tcl $(TOP_FLOW)
	$(call openroad_stage,iseq_top,$<,$(TOP_SDC))

$(TOP_DIR)/4_pdn.odb: flow/iseq_top/pdn.tcl $(TOP_DIR)/3_scan.odb $(TOP_FLOW)
	$(call openroad_stage,iseq_top,$<,$(TOP_SDC))

$(TOP_DIR)/5_global_place.odb: flow/iseq_top/global_place.tcl $(TOP_DIR)/4_pdn.odb \
                               flow/iseq_top/scan_stitch.tcl flow/iseq_top/groups.tcl $(TOP_FLOW)
	$(call openroad_stage,iseq_top,$<,$(TOP_SDC))

$(TOP_DIR)/6_place.odb: flow/iseq_top/place.tcl $(TOP_DIR)/5_global_place.odb $(TOP_FLOW)
	$(call openroad_stage,iseq_top,$<,$(TOP_SDC))

$(TOP_DIR)/6_place.png: $(TOP_DIR)/6_place.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_DIR)/6_place.def -rd png=$@ \
	  -rd lefs="$(LAYOUT_LEFS) $(VIEWS_DIR)/iseq_slice.lef" -rd width=600
