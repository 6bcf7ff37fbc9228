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

# Every top chain through the top netlist and the slice netlist in each
# slice instance
.PHONY: check-scan-flush-top
check-scan-flush-top:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_flush_top.py --top-database "$(TOP_CHECK_DATABASE)" \
	  --slice-database "$(SLICE_CHECK_DATABASE)" --top-chains $(TOP_DIR)/scan_chains.rpt \
	  --slice-chains $(SLICE_DIR)/scan_chains.rpt --work $(CHECKS_DIR)/scan_flush_top \
	  --threads $(THREADS) 2>&1 | tee $(CHECKS_DIR)/scan_flush_top.log

# The top's chain order as handed off, written from the same netlist walk
# without the simulation
.PHONY: top-scan-order
top-scan-order:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_scan_flush_top.py --top-database "$(TOP_CHECK_DATABASE)" \
	  --slice-database "$(SLICE_CHECK_DATABASE)" --top-chains $(TOP_DIR)/scan_chains.rpt \
	  --slice-chains $(SLICE_DIR)/scan_chains.rpt --work $(CHECKS_DIR)/scan_order_top \
	  --threads $(THREADS) --order $(TOP_DIR)/scan_order.txt 2>&1 | tee $(CHECKS_DIR)/scan_order_top.log

check-four-state:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_four_state.py --work $(CHECKS_DIR)/four_state_rtl \
	  2>&1 | tee $(CHECKS_DIR)/four_state_rtl.log

check-four-state-netlist:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_four_state.py --work $(CHECKS_DIR)/four_state_netlist \
	  --top-database "$(TOP_CHECK_DATABASE)" --slice-database "$(SLICE_CHECK_DATABASE)" \
	  --threads $(THREADS) 2>&1 | tee $(CHECKS_DIR)/four_state_netlist.log

# One level's check by an openroad script: $(call level_check,SCRIPT,LEVEL),
# logged as the script's name without its check_ prefix
CHECK_DATABASE_slice = $(SLICE_CHECK_DATABASE)
CHECK_DATABASE_top   = $(TOP_CHECK_DATABASE)
define level_check
	@mkdir -p $(CHECKS_DIR)
	DESIGN=iseq_$(2) DATABASE="$(CHECK_DATABASE_$(2))" \
	  $(OPENROAD) scripts/$(1).tcl 2>&1 | tee $(CHECKS_DIR)/$(patsubst check_%,%,$(1))_$(2).log
endef

check-vt-mix: check-vt-mix-slice check-vt-mix-top

check-vt-mix-slice check-vt-mix-top: check-vt-mix-%:
	$(call level_check,check_vt_mix,$*)

check-hold-buffers: check-hold-buffers-slice check-hold-buffers-top

check-hold-buffers-slice check-hold-buffers-top: check-hold-buffers-%:
	$(call level_check,check_hold_buffers,$*)

# Checks that the present databases allow. The top's hold-buffer check waits
# for its clock tree, and its scan flush for a bench of its own.
CHECKS_NOW   := check-scan-flush-slice check-four-state check-four-state-netlist \
                check-vt-mix-slice check-vt-mix-top check-hold-buffers-slice \
                check-scan-enable-spacing check-scan-flush-top

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for target in $(CHECKS_NOW); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECKS_DIR)/$$target.out 2>&1; then :; else failed=$$((failed + 1)); fi; \
	  grep -h -E "^(PASS|FAIL) (scan_flush|scan_flush_top|four_state|vt_mix|hold_buffer_area|scan_enable_spacing) " $(CHECKS_DIR)/$$target.out \
	    || echo "FAIL $$target gave no verdict ($(CHECKS_DIR)/$$target.out)"; \
	done; \
	echo "$$failed of $(words $(CHECKS_NOW)) checks failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Faults
# ============================================================================

# A fresh copy of the RTL tree in $(1), for a fault to patch
define rtl_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl $(1)/
endef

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

