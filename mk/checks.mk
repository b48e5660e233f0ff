include tools/checks.mk

CHECK_THREADS := 2
CHECK_LEVELS := cse_slice uvira_cse
CHECK_OUT := build/checks
CHECK_ENV = THREADS=$(CHECK_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	CHECK_SIM_RUN='$(CHECK_SIM_RUN)' CHECK_TIMER_RUN='$(CHECK_TIMER_RUN)'

.PHONY: reset-check scan-check flat-timing check-selftest

# RESET
reset-check:
	@$(CHECK_ENV) scripts/reset_check --out $(CHECK_OUT)/reset $(CHECK_LEVELS)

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
	$(call expect_failure,scripts/reset_check --patch tests/cases/reset_check_no_reset.patch \
		--out $(CHECK_OUT)/selftest/reset cse_slice,reset_check,RESET_CHECK UNKNOWN pk_valid)
