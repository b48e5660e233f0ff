# SETTINGS
# Unit benches for the survivors of sign-off's mutant check. Each mutant in
# tests/cases/mutants is a patch against rtl/. Its bench must pass on rtl/
# and fail in a copy of the sources with the patch applied.
MUTANT_OUT := build/mutant_benches
MUTANT_PATCHES := tests/cases/mutants

# The include leaves the Makefile's default goal as it was.
MUTANT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: mutant-benches mutant-benches-selftest

# BENCHES
# Run by poppy through the rules of benches.mk, each judged by BENCH PASS.
BENCH_FILES_acc_arbiter_tb := rtl/slice/acc_bank_arbiter.sv tests/unit/acc_arbiter_tb.sv
BENCH_FILES_capture_slot_tb := tests/unit/lane_gate_cell.sv rtl/common/clock_gate.sv rtl/slice/capture_slot.sv \
	tests/unit/capture_slot_tb.sv
BENCH_FILES_table_arbiter_tb := $(BENCH_KIT_MODELS) rtl/common/sram_256x32.sv rtl/top/table_arbiter.sv \
	tests/unit/table_arbiter_tb.sv
BENCH_FILES_frame_memory_tb := $(BENCH_KIT_MODELS) rtl/common/sram_256x64.sv tests/unit/frame_memory_tb.sv

BENCH_PLUSARGS_acc_arbiter_tb.seed2 := +seed=2
BENCH_PLUSARGS_capture_slot_tb.seed2 := +seed=2
BENCH_PLUSARGS_table_arbiter_tb.seed2 := +seed=2
BENCH_PLUSARGS_frame_memory_tb.seed2 := +seed=2

MUTANT_BENCHES := acc_arbiter_tb capture_slot_tb table_arbiter_tb frame_memory_tb
MUTANT_BENCH_RUNS := $(foreach bench,$(MUTANT_BENCHES),$(bench) $(bench).seed2)

# MUTANTS
# Each names its bench and a piece of the line that the bench fails with.
MUTANTS := silence_release_drop peak_write_read forecast_turn frame_macro_clock turn_without_conflict
MUTANT_BENCH_silence_release_drop := capture_slot_tb
MUTANT_EXPECT_silence_release_drop := silence_release 1, expected 0
MUTANT_BENCH_peak_write_read := table_arbiter_tb
MUTANT_EXPECT_peak_write_read := rvalid 1, expected 0 (granted 3 cycles before: write of word
MUTANT_BENCH_forecast_turn := acc_arbiter_tb
MUTANT_EXPECT_forecast_turn := next_grant of the cycle before 00, grant 01
MUTANT_BENCH_frame_macro_clock := frame_memory_tb
MUTANT_EXPECT_frame_macro_clock := low phase: rdata
MUTANT_BENCH_turn_without_conflict := acc_arbiter_tb
MUTANT_EXPECT_turn_without_conflict := lane_grant 10, expected 01 (requests 11

# RUNS ON THE RTL
MUTANT_RTL_RESULTS := $(foreach run,$(MUTANT_BENCH_RUNS),$(MUTANT_OUT)/rtl/$(run).result)
.PHONY: $(MUTANT_RTL_RESULTS)

$(MUTANT_RTL_RESULTS): $(MUTANT_OUT)/rtl/%.result:
	$(call bench_run,$(BENCH_ROOT),$(MUTANT_OUT)/rtl)

mutant-benches: $(MUTANT_RTL_RESULTS)
	$(call bench_summary,$(MUTANT_BENCH_RUNS),$(MUTANT_OUT)/rtl)

# MUTATED COPIES
# The copy holds rtl/ and the unit benches and is made again on every run.
# It fails when the patch does not apply, touches a file outside rtl/ or
# leaves rtl/ as it was.
MUTANT_COPIES := $(foreach mutant,$(MUTANTS),$(MUTANT_OUT)/$(mutant)/src/done)
.PHONY: $(MUTANT_COPIES)

$(MUTANT_COPIES): $(MUTANT_OUT)/%/src/done: $(MUTANT_PATCHES)/%.patch
	rm -rf $(dir $@) && mkdir -p $(dir $@)tests
	cp -r rtl $(dir $@)rtl && cp -r tests/unit $(dir $@)tests/unit
	@if sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $< | grep -v -q '^rtl/'; then \
		echo "mutant $*: FAIL the patch touches a file outside rtl/"; exit 1; \
	fi
	patch -d $(dir $@) -p1 --forward --no-backup-if-mismatch < $< || { echo "mutant $*: FAIL the patch does not apply"; exit 1; }
	@if diff -r -q rtl $(dir $@)rtl > /dev/null; then echo "mutant $*: FAIL the patch changed nothing"; exit 1; fi
	touch $@

define mutant_rules
$(MUTANT_OUT)/$(1)/$(MUTANT_BENCH_$(1)).result: $(MUTANT_OUT)/$(1)/%.result: $(MUTANT_OUT)/$(1)/src/done
	$$(call bench_run,$(BENCH_ROOT)/$(MUTANT_OUT)/$(1)/src,$(BENCH_ROOT)/$(MUTANT_OUT)/$(1))
endef

MUTANT_RESULTS := $(foreach mutant,$(MUTANTS),$(MUTANT_OUT)/$(mutant)/$(MUTANT_BENCH_$(mutant)).result)
.PHONY: $(MUTANT_RESULTS)
$(foreach mutant,$(MUTANTS),$(eval $(call mutant_rules,$(mutant))))

# SELF TEST
# A mutant counts as caught when its bench passed on rtl/ and failed on the
# copy with the expected line. Any other outcome fails the target.
mutant-benches-selftest: $(MUTANT_RESULTS) $(foreach mutant,$(MUTANTS),$(MUTANT_OUT)/rtl/$(MUTANT_BENCH_$(mutant)).result)
	@cd $(BENCH_ROOT) && failed=0; $(foreach mutant,$(MUTANTS),\
		bench=$(MUTANT_BENCH_$(mutant)); folder=$(MUTANT_OUT)/$(mutant); \
		if ! grep -q "^BENCH $$bench PASS " $(MUTANT_OUT)/rtl/$$bench.result 2> /dev/null; then \
			echo "$@: FAIL $$bench did not pass on rtl/"; failed=1; \
		elif ! grep -q "^BENCH $$bench FAIL " $$folder/$$bench.result 2> /dev/null; then \
			echo "$@: FAIL $$bench passed with mutant $(mutant)"; failed=1; \
		elif ! grep -q -F '$(MUTANT_EXPECT_$(mutant))' $$folder/$$bench.log; then \
			tail -20 $$folder/$$bench.log; \
			echo "$@: FAIL $$bench failed with mutant $(mutant) without '$(MUTANT_EXPECT_$(mutant))'"; failed=1; \
		else \
			echo "$@: $(mutant) caught by $$bench: $$(grep -m 1 -F '$(MUTANT_EXPECT_$(mutant))' $$folder/$$bench.log)"; \
		fi;) \
	[ $$failed -eq 0 ] && echo "$@: $(words $(MUTANTS)) mutants, each caught by its bench"

.DEFAULT_GOAL := $(MUTANT_DEFAULT_GOAL)
