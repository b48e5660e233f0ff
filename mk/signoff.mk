LAYOUT_CHECK_OUT := build/checks/layout
LAYOUT_SELFTEST_OUT := build/checks/selftest/layout
SIGNOFF_LOGS := $(LAYOUT_CHECK_OUT)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := 25
ECO_SIGNOFF_LINKS := build/checks/eco_signoff
ECO_KIT_HOME = $(abspath build/kit/flow)

.PHONY: layout-check layout-check-selftest signoff eco-flat-timing eco-clock-check eco-layout-check

# LAYOUT CHECK
# No level draws on TopMetal2, which belongs to the chip, and the levels' static
# drops per rail, as sign-off reports them, add up to the specification's 3%.
layout-check:
	@mkdir -p $(LAYOUT_CHECK_OUT)
	@$(PYTHON_EXE) scripts/layout_check > $(LAYOUT_CHECK_OUT)/layout_check.log 2>&1; status=$$?; \
		cat $(LAYOUT_CHECK_OUT)/layout_check.log; exit $$status

# SELF TEST
# A generated level with TopMetal2 lines too close, fabricated reports whose
# drops add to 3.1% on VDD, a level without a report and one whose VDD figures
# can't be read. Each must fail with every message given.
define expect_layout_failure
	@mkdir -p $(LAYOUT_SELFTEST_OUT)
	@if $(1) > $(LAYOUT_SELFTEST_OUT)_$(2).log 2>&1; then \
		echo "layout-check-selftest: FAIL $(2) passed its bad input"; exit 1; fi
	@for expected in $(3); do \
		grep -q -E "$$expected" $(LAYOUT_SELFTEST_OUT)_$(2).log || { tail -20 $(LAYOUT_SELFTEST_OUT)_$(2).log; \
			echo "layout-check-selftest: FAIL $(2) failed without '$$expected'"; exit 1; }; \
	done
	@echo "layout-check-selftest: $(2) failed as expected:"
	@for expected in $(3); do grep -m 2 -E "$$expected" $(LAYOUT_SELFTEST_OUT)_$(2).log; done
endef

layout-check-selftest:
	@mkdir -p $(LAYOUT_SELFTEST_OUT)
	$(PYTHON_EXE) tests/cases/topmetal2_bad.py $(LAYOUT_SELFTEST_OUT)/topmetal2_bad.gds
	$(call expect_layout_failure,$(PYTHON_EXE) scripts/layout_check --part topmetal2 \
		--gds $(LAYOUT_SELFTEST_OUT)/topmetal2_bad.gds,topmetal2, \
		'TOPMETAL2 FAIL topmetal2_bad draws 12 shapes' \
		'TM2.bR topmetal2_bad violation space 3.000 um run 80.000 um at .10.000. 0.000' \
		'TM2.bR topmetal2_bad violation space 3.000 um run 80.000 um at .110.000. 0.000' \
		'TM2.bR FAIL topmetal2_bad has 2 violations')
	$(call expect_layout_failure,$(PYTHON_EXE) scripts/layout_check --part ir \
		--signoff-root tests/cases/layout_check_ir,ir_split, \
		'IR_SPLIT FAIL VDD 1.4 \+ 1.7 = 3.1 % \(at most 3\)' \
		'IR_SPLIT PASS VSS 0.9 \+ 1.05 = 1.95 %')
	$(call expect_layout_failure,$(PYTHON_EXE) scripts/layout_check --part ir \
		--signoff-root tests/cases/layout_check_ir --level cse_slice --level absent,ir_missing, \
		'IR FAIL absent: no sign-off report' \
		'IR_SPLIT FAIL not every level has its figures')
	$(call expect_layout_failure,$(PYTHON_EXE) scripts/layout_check --part ir \
		--signoff-root tests/cases/layout_check_ir_unread --level cse_slice,ir_unread, \
		'IR FAIL cse_slice VDD: unread line' \
		'IR FAIL cse_slice VDD: unread figures nan V')

# OWN CHECKS OF THE ECO
# The ECO'd layouts on the updated kit: flat timing from the ECO sign-off's
# netlists and parasitics, the clock trees, and the layout check against the
# ECO sign-off's reports.
eco-flat-timing:
	@$(CHECK_ENV) FLOW_HOME=$(ECO_KIT_HOME) \
		FLAT_TOP_NETLIST=build/signoff/eco_uvira_cse/layout/final.v FLAT_BLOCK_NETLIST=build/signoff/eco_cse_slice/layout/final.v \
		FLAT_TOP_SPEF_DIR=build/signoff/eco_uvira_cse/parasitics FLAT_BLOCK_SPEF_DIR=build/signoff/eco_cse_slice/parasitics \
		scripts/flat_timing --out $(CHECK_OUT)/eco_flat

