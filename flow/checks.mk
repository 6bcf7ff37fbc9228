# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

CHECKS_DIR   := $(BUILD)/checks
FAULTS_DIR   := $(CHECKS_DIR)/fault

# The most advanced database of a level
newest_database = $(lastword $(wildcard $(foreach stage,6_place 7_cts 8_route 9_final,$(1)/$(stage).odb)))

SLICE_CHECK_DATABASE ?= $(call newest_database,$(SLICE_DIR))
TOP_CHECK_DATABASE   ?= $(call newest_database,$(TOP_DIR))

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-scan-flush-slice check-four-state check-four-state-netlist
.PHONY: check-vt-mix check-vt-mix-slice check-vt-mix-top
.PHONY: check-hold-buffers check-hold-buffers-slice check-hold-buffers-top

check-scan-flush-slice:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_flush.py --database "$(SLICE_CHECK_DATABASE)" \
	  --chains $(SLICE_DIR)/scan_chains.rpt --work $(CHECKS_DIR)/scan_flush_slice \
	  --threads $(THREADS) 2>&1 | tee $(CHECKS_DIR)/scan_flush_slice.log

check-four-state:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_four_state.py --work $(CHECKS_DIR)/four_state_rtl \
	  2>&1 | tee $(CHECKS_DIR)/four_state_rtl.log

check-four-state-netlist:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_four_state.py --work $(CHECKS_DIR)/four_state_netlist \
	  --top-database "$(TOP_CHECK_DATABASE)" --slice-database "$(SLICE_CHECK_DATABASE)" \
	  --threads $(THREADS) 2>&1 | tee $(CHECKS_DIR)/four_state_netlist.log

check-vt-mix: check-vt-mix-slice check-vt-mix-top

check-vt-mix-slice:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=iseq_slice DATABASE="$(SLICE_CHECK_DATABASE)" \
	  $(OPENROAD) scripts/check_vt_mix.tcl 2>&1 | tee $(CHECKS_DIR)/vt_mix_slice.log

check-vt-mix-top:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=iseq_top DATABASE="$(TOP_CHECK_DATABASE)" \
	  $(OPENROAD) scripts/check_vt_mix.tcl 2>&1 | tee $(CHECKS_DIR)/vt_mix_top.log

check-hold-buffers: check-hold-buffers-slice check-hold-buffers-top

check-hold-buffers-slice:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=iseq_slice DATABASE="$(SLICE_CHECK_DATABASE)" \
	  $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/hold_buffers_slice.log

check-hold-buffers-top:
	@mkdir -p $(CHECKS_DIR)
	DESIGN=iseq_top DATABASE="$(TOP_CHECK_DATABASE)" \
	  $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/hold_buffers_top.log

# Checks that the present databases allow. The top's hold-buffer check waits
# for its clock tree, and its scan flush for a bench of its own.
CHECKS_NOW   := check-scan-flush-slice check-four-state check-four-state-netlist \
                check-vt-mix-slice check-vt-mix-top check-hold-buffers-slice

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for target in $(CHECKS_NOW); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECKS_DIR)/$$target.out 2>&1; then :; else failed=$$((failed + 1)); fi; \
	  grep -h -E "^(PASS|FAIL) (scan_flush|four_state|vt_mix|hold_buffer_area) " $(CHECKS_DIR)/$$target.out \
	    || echo "FAIL $$target gave no verdict ($(CHECKS_DIR)/$$target.out)"; \
	done; \
	echo "$$failed of $(words $(CHECKS_NOW)) checks failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults
# ============================================================================

# Each check must fail on a bad input, with its own verdict line.
#   $(1) name, $(2) command, $(3) pattern of the verdict line
define expect_failure
	@mkdir -p $(FAULTS_DIR)
	@if $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input ($(FAULTS_DIR)/$(1).log)"; exit 1; fi
	@grep -E "$(3)" $(FAULTS_DIR)/$(1).log || \
	  { echo "$(1): the check failed without its verdict ($(FAULTS_DIR)/$(1).log)"; exit 1; }
	@echo "$(1): failed on the bad input, as it must"
