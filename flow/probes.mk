# ============================================================================
# probes.mk : measurements behind figures of the run records
# ============================================================================

PROBES_DIR := $(BUILD)/probes

# ============================================================================
# Slice view arcs, early against late
# ============================================================================

# The clock slews are those at the slices' clock pins in the top at each
# corner. The figures set the early derate of the slice views.
VIEW_RATIO_SLEWS    := SS:44 TT:33 FF:25
VIEW_RATIO_DATABASE ?= $(SLICE_DIR)/9_final.odb
VIEW_RATIO_SPEF     ?= $(SLICE_TIMING_SPEF)

# The routed slice is read as it stands and never rebuilt from here.
.PHONY: probe-slice-view-ratio
probe-slice-view-ratio:
	@mkdir -p $(PROBES_DIR)
	@[ -f $(VIEW_RATIO_DATABASE) ] && [ -f $(VIEW_RATIO_SPEF) ] \
	  || { echo "FAIL slice_view_ratio: no routed slice ($(VIEW_RATIO_DATABASE), $(VIEW_RATIO_SPEF))"; exit 1; }
	@for pair in $(VIEW_RATIO_SLEWS); do \
	  corner=$${pair%%:*}; slew=$${pair##*:}; \
	  PROCESS=$$corner CLOCK_SLEW=$$slew DATABASE=$(VIEW_RATIO_DATABASE) SPEF=$(VIEW_RATIO_SPEF) \
	    $(OPENROAD) scripts/slice_view_ratio.tcl > $(PROBES_DIR)/slice_view_ratio_$$corner.log 2>&1 \
	    || { echo "FAIL slice_view_ratio $$corner: openroad failed"; exit 1; }; \
	done
	python3 scripts/slice_view_ratio.py $(foreach pair,$(VIEW_RATIO_SLEWS),\
	  $(firstword $(subst :, ,$(pair)))=$(PROBES_DIR)/slice_view_ratio_$(firstword $(subst :, ,$(pair))).log) \
	  > $(PROBES_DIR)/slice_view_ratio.txt; status=$$?; cat $(PROBES_DIR)/slice_view_ratio.txt; exit $$status

# ============================================================================
# APB bridge across resets with clk stopped
# ============================================================================

APB_RESET_SOURCES := rtl/common/iseq_reset_sync.sv rtl/common/iseq_sync.sv rtl/top/iseq_apb_bridge.sv

.PHONY: probe-apb-reset-clock
probe-apb-reset-clock:
	@mkdir -p $(PROBES_DIR)
	iverilog -g2012 -s apb_reset_clock_tb -o $(PROBES_DIR)/apb_reset_clock.vvp \
	  tests/apb_reset_clock_tb.sv $(APB_RESET_SOURCES)
	vvp -n $(PROBES_DIR)/apb_reset_clock.vvp > $(PROBES_DIR)/apb_reset_clock.log; \
	  status=$$?; cat $(PROBES_DIR)/apb_reset_clock.log; \
	  [ $$status -eq 0 ] && grep -q "^DONE apb_reset_clock" $(PROBES_DIR)/apb_reset_clock.log