eco-clock-check:
	@$(CHECK_ENV) FLOW_HOME=$(ECO_KIT_HOME) CLOCK_CHECK_FLOW=build/eco CLOCK_CHECK_KEY=eco-clock-check \
		scripts/clock_check --out $(CHECK_OUT)/eco_clock $(CHECK_LEVELS) flat

eco-layout-check:
	@mkdir -p $(ECO_SIGNOFF_LINKS) $(LAYOUT_CHECK_OUT)
	@for level in $(CHECK_LEVELS); do ln -sfn ../../signoff/eco_$$level $(ECO_SIGNOFF_LINKS)/$$level; done
	@$(PYTHON_EXE) scripts/layout_check --flow-root build/eco --signoff-root $(ECO_SIGNOFF_LINKS) \
		> $(LAYOUT_CHECK_OUT)/eco_layout_check.log 2>&1; status=$$?; \
		cat $(LAYOUT_CHECK_OUT)/eco_layout_check.log; exit $$status

# SIGN-OFF
# Every level from its sources to GDS and the slice's views, a whole recorded
# sign-off run of each level in turn, then the project's own checks; then the
# kit-update ECO of both levels, its budget, the proof that its netlists equal
# the RTL, its recorded sign-off runs on the updated kit, and the own checks of
# the ECO'd layouts; then the same for the functional ECO on the kit-update
# ECO'd layouts, whose frozen lists must name the cells that it removed and
# moved. A step's failure does not stop the next, and the run ends
# with a line per step. A sign-off run passes only with SIGNOFF PASS.
define signoff_step
	@mkdir -p $(SIGNOFF_LOGS); echo "=== $(1): $(2)"; start=$$(date +%s); \
		if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1 $(3); then status=PASS; else status=FAIL; fi; \
		verdict=$$(grep -h '^SIGNOFF \|^LAYOUT_CHECK \|FAIL' $(SIGNOFF_LOGS)/$(1).log | tail -1); \
		echo "$(1) $$status $$(( $$(date +%s) - start )) s $$verdict" | tee $(4) $(SIGNOFF_LOGS)/steps.txt
endef

signoff_passed = && grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).log

signoff:
	$(call signoff_step,build,$(MAKE) gds views)
	$(call signoff_step,signoff-cse_slice,signoff run signoff/cse_slice.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-cse_slice),-a)
	$(call signoff_step,signoff-uvira_cse,signoff run signoff/uvira_cse.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-uvira_cse),-a)
	$(call signoff_step,reset-check,$(MAKE) reset-check,,-a)
	$(call signoff_step,scan-check,$(MAKE) scan-check,,-a)
	$(call signoff_step,flat-timing,$(MAKE) flat-timing,,-a)
	$(call signoff_step,check,$(MAKE) check,,-a)
	$(call signoff_step,layout-check,$(MAKE) layout-check,,-a)
	$(call signoff_step,clock-check,$(MAKE) clock-check,,-a)
	$(call signoff_step,eco,$(MAKE) eco,,-a)
	$(call signoff_step,eco-budget,$(MAKE) eco-budget,,-a)
	$(call signoff_step,eco-equivalence,$(MAKE) eco-equivalence,,-a)
	$(call signoff_step,signoff-eco_cse_slice,signoff run signoff/eco_cse_slice.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-eco_cse_slice),-a)
	$(call signoff_step,signoff-eco_uvira_cse,signoff run signoff/eco_uvira_cse.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-eco_uvira_cse),-a)
	$(call signoff_step,eco-flat-timing,$(MAKE) eco-flat-timing,,-a)
	$(call signoff_step,eco-clock-check,$(MAKE) eco-clock-check,,-a)
	$(call signoff_step,eco-layout-check,$(MAKE) eco-layout-check,,-a)
	$(call signoff_step,rate,$(MAKE) rate-frozen-check,,-a)
	$(call signoff_step,rate-budget,$(MAKE) rate-budget,,-a)
	$(call signoff_step,rate-equivalence,$(MAKE) rate-equivalence,,-a)
	$(call signoff_step,signoff-rate_cse_slice,signoff run signoff/rate_cse_slice.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-rate_cse_slice),-a)
	$(call signoff_step,signoff-rate_uvira_cse,signoff run signoff/rate_uvira_cse.toml --record $(SIGNOFF_FLAGS),$(call signoff_passed,signoff-rate_uvira_cse),-a)
	$(call signoff_step,rate-flat-timing,$(MAKE) rate-flat-timing,,-a)
	$(call signoff_step,rate-clock-check,$(MAKE) rate-clock-check,,-a)
	$(call signoff_step,rate-layout-check,$(MAKE) rate-layout-check,,-a)
	@echo "=== summary"; cat $(SIGNOFF_LOGS)/steps.txt; \
		awk '{ if ($$2 == "PASS") passed++; else failed++ } \
			END { printf "signoff: %d of $(SIGNOFF_STEPS) steps passed, %d failed\n", passed, failed; \
			exit !(passed == $(SIGNOFF_STEPS) && failed == 0) }' $(SIGNOFF_LOGS)/steps.txt