# The top's scan flush on a copy with chain 3's lockup latch from group 1
# to group 2 left out, expected to fail:
# $(call bypassed_latch_fault,COPY,NAME,WORK,MORE_ARGUMENTS,EXPECTED_LINE)
define bypassed_latch_fault
	@mkdir -p $(FAULTS_DIR)
	DATABASE="$(TOP_CHECK_DATABASE)" OUTPUT=$(FAULTS_DIR)/$(1).odb \
	  $(OPENROAD) tests/cases/bypassed_lockup_latch.tcl > $(FAULTS_DIR)/$(1).log 2>&1
	$(call expect_failure,$(2),python3 scripts/check_scan_flush_top.py \
	  --top-database $(FAULTS_DIR)/$(1).odb --slice-database "$(SLICE_CHECK_DATABASE)" \
	  --top-chains $(TOP_DIR)/scan_chains.rpt --slice-chains $(SLICE_DIR)/scan_chains.rpt \
	  --work $(FAULTS_DIR)/$(3) --threads $(THREADS) $(4),$(strip $(5)))
endef

# The top with chain 3's lockup latch from group 1 to group 2 left out
.PHONY: fault-scan-flush-top
checks-faults: fault-scan-flush-top
fault-scan-flush-top:
	$(call bypassed_latch_fault,bypassed_lockup_latch,scan_flush_top_bypassed_latch,scan_flush_top,,\
	  ^FAIL scan_flush_top [1-9] of 8 chains failing)

# The chain order with chain 3's lockup latch from group 1 to group 2 left out
.PHONY: fault-top-scan-order
checks-faults: fault-top-scan-order
fault-top-scan-order:
	$(call bypassed_latch_fault,bypassed_lockup_latch_order,scan_order_top_bypassed_latch,scan_order_top,\
	  --order $(FAULTS_DIR)/scan_order.txt,^FAIL scan_order_top [1-9] of 8 chains not written)

# The chain order with u_slice4's tap gated by group 2's enable
.PHONY: fault-top-scan-order-tap
checks-faults: fault-top-scan-order-tap
fault-top-scan-order-tap:
	@mkdir -p $(FAULTS_DIR)
	DATABASE="$(TOP_CHECK_DATABASE)" OUTPUT=$(FAULTS_DIR)/tap_wrong_enable.odb \
	  $(OPENROAD) tests/cases/tap_wrong_enable.tcl > $(FAULTS_DIR)/tap_wrong_enable.log 2>&1
	$(call expect_failure,scan_order_top_tap_wrong_enable,python3 scripts/check_scan_flush_top.py \
	  --top-database $(FAULTS_DIR)/tap_wrong_enable.odb --slice-database "$(SLICE_CHECK_DATABASE)" \
	  --top-chains $(TOP_DIR)/scan_chains.rpt --slice-chains $(SLICE_DIR)/scan_chains.rpt \
	  --work $(FAULTS_DIR)/scan_order_top_tap --threads $(THREADS) \
	  --order $(FAULTS_DIR)/scan_order_tap.txt,^FAIL scan_order_top [1-9] of 8 chains not written)

# An unknown value forced on load_ready
fault-four-state:
	$(call expect_failure,four_state_forced_unknown,python3 scripts/check_four_state.py \
	  --work $(FAULTS_DIR)/four_state_forced --force-unknown load_ready,^FAIL four_state rtl [1-9])

# Group clock gates opened only by the test clock's sequencer, so that the
# functional clock depends on test_clk
fault-four-state-clock:
	$(call rtl_copy,$(FAULTS_DIR)/rtl_copy)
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

# ============================================================================
# Flat timing and shift-group offsets
# ============================================================================

# The finished netlists and parasitics of both levels, timed flat in sta with
# one session for each mode and corner
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/9_final.v
FLAT_TOP_SPEF      ?= $(TOP_DIR)/9_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/9_final.v
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/9_final.spef
FLAT_SESSIONS      ?= 2
STA                := sta -no_splash -exit
FLAT_INPUTS         = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
                      SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
                      FLAT_SESSIONS=$(FLAT_SESSIONS)

