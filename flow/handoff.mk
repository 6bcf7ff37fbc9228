# ============================================================================
# handoff.mk : views of the block for chip integration
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_LEVELS  := iseq_slice iseq_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func mbist shift capture
SLICE_HANDOFF   := $(HANDOFF_DIR)/iseq_slice
TOP_HANDOFF     := $(HANDOFF_DIR)/iseq_top

$(eval $(call content_stamp,block_views,scripts/block_views.tcl scripts/cell_views.tcl \
  flow/iseq_top/block_views.sdc))

# ============================================================================
# Both levels
# ============================================================================

# Database, layout, netlists, parasitics and constraints of one level
#   $(1) design, $(2) its build folder
# The kit's extraction rules hold one corner, which the final stage writes,
# so one SPEF serves the slow, typical and fast corners alike.
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).odb: $(2)/9_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/9_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_nominal.spef: $(2)/9_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v &: $(2)/9_final.odb scripts/handoff_netlists.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	DATABASE=$$< DESIGN=$(1) OUTPUT_DIR=$(HANDOFF_DIR)/$(1) \
	  $$(OPENROAD) scripts/handoff_netlists.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_netlists.log

$(HANDOFF_DIR)/$(1)/constraints/func.sdc: $(wildcard constraints/$(1)/*.sdc) scripts/handoff_constraints.py
	python3 scripts/handoff_constraints.py --source constraints/$(1) \
	  --output $(HANDOFF_DIR)/$(1)/constraints $(HANDOFF_MODES)

# Timing and IR reports are copied from the level's sign-off runs, which
# must have judged its present database.
$(HANDOFF_DIR)/$(1)/excerpt.txt: $(2)/9_final.odb scripts/handoff_reports.py FORCE
	python3 scripts/handoff_reports.py --level $(1) --build $(BUILD) --output $(HANDOFF_DIR)/$(1)
endef

$(eval $(call handoff_level,iseq_slice,$(SLICE_DIR)))
$(eval $(call handoff_level,iseq_top,$(TOP_DIR)))

# ============================================================================
# Slice
# ============================================================================

# The top is built and signed off with these views of the slice.
$(SLICE_HANDOFF)/iseq_slice.lef: $(VIEWS_DIR)/iseq_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/iseq_slice_%.lib: $(VIEWS_DIR)/iseq_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_HANDOFF)/model_check.txt: $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_HANDOFF)/iseq_slice_$(corner).lib) \
  $(SLICE_HANDOFF)/iseq_slice.v $(SLICE_HANDOFF)/iseq_slice_nominal.spef flow/iseq_top/slice_views.sdc \
  scripts/handoff_check_models.py scripts/handoff_arcs.tcl scripts/cell_views.tcl
	python3 scripts/handoff_check_models.py --design iseq_slice --netlist $(SLICE_HANDOFF)/iseq_slice.v \
	  --spef $(SLICE_HANDOFF)/iseq_slice_nominal.spef --sdc flow/iseq_top/slice_views.sdc \
	  --model '$(SLICE_HANDOFF)/iseq_slice_{corner}.lib' --work $(HANDOFF_WORK)/iseq_slice_models \
	  2>&1 | tee $@

# The slice's chains from its netlist, checked against the stitched chains
# that global placement reports, with the shift group of each instance from
# the top's order
$(SLICE_HANDOFF)/scan_order.txt: $(SLICE_DIR)/9_final.odb $(TOP_HANDOFF)/scan_order.txt \
  scripts/handoff_scan_order.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	DATABASE=$< CHAINS=$(SLICE_DIR)/scan_chains.rpt TOP_ORDER=$(TOP_HANDOFF)/scan_order.txt OUTPUT=$@ \
	  $(OPENROAD) scripts/handoff_scan_order.tcl 2>&1 | tee $(HANDOFF_WORK)/iseq_slice_scan_order.log

# ============================================================================
# Top
# ============================================================================

TOP_MODELS      := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/iseq_top_$(corner).lib)

$(TOP_HANDOFF)/iseq_top.lef: $(TOP_DIR)/9_final.odb $(VIEWS_DIR)/iseq_slice.lef $(call stamp,block_views)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW=abstract DATABASE=$< SLICE_VIEWS=$(VIEWS_DIR) OUTPUT_DIR=$(TOP_HANDOFF) \
	  $(OPENROAD) scripts/block_views.tcl 2>&1 | tee $(HANDOFF_WORK)/iseq_top_abstract.log

# One corner a session
$(TOP_MODELS): $(TOP_HANDOFF)/iseq_top_%.lib: $(TOP_DIR)/9_final.odb $(TOP_DIR)/9_final.spef \
  $(VIEWS_DIR)/iseq_slice_%.lib $(call stamp,block_views)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW=$* DATABASE=$< SPEF=$(TOP_DIR)/9_final.spef SDC_FILE=flow/iseq_top/block_views.sdc \
	  SLICE_VIEWS=$(VIEWS_DIR) OUTPUT_DIR=$(TOP_HANDOFF) WORK_DIR=$(HANDOFF_WORK)/iseq_top_cells \
	  $(OPENROAD) scripts/block_views.tcl 2>&1 | tee $(HANDOFF_WORK)/iseq_top_$*.log

$(TOP_HANDOFF)/model_check.txt: $(TOP_MODELS) $(TOP_HANDOFF)/iseq_top.v $(TOP_HANDOFF)/iseq_top_nominal.spef \
  $(SLICE_LIBS) flow/iseq_top/block_views.sdc scripts/handoff_check_models.py scripts/handoff_arcs.tcl \
  scripts/cell_views.tcl
	python3 scripts/handoff_check_models.py --design iseq_top --netlist $(TOP_HANDOFF)/iseq_top.v \
	  --spef $(TOP_HANDOFF)/iseq_top_nominal.spef --sdc flow/iseq_top/block_views.sdc \
	  --model '$(TOP_HANDOFF)/iseq_top_{corner}.lib' --macro-library '$(VIEWS_DIR)/iseq_slice_{corner}.lib' \
	  --work $(HANDOFF_WORK)/iseq_top_models 2>&1 | tee $@

# The order walks the netlists again on each call, as top-scan-order does.
$(TOP_HANDOFF)/scan_order.txt: $(TOP_DIR)/9_final.odb $(SLICE_DIR)/9_final.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-scan-order
	cp $(TOP_DIR)/scan_order.txt $@

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_VIEWS   := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level), \
                     .odb .gds .lef .v _physical.v _nominal.spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
                     $(addprefix $(HANDOFF_DIR)/$(level)/,model_check.txt scan_order.txt constraints/func.sdc))

.PHONY: handoff handoff-views handoff-reports
handoff: handoff-views handoff-reports
	@find $(HANDOFF_DIR) -mindepth 1 -maxdepth 1 -not -name excerpt.txt \
	  $(foreach level,$(HANDOFF_LEVELS),-not -name $(level)) -exec rm -rf {} +
	@find $(HANDOFF_DIR) -type f | sort

handoff-views: $(HANDOFF_VIEWS)

# Excerpt of the timing and IR reports and the model checks, for a run record
handoff-reports: $(HANDOFF_DIR)/excerpt.txt

$(HANDOFF_DIR)/excerpt.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/excerpt.txt \
  $(HANDOFF_DIR)/$(level)/model_check.txt)
	{ for level in $(HANDOFF_LEVELS); do cat $(HANDOFF_DIR)/$$level/excerpt.txt; echo; done; \
	  grep -h "^PASS handoff_models" $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/model_check.txt); \
	} > $@
	cat $@
