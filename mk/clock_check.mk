.PHONY: clock-check clock-check-selftest

# CLOCK TREES
# Both levels' final layouts, then the top and the four slices flat.
clock-check:
	@$(CHECK_ENV) scripts/clock_check --out $(CHECK_OUT)/clock $(CHECK_LEVELS) flat

# SELF TEST
# A delay cell ahead of one register's clock pin must break the skew, a
# memory clocked from a register's leaf must break its early clock, and the
# nominal extraction given as the slow copy must be refused.
CLOCK_NOMINAL := $(CHECK_OUT)/selftest/clock_nominal/cse_slice

clock-check-selftest:
	@mkdir -p $(CLOCK_NOMINAL)
	@ln -sfn $(abspath build/flow/cse_slice/final.odb) $(CLOCK_NOMINAL)/final.odb
	@ln -sfn $(abspath build/flow/cse_slice/extracted.spef) $(CLOCK_NOMINAL)/extracted.slow.spef
	@ln -sfn $(abspath build/flow/cse_slice/extracted.fast.spef) $(CLOCK_NOMINAL)/extracted.fast.spef
	$(call expect_failure,CLOCK_CHECK_FLOW=$(CHECK_OUT)/selftest/clock_nominal scripts/clock_check cse_slice \
		--out $(CHECK_OUT)/selftest/clock_nominal_run,clock_nominal,cse_slice.slow.spef is not the slow copy of the extraction)
	$(call expect_failure,CLOCK_CHECK_FAULT=register scripts/clock_check cse_slice \
		--out $(CHECK_OUT)/selftest/clock_register,clock_register,cse_slice func slow clk registers [0-9]+: .* skew [0-9.]+ ns <= 0.150 FAIL)
	$(call expect_failure,CLOCK_CHECK_FAULT=memory scripts/clock_check cse_slice \
		--out $(CHECK_OUT)/selftest/clock_memory,clock_memory,cse_slice func slow clk memory g_lane\[0\]\.u_lane\.u_mem_a\.u_macro/A_CLK .* 0.7 to 0.9 FAIL)
	$(call expect_failure,CLOCK_CHECK_FLOW=$(CHECK_OUT)/selftest/clock_absent scripts/clock_check cse_slice \
		--out $(CHECK_OUT)/selftest/clock_missing,clock_missing,FAIL missing input .*clock_absent)