.PHONY: check-flat-timing check-shift-offsets
check-flat-timing:
	@mkdir -p $(CHECKS_DIR)
	$(FLAT_INPUTS) FLAT_WORK=$(CHECKS_DIR)/flat_timing \
	  $(STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_DIR)/flat_timing.log

check-shift-offsets:
	@mkdir -p $(CHECKS_DIR)
	$(FLAT_INPUTS) FLAT_WORK=$(CHECKS_DIR)/shift_offsets \
	  $(STA) scripts/check_shift_offsets.tcl 2>&1 | tee $(CHECKS_DIR)/shift_offsets.log

# Flat timing without the slice's parasitics, in functional mode with the
# core clock at 600 ps in a copy of the constraints, and in functional mode
# with a false path past the lockup latches, which leaves an endpoint
# unconstrained that is no scan input behind a latch
.PHONY: fault-flat-timing
checks-faults: fault-flat-timing
fault-flat-timing:
	$(call expect_failure,flat_timing_no_slice_spef,$(FLAT_INPUTS) SLICE_SPEF=$(FAULTS_DIR)/absent.spef \
	  FLAT_WORK=$(FAULTS_DIR)/flat_timing_no_spef $(STA) scripts/flat_timing.tcl,^FAIL flat_timing not run. missing .*SLICE_SPEF)
	@rm -rf $(FAULTS_DIR)/tight_clock_sdc
	cp -r constraints/iseq_top $(FAULTS_DIR)/tight_clock_sdc
	cp tests/cases/core_clocks_600ps.sdc $(FAULTS_DIR)/tight_clock_sdc/core_clocks.sdc
	$(call expect_failure,flat_timing_tight_clock,$(FLAT_INPUTS) SDC_DIR=$(FAULTS_DIR)/tight_clock_sdc \
	  FLAT_MODES=func FLAT_WORK=$(FAULTS_DIR)/flat_timing_tight $(STA) scripts/flat_timing.tcl,^FAIL flat_timing -[0-9.]+ ps worst slack .setup func)
	@rm -rf $(FAULTS_DIR)/wide_false_path_sdc
	cp -r constraints/iseq_top $(FAULTS_DIR)/wide_false_path_sdc
	cp tests/cases/lockup_mission_wide.sdc $(FAULTS_DIR)/wide_false_path_sdc/lockup_mission.sdc
	$(call expect_failure,flat_timing_wide_false_path,$(FLAT_INPUTS) SDC_DIR=$(FAULTS_DIR)/wide_false_path_sdc \
	  FLAT_MODES=func FLAT_WORK=$(FAULTS_DIR)/flat_timing_wide $(STA) scripts/flat_timing.tcl,^problem: func_slow: check_setup: Warning: [0-9]+ unconstrained endpoints other than the lockup latches)

# Shift offsets with shift_clk1 on group 0's edges in a copy of the
# constraints, so that group 1 arrives 1.25 ns early
.PHONY: fault-shift-offsets
checks-faults: fault-shift-offsets
fault-shift-offsets:
	@rm -rf $(FAULTS_DIR)/early_group_sdc
	@mkdir -p $(FAULTS_DIR)
	cp -r constraints/iseq_top $(FAULTS_DIR)/early_group_sdc
	cp tests/cases/shift_clocks_early_group.sdc $(FAULTS_DIR)/early_group_sdc/shift_clocks.sdc
	$(call expect_failure,shift_offsets_early_group,$(FLAT_INPUTS) SDC_DIR=$(FAULTS_DIR)/early_group_sdc \
	  FLAT_WORK=$(FAULTS_DIR)/shift_offsets_early $(STA) scripts/check_shift_offsets.tcl,^FAIL shift_group_offsets [0-9.]+ ps worst deviation .group 1)

# ============================================================================
# Scan enable spacing
# ============================================================================