endef

.PHONY: checks-faults fault-scan-flush fault-four-state fault-four-state-clock
.PHONY: fault-vt-mix fault-hold-buffers
checks-faults: fault-scan-flush fault-four-state fault-four-state-clock fault-vt-mix fault-hold-buffers

# One slice flop with its scan and data inputs exchanged
fault-scan-flush:
	@mkdir -p $(FAULTS_DIR)
	DATABASE="$(SLICE_CHECK_DATABASE)" OUTPUT=$(FAULTS_DIR)/swapped_scan_input.odb \
	  $(OPENROAD) tests/cases/swapped_scan_input.tcl > $(FAULTS_DIR)/swapped_scan_input.log 2>&1
	$(call expect_failure,scan_flush_swapped_input,python3 scripts/check_scan_flush.py \
	  --database $(FAULTS_DIR)/swapped_scan_input.odb --chains $(SLICE_DIR)/scan_chains.rpt \
	  --work $(FAULTS_DIR)/scan_flush_slice --threads $(THREADS),^FAIL scan_flush .* chains failing)

# An unknown value forced on load_ready
fault-four-state:
	$(call expect_failure,four_state_forced_unknown,python3 scripts/check_four_state.py \
	  --work $(FAULTS_DIR)/four_state_forced --force-unknown load_ready,^FAIL four_state rtl [1-9])

# Group clock gates opened only by the test clock's sequencer, so that the
# functional clock depends on test_clk
fault-four-state-clock:
	@rm -rf $(FAULTS_DIR)/rtl_copy
	@mkdir -p $(FAULTS_DIR)/rtl_copy
	cp -r rtl $(FAULTS_DIR)/rtl_copy/
	sed -i 's/^\( *assign group_enable *= \){4{~test_mode}} | gate_open;/\1gate_open;/' \
	  $(FAULTS_DIR)/rtl_copy/rtl/top/iseq_test_control.sv
	grep -q "assign group_enable *= gate_open;" $(FAULTS_DIR)/rtl_copy/rtl/top/iseq_test_control.sv
	$(call expect_failure,four_state_test_clock_gate,python3 scripts/check_four_state.py \
	  --work $(FAULTS_DIR)/four_state_clock --rtl-root $(FAULTS_DIR)/rtl_copy,^FAIL four_state rtl [1-9])

# A slice copy with every LVT cell swapped to SLVT
fault-vt-mix:
	@mkdir -p $(FAULTS_DIR)
	DATABASE="$(SLICE_CHECK_DATABASE)" OUTPUT=$(FAULTS_DIR)/slvt_heavy.odb \
	  $(OPENROAD) tests/cases/slvt_heavy.tcl > $(FAULTS_DIR)/slvt_heavy.log 2>&1
	$(call expect_failure,vt_mix_slvt_heavy,DESIGN=iseq_slice DATABASE=$(FAULTS_DIR)/slvt_heavy.odb \
	  $(OPENROAD) scripts/check_vt_mix.tcl,^FAIL vt_mix iseq_slice .* SLVT)

# A limit of 0.1% of cell area, and the placed slice before its clock tree
fault-hold-buffers:
	$(call expect_failure,hold_buffers_low_limit,DESIGN=iseq_slice DATABASE="$(SLICE_CHECK_DATABASE)" \
	  HOLD_BUFFER_LIMIT=0.001 $(OPENROAD) scripts/check_hold_buffers.tcl,^FAIL hold_buffer_area iseq_slice .* limit)
	$(call expect_failure,hold_buffers_no_tree,DESIGN=iseq_slice DATABASE=$(SLICE_DIR)/6_place.odb \
	  $(OPENROAD) scripts/check_hold_buffers.tcl,no clock tree)
