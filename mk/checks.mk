include tools/checks.mk

CHECK_THREADS := 2
CHECK_LEVELS := cse_slice uvira_cse
CHECK_OUT := build/checks
CHECK_ENV = THREADS=$(CHECK_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	CHECK_SIM_RUN='$(CHECK_SIM_RUN)' CHECK_TIMER_RUN='$(CHECK_TIMER_RUN)'

.PHONY: banned-check reset-check scan-check flat-timing flat-timing-dry flat-timing-wrapper area-breakdown check-selftest

# RESET
reset-check:
	@$(CHECK_ENV) scripts/reset_check --out $(CHECK_OUT)/reset $(CHECK_LEVELS)

# SCAN SHIFT
# The top's chains cross the slices, so the slice runs first.
scan-check:
	@for level in $(CHECK_LEVELS); do \
		$(CHECK_ENV) scripts/scan_shift $$level --out $(CHECK_OUT)/scan || exit 1; \
	done

# FLAT TIMING
# The dry runs take placed databases with estimated parasitics; the wrapper
# stands four slices in for a top that is not placed yet.
flat-timing:
	@$(CHECK_ENV) scripts/flat_timing --out $(CHECK_OUT)/flat

flat-timing-dry:
	@$(CHECK_ENV) scripts/flat_timing --dry-run --out $(CHECK_OUT)/flat_dry

flat-timing-wrapper:
	@$(CHECK_ENV) scripts/flat_timing --wrapper --out $(CHECK_OUT)/flat_wrapper

# BANNED CELLS
# No final layout may hold a cell that the kit update bans.
banned-check:
	@$(PYTHON_EXE) scripts/banned_check $(addprefix --banned ,$(KIT_BANNED)) \
		$(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)

# AREA BY CLASS
# The layout is read as it stands and is not rebuilt, so that any stage's database
# can be given.
LEVEL ?= $(PARTITION)
DB ?= $(BUILD)/$(LEVEL)/final.odb
NETLIST ?= $(BUILD)/$(LEVEL)/$(LEVEL).v

area-breakdown:
	@mkdir -p $(CHECK_OUT)
	@DB=$(DB) NETLIST=$(NETLIST) $(PNR_RUN) scripts/area_breakdown.tcl > $(CHECK_OUT)/area_breakdown.log 2>&1 \
		|| { tail -5 $(CHECK_OUT)/area_breakdown.log; exit 1; }
	@grep '^AREA' $(CHECK_OUT)/area_breakdown.log

# SELF TEST
# Each check runs on its bad input and must fail with the fault it was given,
# not with some other error.
define expect_failure
	@mkdir -p $(CHECK_OUT)/selftest
	@if $(CHECK_ENV) $(1) > $(CHECK_OUT)/selftest/$(2).log 2>&1; then \
		echo "check-selftest: FAIL $(2) passed its bad input"; exit 1; fi
	@if ! grep -q -E '$(3)' $(CHECK_OUT)/selftest/$(2).log; then \
		tail -20 $(CHECK_OUT)/selftest/$(2).log; \
		echo "check-selftest: FAIL $(2) failed without '$(3)'"; exit 1; fi
	@echo "check-selftest: $(2) failed as expected:"
	@grep -m 3 -E '$(3)' $(CHECK_OUT)/selftest/$(2).log
endef

check-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	awk '/^ROW / && ++rows % 30 == 0 { next } { print }' $(BUILD)/$(PARTITION)/final.def \
		> $(CHECK_OUT)/selftest/rows_cut.def
	$(call expect_failure,LEVEL=$(PARTITION) DEF=$(CHECK_OUT)/selftest/rows_cut.def STAGE=final \
		PARTITION_OUT=$(BUILD)/$(PARTITION) SLICE_DEF=$(CHECK_OUT)/selftest/rows_cut.def \
		$(CHECK_RUN) scripts/check_floorplan.tcl,floorplan_rows_cut,CHECK utilization +FAIL .*allowed 64.0% to 66.5%)
	$(call expect_failure,$(PYTHON_EXE) scripts/banned_check $(addprefix --banned ,$(KIT_BANNED)) \
		tests/cases/eco_budget/eco_over.def,banned_left,BANNED FAIL .*eco_over.def: 1 banned of 124)
	$(call expect_failure,$(PYTHON_EXE) scripts/banned_check $(addprefix --banned ,$(KIT_BANNED)) \
		tests/cases/eco_budget/eco_truncated.def,banned_unread,BANNED FAIL .*eco_truncated.def: unreadable input)
	$(call expect_failure,scripts/reset_check --patch tests/cases/reset_check_no_reset.patch \
		--out $(CHECK_OUT)/selftest/reset cse_slice,reset_check,RESET_CHECK UNKNOWN pk_valid)
	$(call expect_failure,scripts/scan_shift cse_slice --fault cut --chain 1 \
		--out $(CHECK_OUT)/selftest/scan,scan_cut,SCAN_SHIFT chain 1 length [0-9]+ FAIL)
	$(call expect_failure,scripts/scan_shift cse_slice --fault skip --chain 2 \
		--out $(CHECK_OUT)/selftest/scan,scan_skip,SCAN_SHIFT chain 2 length [0-9]+ FAIL)
	$(call expect_failure,FLAT_TOP_NETLIST=$(CHECK_OUT)/selftest/absent.v scripts/flat_timing \
		--out $(CHECK_OUT)/selftest/flat_missing,flat_missing,FAIL missing input .*absent.v)
	$(call expect_failure,DB=$(CHECK_OUT)/selftest/absent.odb NETLIST=$(BUILD)/$(PARTITION)/$(PARTITION).v \
		$(PNR_RUN) scripts/area_breakdown.tcl,area_missing,AREA FAIL missing input .*absent.odb)
	$(call expect_failure,scripts/flat_timing --logs tests/cases/flat_timing_record_hold \
		--out $(CHECK_OUT)/selftest/flat_record,flat_record,func fast record outputs hold WNS 0.015 at rec_data.5. FAIL)
	$(call expect_failure,FLAT_SDC_func=tests/cases/flat_timing_short_clock.sdc scripts/flat_timing --wrapper \
		--out $(CHECK_OUT)/selftest/flat_short,flat_short,func slow setup WNS -[0-9.]+ .*FAIL)
	$(call expect_failure,scripts/reset_check --patch tests/cases/reset_check_no_reset.patch \
		--out $(CHECK_OUT)/selftest/reset uvira_cse,reset_check_top,RESET_CHECK (UNKNOWN|RECORDS))