# The test control alone in Icarus, with the kit's cell models behind the
# wrappers, once for each seed
SCAN_ENABLE_SPACING_RTL     ?= .
SCAN_ENABLE_SPACING_WORK    ?= $(CHECKS_DIR)/scan_enable_spacing
SCAN_ENABLE_SPACING_SEEDS   ?= 1 2 3
SCAN_ENABLE_SPACING_SOURCES := rtl/common/iseq_clock_buffer.sv rtl/common/iseq_clock_inverter.sv \
                               rtl/common/iseq_clock_mux.sv rtl/common/iseq_clock_gate.sv \
                               rtl/common/iseq_sync.sv rtl/top/iseq_scan_sequencer.sv \
                               rtl/top/iseq_test_control.sv

.PHONY: check-scan-enable-spacing
check-scan-enable-spacing:
	@rm -rf "$(SCAN_ENABLE_SPACING_WORK)"
	@mkdir -p $(SCAN_ENABLE_SPACING_WORK)
	@[ -n "$(strip $(SCAN_ENABLE_SPACING_SEEDS))" ] || { echo "FAIL scan_enable_spacing not run, no seeds"; exit 1; }
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); from pathlib import Path; \
	  from check_scan_flush import prepare_cell_models; prepare_cell_models(Path(sys.argv[1]))" \
	  $(SCAN_ENABLE_SPACING_WORK)/models > $(SCAN_ENABLE_SPACING_WORK)/models.log 2>&1 \
	  || { echo "FAIL scan_enable_spacing not run, no cell models ($(SCAN_ENABLE_SPACING_WORK)/models.log)"; exit 1; }
	@iverilog -g2012 -s scan_enable_spacing_tb -o $(SCAN_ENABLE_SPACING_WORK)/spacing.vvp \
	  tests/scan_enable_spacing_tb.sv $(addprefix $(SCAN_ENABLE_SPACING_RTL)/,$(SCAN_ENABLE_SPACING_SOURCES)) \
	  $(SCAN_ENABLE_SPACING_WORK)/models/cells.v > $(SCAN_ENABLE_SPACING_WORK)/compile.log 2>&1 \
	  || { echo "FAIL scan_enable_spacing not run, iverilog failed ($(SCAN_ENABLE_SPACING_WORK)/compile.log)"; exit 1; }
	@failed=0; \
	for seed in $(SCAN_ENABLE_SPACING_SEEDS); do \
	  log=$(SCAN_ENABLE_SPACING_WORK)/seed_$$seed.log; \
	  timeout 600 vvp -n $(SCAN_ENABLE_SPACING_WORK)/spacing.vvp +seed=$$seed > $$log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL) scan_enable_spacing " $$log \
	    || echo "FAIL scan_enable_spacing not run, no verdict for seed $$seed ($$log)"; \
	  grep -q "^PASS scan_enable_spacing " $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The group scan enables left on with test_mode low, in a copy of the RTL
.PHONY: fault-scan-enable-mission
checks-faults: fault-scan-enable-mission
fault-scan-enable-mission:
	$(call rtl_copy,$(FAULTS_DIR)/mission_scan_enable)
	sed -i "s/{4{test_mode & scan_enable_internal}}/{4{scan_enable_internal}}/" \
	  $(FAULTS_DIR)/mission_scan_enable/rtl/top/iseq_test_control.sv
	grep -q "{4{scan_enable_internal}}" $(FAULTS_DIR)/mission_scan_enable/rtl/top/iseq_test_control.sv
	$(call expect_failure,scan_enable_mission,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-scan-enable-spacing SCAN_ENABLE_SPACING_RTL=$(FAULTS_DIR)/mission_scan_enable \
	  SCAN_ENABLE_SPACING_WORK=$(FAULTS_DIR)/scan_enable_mission,^FAIL scan_enable_spacing group_scan_enable [01]+ at [0-9.]+ ns while test_mode was low)

