# ============================================================================
# signoff.mk : whole rebuild and sign-off of every level
# ============================================================================

# RECORD=--record writes the levels' figures to runs/signoff.csv.
RECORD       ?=
SIGNOFF_LOG  := $(BUILD)/signoff.log

# Power and IR variants
# The main runs take the functional peak and, at the top, the even bump
# parity. These add the shift workload and the odd parity.
.PHONY: slice-signoff-shift top-signoff-odd top-signoff-shift top-signoff-shift-odd
slice-signoff-shift: $(SLICE_DIR)/9_final.gds $(SLICE_DIR)/9_final.odb
	signoff run signoff/iseq_slice.toml -D workload=shift --only power,ir \
	  --out $(SLICE_DIR)/signoff_shift -j $(THREADS) 2>&1 | tee $(SLICE_DIR)/signoff_shift.log

top-signoff-odd: $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.odb top-bumps
	signoff run signoff/iseq_top.toml -D parity=odd --only power,ir \
	  --out $(TOP_DIR)/signoff_odd -j $(THREADS) 2>&1 | tee $(TOP_DIR)/signoff_odd.log

top-signoff-shift: $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.odb top-bumps
	signoff run signoff/iseq_top.toml -D workload=shift --only power,ir \
	  --out $(TOP_DIR)/signoff_shift -j $(THREADS) 2>&1 | tee $(TOP_DIR)/signoff_shift.log

top-signoff-shift-odd: $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.odb top-bumps
	signoff run signoff/iseq_top.toml -D workload=shift -D parity=odd --only power,ir \
	  --out $(TOP_DIR)/signoff_shift_odd -j $(THREADS) 2>&1 | tee $(TOP_DIR)/signoff_shift_odd.log

# Every level from its sources to GDS, then sign-off and the project's own
# checks. A failing step stops no other, so that one run lists every miss,
# and the summary names each step's result. The slice's sign-off runs
# beside the top's implementation, and the project's checks beside the
# top's sign-off and its variants, which saves about an hour of a whole run.
SIGNOFF_WAVES := slice-final \
                 "slice-signoff,slice-signoff-shift top-final" \
                 "top-signoff,top-signoff-odd,top-signoff-shift,top-signoff-shift-odd checks-final" \
                 handoff

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	SIGNOFF_MAKE="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) RECORD=$(RECORD)" \
	  scripts/signoff_steps.sh $(SIGNOFF_LOG) $(SIGNOFF_WAVES)

# The project's own checks on the final databases of both levels
FINAL_CHECKS := check-scan-flush-slice check-scan-flush-top check-four-state check-four-state-netlist \
                check-mbist-netlist-slice check-mbist-netlist-top \
                check-scan-enable-spacing top-scan-order \
                check-flat-timing check-shift-offsets check-vt-mix-slice check-vt-mix-top \
                check-hold-buffers-slice check-hold-buffers-top

.PHONY: checks-final
checks-final:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for target in $(FINAL_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	       > $(CHECKS_DIR)/$$target.out 2>&1; then :; else failed=$$((failed + 1)); fi; \
	  grep -h -E "^(PASS|FAIL) [a-z_]+ " $(CHECKS_DIR)/$$target.out | tail -n 3 \
	    || echo "FAIL $$target gave no verdict ($(CHECKS_DIR)/$$target.out)"; \
	done; \
	echo "$$failed of $(words $(FINAL_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]
