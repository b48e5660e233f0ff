LAYOUT_CHECK_OUT := build/checks/layout
LAYOUT_SELFTEST_OUT := build/checks/selftest/layout
SIGNOFF_LOGS := $(LAYOUT_CHECK_OUT)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := 14

.PHONY: layout-check layout-check-selftest antenna-check antenna-check-selftest signoff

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

# ANTENNAS
# Each level's GDS, with the wires and gates inside its slices and memories,
# against the antenna rules, a diode counted only from the metal that joins it
# (scripts/antenna_check). The two levels run side by side.
ANTENNA_OUT := build/checks/antenna
ANTENNA_THREADS_$(PARTITION) := 4
ANTENNA_THREADS_$(TOP) := 8
ANTENNA_LEFS := $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell) \
	$(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef) $(PARTITION_LEF)
antenna_run = $(PYTHON_EXE) scripts/antenna_check --gds $(BUILD)/$(1)/final.gds --top $(1) \
	--def $(BUILD)/$(1)/final.def --slice-def $(BUILD)/$(PARTITION)/final.def $(addprefix --lef ,$(ANTENNA_LEFS)) \
	--threads $(ANTENNA_THREADS_$(1)) --out $(ANTENNA_OUT)/$(1) > $(ANTENNA_OUT)/$(1).txt 2>&1

antenna-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(PARTITION_LEF)
	@mkdir -p $(ANTENNA_OUT)
	@$(call antenna_run,$(PARTITION)) & slice=$$!; $(call antenna_run,$(TOP)) & top=$$!; \
		status=0; wait $$slice || status=1; wait $$top || status=1; \
		cat $(foreach level,$(LEVELS),$(ANTENNA_OUT)/$(level).txt); exit $$status

# A gate under a Metal4 plate of 265 times its area: bare, with a diode that
# only Metal5 joins, and with one that Metal1 joins. The first two must fail
# and the third pass; a missing GDS must fail.
antenna-check-selftest:
	@mkdir -p $(ANTENNA_OUT)/selftest
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(ANTENNA_OUT)/selftest
	@for case in bare high; do \
		if $(PYTHON_EXE) scripts/antenna_check --gds $(ANTENNA_OUT)/selftest/antenna_$$case.gds --top antenna_$$case \
				--threads 2 --out $(ANTENNA_OUT)/selftest/$$case > $(ANTENNA_OUT)/selftest/$$case.txt 2>&1; then \
			cat $(ANTENNA_OUT)/selftest/$$case.txt; echo "antenna-check-selftest: FAIL $$case passed its bad input"; exit 1; fi; \
		grep -q "ANTENNA antenna_$$case Ant.b_Metal4 ratio 268 " $(ANTENNA_OUT)/selftest/$$case.txt || { \
			cat $(ANTENNA_OUT)/selftest/$$case.txt; echo "antenna-check-selftest: FAIL $$case failed without its Metal4 ratio"; exit 1; }; \
		grep -h 'ANTENNA' $(ANTENNA_OUT)/selftest/$$case.txt; \
	done
	@$(PYTHON_EXE) scripts/antenna_check --gds $(ANTENNA_OUT)/selftest/antenna_low.gds --top antenna_low \
		--threads 2 --out $(ANTENNA_OUT)/selftest/low > $(ANTENNA_OUT)/selftest/low.txt 2>&1 || { \
		cat $(ANTENNA_OUT)/selftest/low.txt; echo "antenna-check-selftest: FAIL the diode joined by Metal1 failed"; exit 1; }
	@cat $(ANTENNA_OUT)/selftest/low.txt
	@if $(PYTHON_EXE) scripts/antenna_check --gds $(ANTENNA_OUT)/selftest/absent.gds --top absent \
			--out $(ANTENNA_OUT)/selftest/absent > $(ANTENNA_OUT)/selftest/absent.txt 2>&1 \
			|| ! grep -q 'ANTENNA FAIL absent: no GDS' $(ANTENNA_OUT)/selftest/absent.txt; then \
		cat $(ANTENNA_OUT)/selftest/absent.txt; echo "antenna-check-selftest: FAIL a missing GDS did not fail as such"; exit 1; fi
	@echo "antenna-check-selftest: the bare gate and the one whose diode only Metal5 joins failed, the one whose diode Metal1 joins passed, and the missing GDS failed"

# SIGN-OFF
# Every level from its sources to GDS on the updated kit and the slice's views,
# a whole recorded sign-off run of each level in turn, the proof of both
# netlists against the RTL, the project's own checks of both layouts, and the
# hand-off views with their read-back against sign-off. A step's failure does
# not stop the next, and the run ends with a line per step. A sign-off run
# passes only with SIGNOFF PASS.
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
	$(call signoff_step,antenna-check,$(MAKE) antenna-check,,-a)
	$(call signoff_step,clock-check,$(MAKE) clock-check,,-a)
	$(call signoff_step,banned-check,$(MAKE) banned-check,,-a)
	$(call signoff_step,equivalence,$(MAKE) equivalence,,-a)
	$(call signoff_step,handoff,$(MAKE) handoff,,-a)
	$(call signoff_step,handoff-readback,$(MAKE) handoff-readback,,-a)
	@echo "=== summary"; cat $(SIGNOFF_LOGS)/steps.txt; \
		awk '{ if ($$2 == "PASS") passed++; else failed++ } \
			END { printf "signoff: %d of $(SIGNOFF_STEPS) steps passed, %d failed\n", passed, failed; \
			exit !(passed == $(SIGNOFF_STEPS) && failed == 0) }' $(SIGNOFF_LOGS)/steps.txt