# The sequencer lowering its scan enable in CLOSE_LATE, while group 3's
# clock is still high, in a copy of the RTL
.PHONY: fault-scan-enable-spacing
checks-faults: fault-scan-enable-spacing
fault-scan-enable-spacing:
	$(call rtl_copy,$(FAULTS_DIR)/early_scan_enable)
	sed -i -e '/SWITCH_CAPTURE: begin/,/end/{/scan_enable_internal <= 1.b0;/d}' \
	  -e "s/^\( *\)gate_open\[3:2\] <= 2'b00;/&\n\1scan_enable_internal <= 1'b0;/" \
	  $(FAULTS_DIR)/early_scan_enable/rtl/top/iseq_scan_sequencer.sv
	grep -A 2 "CLOSE_LATE: begin" $(FAULTS_DIR)/early_scan_enable/rtl/top/iseq_scan_sequencer.sv \
	  | grep -q "scan_enable_internal <= 1'b0;"
	$(call expect_failure,scan_enable_spacing_early,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-scan-enable-spacing SCAN_ENABLE_SPACING_RTL=$(FAULTS_DIR)/early_scan_enable \
	  SCAN_ENABLE_SPACING_WORK=$(FAULTS_DIR)/scan_enable_spacing,^FAIL scan_enable_spacing group_scan_enable changed at [0-9.]+ ns)

# ============================================================================
# Register file write enable at an APB reset
# ============================================================================

# The whole top from the RTL in Icarus, with the kit's cell and SRAM models
# behind the wrappers, as in the four-state check. The bench watches the
# register file's write enable by hierarchical reference, which the sign-off
# bench may not do.
RESET_WRITE_ENABLE_RTL     ?= .
RESET_WRITE_ENABLE_WORK    ?= $(CHECKS_DIR)/reset_write_enable
RESET_WRITE_ENABLE_SOURCES := $(shell python3 -c "import json; \
                                print(' '.join(json.load(open('designs/iseq_top.json'))['files']))")

.PHONY: check-reset-write-enable
check-reset-write-enable:
	@rm -rf "$(RESET_WRITE_ENABLE_WORK)"
	@mkdir -p $(RESET_WRITE_ENABLE_WORK)
	@[ -n "$(strip $(RESET_WRITE_ENABLE_SOURCES))" ] || { echo "FAIL reset_write_enable not run, no RTL files in designs/iseq_top.json"; exit 1; }
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); from pathlib import Path; \
	  from check_scan_flush import prepare_cell_models; prepare_cell_models(Path(sys.argv[1]))" \
	  $(RESET_WRITE_ENABLE_WORK)/models > $(RESET_WRITE_ENABLE_WORK)/models.log 2>&1 \
	  || { echo "FAIL reset_write_enable not run, no cell models ($(RESET_WRITE_ENABLE_WORK)/models.log)"; exit 1; }
	@iverilog -g2012 -gsupported-assertions -s reset_write_enable_tb -o $(RESET_WRITE_ENABLE_WORK)/reset_write_enable.vvp \
	  tests/reset_write_enable_tb.sv $(addprefix $(RESET_WRITE_ENABLE_RTL)/,$(RESET_WRITE_ENABLE_SOURCES)) \
	  $(RESET_WRITE_ENABLE_WORK)/models/cells.v $(RESET_WRITE_ENABLE_WORK)/models/fakeram_256x64.v \
	  > $(RESET_WRITE_ENABLE_WORK)/compile.log 2>&1 \
	  || { echo "FAIL reset_write_enable not run, iverilog failed ($(RESET_WRITE_ENABLE_WORK)/compile.log)"; exit 1; }
	@log=$(RESET_WRITE_ENABLE_WORK)/run.log; \
	timeout 600 vvp -n $(RESET_WRITE_ENABLE_WORK)/reset_write_enable.vvp > $$log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) reset_write_enable " $$log \
	  || echo "FAIL reset_write_enable not run, no verdict ($$log)"; \
	[ $$status -eq 0 ] && grep -q "^PASS reset_write_enable " $$log
