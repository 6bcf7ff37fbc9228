# ============================================================================
# handoff.mk : views of the block for chip integration
# ============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
BLOCK_LIBS   := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/iseq_top_$(corner).lib)

$(eval $(call content_stamp,block_views,scripts/block_views.tcl flow/iseq_top/block_views.sdc))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/iseq_top.lef $(BLOCK_LIBS) $(TOP_DIR)/9_final.gds
	cp $(TOP_DIR)/9_final.gds   $(HANDOFF_DIR)/iseq_top.gds
	cp $(TOP_DIR)/9_final.v     $(HANDOFF_DIR)/iseq_top.v
	cp $(TOP_DIR)/9_final.spef  $(HANDOFF_DIR)/iseq_top.spef
	cp $(SLICE_DIR)/9_final.v    $(HANDOFF_DIR)/iseq_slice.v
	cp $(SLICE_DIR)/9_final.spef $(HANDOFF_DIR)/iseq_slice.spef
	rm -rf $(HANDOFF_DIR)/constraints
	mkdir -p $(HANDOFF_DIR)/constraints
	cp constraints/iseq_top/*.sdc $(HANDOFF_DIR)/constraints/
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-scan-order
	cp $(TOP_DIR)/scan_order.txt $(HANDOFF_DIR)/scan_order.txt
	@ls -l $(HANDOFF_DIR)

$(HANDOFF_DIR)/iseq_top.lef: $(TOP_DIR)/9_final.odb $(call stamp,block_views)
	@mkdir -p $(HANDOFF_DIR)
	VIEW=abstract DATABASE=$< SLICE_VIEWS=$(VIEWS_DIR) OUTPUT_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) scripts/block_views.tcl 2>&1 | tee $(HANDOFF_DIR)/abstract.log

# One corner a session
$(BLOCK_LIBS): $(HANDOFF_DIR)/iseq_top_%.lib: $(TOP_DIR)/9_final.odb $(SLICE_LIBS) $(call stamp,block_views)
	@mkdir -p $(HANDOFF_DIR)
	VIEW=$* DATABASE=$< SPEF=$(TOP_DIR)/9_final.spef SDC_FILE=flow/iseq_top/block_views.sdc \
	  SLICE_VIEWS=$(VIEWS_DIR) OUTPUT_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) scripts/block_views.tcl 2>&1 | tee $(HANDOFF_DIR)/$*.log
