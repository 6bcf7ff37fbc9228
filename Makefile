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
all: slice top

# ============================================================================
# Content stamps
# ============================================================================

# A stage is redone when its inputs' content changes, not their dates, so a
# fresh checkout over a kept build folder rebuilds nothing. Each stamp holds
# the checksums of a stage's committed inputs and is rewritten only when they
# change.
STAMPS       := $(BUILD)/stamps
stamp         = $(STAMPS)/$(1).md5

define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$; md5sum $(2) > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Slice partition
# ============================================================================

SLICE_DIR    := $(BUILD)/iseq_slice
SLICE_RTL    ?= rtl/common/iseq_clock_gate.sv rtl/common/iseq_sram.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC    ?= constraints/iseq_slice/flow.sdc
SLICE_FLOW   := flow/platform.tcl flow/stage.tcl flow/report.tcl flow/iseq_slice/settings.tcl $(wildcard constraints/iseq_slice/*.sdc)

.PHONY: slice slice-synth slice-floorplan slice-scan slice-pdn slice-global-place slice-place slice-image
slice:              slice-place slice-image
slice-synth:        $(SLICE_DIR)/1_synth.v
slice-floorplan:    $(SLICE_DIR)/2_floorplan.odb
slice-scan:         $(SLICE_DIR)/3_scan.odb
slice-pdn:          $(SLICE_DIR)/4_pdn.odb
slice-global-place: $(SLICE_DIR)/5_global_place.odb
slice-place:        $(SLICE_DIR)/6_place.odb
slice-image:        $(SLICE_DIR)/6_place.png

# ORFS tracks only the sources, so its results are cleared to apply a
# changed configuration too.
$(eval $(call content_stamp,slice_synth,$(SLICE_RTL) $(SLICE_FLOW) flow/iseq_slice/config.mk))
$(eval $(call content_stamp,slice_floorplan,flow/iseq_slice/floorplan.tcl $(SLICE_FLOW)))
$(eval $(call content_stamp,slice_scan,flow/scan.tcl $(SLICE_FLOW)))
$(eval $(call content_stamp,slice_pdn,flow/iseq_slice/pdn.tcl $(SLICE_FLOW)))
$(eval $(call content_stamp,slice_global_place,flow/global_place.tcl flow/scan_stitch.tcl $(SLICE_FLOW)))
$(eval $(call content_stamp,slice_place,flow/place.tcl $(SLICE_FLOW)))
$(eval $(call content_stamp,slice_image,scripts/layout_image.py))

$(SLICE_DIR)/1_synth.v: $(call stamp,slice_synth)
	@mkdir -p $(SLICE_DIR)/synth
	rm -f $(SLICE_DIR)/synth/1_*
	$(ORFS) DESIGN_CONFIG=$(abspath flow/iseq_slice/config.mk) \
	  VERILOG_FILES="$(abspath $(SLICE_RTL))" SDC_FILE=$(abspath $(SLICE_SDC)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  RESULTS_DIR=$(abspath $(SLICE_DIR)/synth) LOG_DIR=$(abspath $(SLICE_DIR)/synth) \
	  REPORTS_DIR=$(abspath $(SLICE_DIR)/synth) OBJECTS_DIR=$(abspath $(SLICE_DIR)/synth/objects) \
	  $(abspath $(SLICE_DIR)/synth/1_2_yosys.v)
	cp $(SLICE_DIR)/synth/1_2_yosys.v $@
	cp $(SLICE_DIR)/synth/synth_stat.txt $(SLICE_DIR)/1_synth.rpt

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v $(call stamp,slice_floorplan)
	$(call openroad_stage,iseq_slice,flow/iseq_slice/floorplan.tcl,$(SLICE_SDC))

$(SLICE_DIR)/3_scan.odb: $(SLICE_DIR)/2_floorplan.odb $(call stamp,slice_scan)
	$(call openroad_stage,iseq_slice,flow/scan.tcl,$(SLICE_SDC))

$(SLICE_DIR)/4_pdn.odb: $(SLICE_DIR)/3_scan.odb $(call stamp,slice_pdn)
	$(call openroad_stage,iseq_slice,flow/iseq_slice/pdn.tcl,$(SLICE_SDC))

$(SLICE_DIR)/5_global_place.odb: $(SLICE_DIR)/4_pdn.odb $(call stamp,slice_global_place)
	$(call openroad_stage,iseq_slice,flow/global_place.tcl,$(SLICE_SDC))

$(SLICE_DIR)/6_place.odb: $(SLICE_DIR)/5_global_place.odb $(call stamp,slice_place)
	$(call openroad_stage,iseq_slice,flow/place.tcl,$(SLICE_SDC))

$(SLICE_DIR)/6_place.png: $(SLICE_DIR)/6_place.odb $(call stamp,slice_image)
	klayout -zz -r scripts/layout_image.py -rd def=$(SLICE_DIR)/6_place.def -rd png=$@ \
	  -rd lefs="$(LAYOUT_LEFS)" -rd width=600

# Landing gate on the globally placed slice
SLICE_LOGS   := $(foreach stage,2_floorplan 3_scan 4_pdn 5_global_place,$(SLICE_DIR)/$(stage).log)

.PHONY: slice-gate
slice-gate: $(SLICE_DIR)/5_global_place.odb
	DATABASE=$< SDC_FILE=$(SLICE_SDC) LOGS="$(SLICE_LOGS)" \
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
# The flow reads flow.sdc and what it sources, and the stages before the
# clock tree never read the constraints of the built tree. The sign-off
# modes' files are not the flow's inputs.
TOP_FLOW_SDC := flow.sdc core_clocks.sdc test_clock.sdc shift_clocks.sdc derates.sdc boundary.sdc \
                core_ports.sdc crossings.sdc resets.sdc
TOP_FLOW     := flow/platform.tcl flow/stage.tcl flow/report.tcl flow/iseq_top/settings.tcl flow/iseq_top/views.tcl \
                $(addprefix constraints/iseq_top/,$(TOP_FLOW_SDC))

# Slice views
# The abstract and the stub come from the placed slice, whose pins and
# obstructions routing does not change. The top is placed against timing
# views of the placed slice, and from its clock tree on it takes the views of
# the routed slice, with the slice's own tree and extracted parasitics.
SLICE_ABSTRACT_SOURCE ?= $(SLICE_DIR)/6_place.odb
SLICE_TIMING_SOURCE   ?= $(SLICE_DIR)/9_final.odb
SLICE_TIMING_SPEF     ?= $(SLICE_DIR)/9_final.spef
PLACED_VIEWS := $(VIEWS_DIR)/iseq_slice.lef $(VIEWS_DIR)/placed/iseq_slice_slow.lib \
                $(VIEWS_DIR)/placed/iseq_slice_fast.lib
SLICE_LIBS   := $(VIEWS_DIR)/iseq_slice_slow.lib $(VIEWS_DIR)/iseq_slice_typical.lib \
                $(VIEWS_DIR)/iseq_slice_fast.lib
SLICE_VIEWS  := $(VIEWS_DIR)/iseq_slice.lef $(SLICE_LIBS)
# The routed slice's mean register insertion, to which the top's tree
# drives the slice clock pins
SLICE_INSERTION := $(VIEWS_DIR)/iseq_slice_slow.insertion $(VIEWS_DIR)/iseq_slice_fast.insertion

.PHONY: top top-views top-synth top-floorplan top-scan top-pdn top-global-place top-place top-image
top:              top-place top-image
top-views:        $(SLICE_VIEWS) $(PLACED_VIEWS) $(VIEWS_DIR)/iseq_slice.v $(SLICE_INSERTION)
top-synth:        $(TOP_DIR)/1_synth.v
top-floorplan:    $(TOP_DIR)/2_floorplan.odb
top-scan:         $(TOP_DIR)/3_scan.odb
top-pdn:          $(TOP_DIR)/4_pdn.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-place:        $(TOP_DIR)/6_place.odb
top-image:        $(TOP_DIR)/6_place.png

$(eval $(call content_stamp,top_views,scripts/slice_views.tcl scripts/cell_views.tcl flow/iseq_top/slice_views.sdc flow/platform.tcl))
$(eval $(call content_stamp,top_insertion,scripts/slice_insertion.tcl scripts/cell_views.tcl flow/iseq_top/slice_views.sdc \
  constraints/iseq_top/derates.sdc flow/iseq_top/clock_reports.tcl))
$(eval $(call content_stamp,top_synth,$(TOP_RTL) $(TOP_FLOW) flow/iseq_top/config.mk))
$(eval $(call content_stamp,top_floorplan,flow/iseq_top/floorplan.tcl $(TOP_FLOW)))
$(eval $(call content_stamp,top_scan,flow/iseq_top/scan.tcl flow/iseq_top/groups.tcl $(TOP_FLOW)))
$(eval $(call content_stamp,top_pdn,flow/iseq_top/pdn.tcl $(TOP_FLOW)))
$(eval $(call content_stamp,top_global_place,flow/iseq_top/global_place.tcl flow/iseq_top/scan_stitch.tcl flow/iseq_top/groups.tcl $(TOP_FLOW)))
$(eval $(call content_stamp,top_place,flow/iseq_top/place.tcl $(TOP_FLOW)))

$(VIEWS_DIR)/iseq_slice.lef $(VIEWS_DIR)/iseq_slice.v &: $(SLICE_ABSTRACT_SOURCE) $(call stamp,top_views)
	@mkdir -p $(VIEWS_DIR)
	VIEW=abstract DATABASE=$< OUTPUT_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) scripts/slice_views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

# One corner a session
$(VIEWS_DIR)/placed/iseq_slice_%.lib: $(SLICE_ABSTRACT_SOURCE) $(call stamp,top_views)
	@mkdir -p $(VIEWS_DIR)/placed
	VIEW=$* DATABASE=$< SDC_FILE=flow/iseq_top/slice_views.sdc OUTPUT_DIR=$(VIEWS_DIR)/placed \
	  $(OPENROAD) scripts/slice_views.tcl 2>&1 | tee $(VIEWS_DIR)/placed/$*.log

$(SLICE_LIBS): $(VIEWS_DIR)/iseq_slice_%.lib: $(SLICE_TIMING_SOURCE) $(call stamp,top_views)
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* DATABASE=$< SPEF=$(SLICE_TIMING_SPEF) SDC_FILE=flow/iseq_top/slice_views.sdc \
	  OUTPUT_DIR=$(VIEWS_DIR) $(OPENROAD) scripts/slice_views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log

$(SLICE_INSERTION): $(VIEWS_DIR)/iseq_slice_%.insertion: $(SLICE_TIMING_SOURCE) $(call stamp,top_insertion)
	@mkdir -p $(VIEWS_DIR)
	VIEW=$* DATABASE=$< SPEF=$(SLICE_TIMING_SPEF) OUTPUT=$@ \
	  $(OPENROAD) scripts/slice_insertion.tcl 2>&1 | tee $(VIEWS_DIR)/$*_insertion.log

$(TOP_DIR)/1_synth.v: $(VIEWS_DIR)/iseq_slice.v $(call stamp,top_synth)
	@mkdir -p $(TOP_DIR)/synth
	rm -f $(TOP_DIR)/synth/1_*
	$(ORFS) DESIGN_CONFIG=$(abspath flow/iseq_top/config.mk) \
	  VERILOG_FILES="$(abspath $(TOP_RTL) $(VIEWS_DIR)/iseq_slice.v)" SDC_FILE=$(abspath $(TOP_SDC)) \
	  DONT_USE_CELLS="$(DONT_USE)" \
	  RESULTS_DIR=$(abspath $(TOP_DIR)/synth) LOG_DIR=$(abspath $(TOP_DIR)/synth) \
	  REPORTS_DIR=$(abspath $(TOP_DIR)/synth) OBJECTS_DIR=$(abspath $(TOP_DIR)/synth/objects) \
	  $(abspath $(TOP_DIR)/synth/1_2_yosys.v)
	cp $(TOP_DIR)/synth/1_2_yosys.v $@
	cp $(TOP_DIR)/synth/synth_stat.txt $(TOP_DIR)/1_synth.rpt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(PLACED_VIEWS) $(call stamp,top_floorplan)
	$(call openroad_stage,iseq_top,flow/iseq_top/floorplan.tcl,$(TOP_SDC))

$(TOP_DIR)/3_scan.odb: $(TOP_DIR)/2_floorplan.odb $(call stamp,top_scan)
	$(call openroad_stage,iseq_top,flow/iseq_top/scan.tcl,$(TOP_SDC))

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_scan.odb $(call stamp,top_pdn)
	$(call openroad_stage,iseq_top,flow/iseq_top/pdn.tcl,$(TOP_SDC))

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_pdn.odb $(call stamp,top_global_place)
	$(call openroad_stage,iseq_top,flow/iseq_top/global_place.tcl,$(TOP_SDC))

$(TOP_DIR)/6_place.odb: $(TOP_DIR)/5_global_place.odb $(call stamp,top_place)
	$(call openroad_stage,iseq_top,flow/iseq_top/place.tcl,$(TOP_SDC))

$(TOP_DIR)/6_place.png: $(TOP_DIR)/6_place.odb $(call stamp,slice_image)
	klayout -zz -r scripts/layout_image.py -rd def=$(TOP_DIR)/6_place.def -rd png=$@ \
	  -rd lefs="$(LAYOUT_LEFS) $(abspath $(VIEWS_DIR))/iseq_slice.lef" -rd width=600

# ============================================================================
# Later stages, checks and CI
# ============================================================================

-include flow/finish.mk
include flow/top_finish.mk
include flow/checks.mk
include flow/netlist_tests.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/probes.mk

# Landing checks; .ci/run calls this
.PHONY: ci
ci:
	scripts/ci.sh
