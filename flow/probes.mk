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

# ============================================================================
# What bounds the ECO's hold repair at one endpoint
# ============================================================================

# The routed top is read as it stands and never rebuilt from here.
ECO_BOUND_PIN      ?= u_loader.record_address[3]$$_DFFE_PP_/D
ECO_BOUND_DATABASE ?= 9_final.odb
ECO_BOUND_SPEF     ?= 9_final.spef

.PHONY: probe-eco-hold-bound
probe-eco-hold-bound:
	@mkdir -p $(PROBES_DIR)
	@[ -f $(TOP_DIR)/$(ECO_BOUND_DATABASE) ] && [ -f $(TOP_DIR)/$(ECO_BOUND_SPEF) ] \
	  || { echo "FAIL eco_hold_bound: no routed top in $(TOP_DIR)"; exit 1; }
	DESIGN=iseq_top BUILD_DIR=$(abspath $(TOP_DIR)) SDC_FILE=$(abspath $(TOP_SDC)) \
	  DATABASE=$(ECO_BOUND_DATABASE) SPEF=$(ECO_BOUND_SPEF) PIN='$(ECO_BOUND_PIN)' \
	  $(OPENROAD) scripts/eco_hold_bound.tcl > $(PROBES_DIR)/eco_hold_bound.log 2>&1; \
	  status=$$?; grep -A12 "^Setup margin\|^max_delay\|^min_delay" $(PROBES_DIR)/eco_hold_bound.log; \
	  [ $$status -eq 0 ] && grep -q "^DONE eco_hold_bound" $(PROBES_DIR)/eco_hold_bound.log

# ============================================================================
# Repeatability of the top's placement stage
# ============================================================================

# The placement stage runs PLACE_REPEATS times on a copy of the top's
# global placement, each in a folder of its own, at THREADS threads, and
# the placed databases' checksums are compared. The build's own stages are
# never touched.
PLACE_REPEATS ?= 3

.PHONY: probe-top-place-repeat
probe-top-place-repeat:
	@[ -f $(TOP_DIR)/5_global_place.odb ] || { echo "FAIL place_repeat: no $(TOP_DIR)/5_global_place.odb"; exit 1; }
	@rm -rf $(PROBES_DIR)/place_repeat; mkdir -p $(PROBES_DIR)/place_repeat
	ln -s $(abspath $(VIEWS_DIR)) $(PROBES_DIR)/place_repeat/iseq_slice_views
	@for run in $$(seq $(PLACE_REPEATS)); do \
	  mkdir -p $(PROBES_DIR)/place_repeat/run$$run; \
	  cp $(TOP_DIR)/5_global_place.odb $(PROBES_DIR)/place_repeat/run$$run/; \
	  DESIGN=iseq_top BUILD_DIR=$(abspath $(PROBES_DIR)/place_repeat/run$$run) SDC_FILE=$(abspath $(TOP_SDC)) \
	    $(OPENROAD) flow/iseq_top/place.tcl > $(PROBES_DIR)/place_repeat/run$$run/place.log 2>&1 \
	    || { echo "FAIL place_repeat: run $$run failed"; exit 1; }; \
	  echo "run $$run $$(md5sum < $(PROBES_DIR)/place_repeat/run$$run/6_place.odb | cut -c1-12)" \
	    "$$(grep 'HPWL after' $(PROBES_DIR)/place_repeat/run$$run/place.log)"; \
	done | tee $(PROBES_DIR)/place_repeat.txt
	@outcomes=$$(cut -d' ' -f3 $(PROBES_DIR)/place_repeat.txt | sort -u | wc -l); \
	  echo "place_repeat: $$outcomes distinct placed databases in $(PLACE_REPEATS) runs at $(THREADS) threads"
