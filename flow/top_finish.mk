# ============================================================================
# top_finish.mk : clock trees of the top level
# ============================================================================

TOP_CLOSURE  := flow/report.tcl flow/iseq_top/closure.tcl

.PHONY: top-cts
top-cts:          $(TOP_DIR)/7_cts.odb

$(eval $(call content_stamp,top_cts,flow/iseq_top/cts.tcl $(TOP_CLOSURE) $(TOP_FLOW)))

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_place.odb $(call stamp,top_cts)
	$(call openroad_stage,iseq_top,flow/iseq_top/cts.tcl,$(TOP_SDC))
