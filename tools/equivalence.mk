# SETTINGS
# The run folder must be a real path, since eqcheck refuses symbolic links, and
# the inputs lie one folder below it.
EQ_OUT := build/eq
EQ_FLOW := build/flow
EQ_THREADS := 4
EQ_WALL_S := 1200
EQ_SCAN_OUTPUTS := scan_out
EQ_CONSTANTS := scan_en=0 test_mode=0
EQ_CLOCKS_cse_slice := clk
EQ_CLOCKS_uvira_cse := clk hclk
EQ_BOXES_cse_slice :=
EQ_BOXES_uvira_cse := cse_slice

# The include leaves the Makefile's default goal as it was.
EQ_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: equivalence equivalence-cse_slice equivalence-uvira_cse equivalence-selftest equivalence-selftest-top

equivalence: equivalence-cse_slice equivalence-uvira_cse

# INPUTS OF ONE LEVEL
# The netlist is the flow's last, written with the final layout after routing and
# fill, so scan flops are swapped and chains stitched. The scan outputs leave both
# sides, and the scan controls are held at 0 in the job.
define eq_inputs
	$(if $(strip $(RTL_$(1))),,$(error no RTL sources for $(1)))
	$(if $(strip $(SLOW_LIBS)),,$(error no libraries for $(1)))
	rm -rf $(EQ_OUT)/$(1) && mkdir -p $(EQ_OUT)/$(1)/in
	python3 tools/eq_drop_ports.py $(EQ_FLOW)/$(1)/final.v $(EQ_OUT)/$(1)/in/net.v $(EQ_SCAN_OUTPUTS)
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(EQ_BOXES_$(1))) \
		$(addprefix --remove-port ,$(EQ_SCAN_OUTPUTS)) --threads $(EQ_THREADS) \
		--findings $(EQ_OUT)/$(1)/in/ref.findings -o $(EQ_OUT)/$(1)/in/ref.v $(RTL_$(1)) \
		> $(EQ_OUT)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_OUT)/$(1)/ref.log; exit 1; }
	python3 tools/eq_job.py --top $(1) $(addprefix --clock ,$(EQ_CLOCKS_$(1))) $(addprefix --lib ,$(abspath $(SLOW_LIBS))) \
		$(addprefix --constant ,$(EQ_CONSTANTS)) --threads $(EQ_THREADS) --wall $(EQ_WALL_S) \
		--output $(EQ_OUT)/$(1)/job.yaml
endef

# RUN
# Only exit 0 passes. The outer time limit turns a run that overstays its own
# budget into a failure.
define eq_run
	cd "$$(realpath $(EQ_OUT)/$(1))" && /usr/bin/time -f "eqcheck $(1) %e s %M KB" -a -o times.txt \
		timeout $$(( $(EQ_WALL_S) + 300 )) eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; echo "eqcheck $(1) exit $$status" >> times.txt; \
		grep "Verdict" run.log | tail -1 | cut -c1-400; \
		exit $$status
endef

equivalence-cse_slice: $(EQ_FLOW)/cse_slice/final.odb
	$(call eq_inputs,cse_slice)
	$(call eq_run,cse_slice)

equivalence-uvira_cse: $(EQ_FLOW)/uvira_cse/final.odb
	$(call eq_inputs,uvira_cse)
	$(call eq_run,uvira_cse)

# SELF TESTS
# Each copies a level's inputs, breaks the netlist in one place and passes only
# when the run ends in exit 1, a difference found, or in exit 2, no answer, with
# the broken cell named as the suspect: a fault whose effect lies deeper than
# eqcheck's search ends so. Any other end fails it, a pass included. In the
# slice one NAND2 becomes a NOR2; at the top one slice's pk_ready pin is tied
# high, which only a comparison at the slice's pins sees.
EQ_BREAK_cse_slice := '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /'
EQ_BREAK_uvira_cse := '/^ *cse_slice u_slice1 /,/);/s/\.pk_ready([^)]*)/.pk_ready(1'"'"'b1)/'

define eq_selftest
	rm -rf $(EQ_OUT)/selftest_$(1) && mkdir -p $(EQ_OUT)/selftest_$(1)/in
	cp $(EQ_OUT)/$(1)/in/ref.v $(EQ_OUT)/$(1)/in/ref.v.boxes $(EQ_OUT)/selftest_$(1)/in/
	cp $(EQ_OUT)/$(1)/job.yaml $(EQ_OUT)/selftest_$(1)/
	sed $(EQ_BREAK_$(1)) $(EQ_OUT)/$(1)/in/net.v > $(EQ_OUT)/selftest_$(1)/in/net.v
	diff $(EQ_OUT)/$(1)/in/net.v $(EQ_OUT)/selftest_$(1)/in/net.v > $(EQ_OUT)/selftest_$(1)/edit.diff; \
		test $$? -eq 1 || { echo "the edit changed nothing"; exit 1; }
	cat $(EQ_OUT)/selftest_$(1)/edit.diff
	cd "$$(realpath $(EQ_OUT)/selftest_$(1))" && /usr/bin/time -f "eqcheck selftest $(1) %e s %M KB" -a -o times.txt \
		timeout $$(( $(EQ_WALL_S) + 300 )) eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; echo "eqcheck selftest $(1) exit $$status" >> times.txt; \
		grep "Verdict\|suspect" run.log | cut -c1-400; \
		cell=$$(sed -n 's/^> *[a-z0-9_]* \([^ ]*\) .*/\1/p' edit.diff | head -1); \
		if [ $$status -eq 2 ] && [ -n "$$cell" ] && grep -q "suspect: $$cell " run.log; then \
			echo "no answer, with the broken cell $$cell named as the suspect"; exit 0; fi; \
		test $$status -eq 1 || { echo "the broken netlist gave exit $$status, not 1"; exit 1; }
endef

equivalence-selftest: equivalence-cse_slice
	$(call eq_selftest,cse_slice)

equivalence-selftest-top: equivalence-uvira_cse
	$(call eq_selftest,uvira_cse)

.DEFAULT_GOAL := $(EQ_DEFAULT_GOAL)
