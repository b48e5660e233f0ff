KIT_OUT := build/kit
ECO_TRIAL_OUT := build/eco_trial
ECO_LEVELS := cse_slice uvira_cse

.PHONY: eco-trial eco-budget eco-budget-selftest

# TRIAL ON THE START DATABASE
# Both levels and the flat design on the old and the updated kit, each corner
# and mode, before and after the banned cells are swapped. It reads the flow's
# final layouts and never rebuilds them.
eco-trial: kit-update
	@mkdir -p $(ECO_TRIAL_OUT)
	@PNR_RUN='$(PNR_RUN)' CHECK_RUN='$(CHECK_RUN)' PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
		scripts/eco_trial --out $(ECO_TRIAL_OUT) --kit $(KIT_OUT) > $(ECO_TRIAL_OUT)/eco_trial.log 2>&1; status=$$?; \
		grep ' estimate \|^eco_trial: ' $(ECO_TRIAL_OUT)/eco_trial.log; exit $$status

# ECO BUDGET
# Each level's ECO'd DEF against its start: no banned instance left, and at most
# 3% of the start's instances added or resized beyond the swaps.
ECO_START_DEF_cse_slice ?= build/flow/cse_slice/final.def
ECO_START_DEF_uvira_cse ?= build/flow/uvira_cse/final.def
ECO_DEF_cse_slice ?= build/eco/cse_slice/final.def
ECO_DEF_uvira_cse ?= build/eco/uvira_cse/final.def

eco-budget:
	@$(PYTHON_EXE) scripts/eco_budget $(foreach level,$(ECO_LEVELS),--level $(level) $(ECO_START_DEF_$(level)) $(ECO_DEF_$(level)))

# SELF TEST
# One banned cell left with 4% added, and a DEF cut off in its components, must
# fail; both banned cells swapped with 3% added must pass.
ECO_CASES := tests/cases/eco_budget
ECO_BUDGET_EXPECT := 'level=eco_over verdict=FAIL banned_left=1 ' 'over the budget of 3 (3% of 100)' \
	'level=eco_truncated verdict=FAIL unreadable input'

eco-budget-selftest:
	@mkdir -p $(ECO_TRIAL_OUT)
	@if $(PYTHON_EXE) scripts/eco_budget --level eco_over $(ECO_CASES)/start.def $(ECO_CASES)/eco_over.def \
			--level eco_truncated $(ECO_CASES)/start.def $(ECO_CASES)/eco_truncated.def \
			> $(ECO_TRIAL_OUT)/eco_budget_selftest.log 2>&1; then \
		echo "eco-budget-selftest: FAIL the bad cases passed"; exit 1; fi
	@for expected in $(ECO_BUDGET_EXPECT); do \
		grep -q -F "$$expected" $(ECO_TRIAL_OUT)/eco_budget_selftest.log || { \
			cat $(ECO_TRIAL_OUT)/eco_budget_selftest.log; echo "eco-budget-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/eco_budget --level eco_within $(ECO_CASES)/start.def $(ECO_CASES)/eco_within.def \
		|| { echo "eco-budget-selftest: FAIL the case within the budget failed"; exit 1; }
	@grep 'FAIL' $(ECO_TRIAL_OUT)/eco_budget_selftest.log
	@echo "eco-budget-selftest: the bad cases failed as expected"

# ECO ON THE SIGNED-OFF LAYOUTS
# Each level's signed-off database on the updated kit: banned cells swapped in
# place, hold, setup, slew and capacitance repaired, the changed nets routed,
# fill, and the same views as the flow writes. The slice goes first, and the top
# is timed on the slice's views written again from its ECO'd layout. The start
# databases are read by content and never rebuilt here.
ECO_OUT := build/eco
ECO_THREADS := 6
ECO_HOME := $(abspath $(KIT_OUT)/flow)
ECO_KIT_VIEWS := $(addprefix $(KIT_OUT)/,sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib \
	sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_stdcell.lef sg13g2_tech.lef setRC.tcl rcx_patterns.rules IHP_rcx_patterns.rules)
ECO_SCRIPTS := eco/eco.tcl eco/config.tcl flow/load.tcl flow/config/common.tcl flow/config/floorplan.tcl \
	flow/config/route.tcl flow/config/clock.tcl flow/memory_clock.tcl flow/clock_balance.tcl
ECO_SLICE_VIEWS := $(ECO_OUT)/$(PARTITION)/$(PARTITION).lef $(foreach corner,slow fast typ,$(ECO_OUT)/$(PARTITION)/$(PARTITION).$(corner).lib)
ECO_VIEWS_$(PARTITION) :=
ECO_VIEWS_$(TOP) := $(ECO_SLICE_VIEWS)

.PHONY: eco eco-views
eco: $(foreach level,$(ECO_LEVELS),$(ECO_OUT)/$(level)/final.gds) eco-views
eco-views: $(ECO_SLICE_VIEWS)

# The updated kit is written again only when its script or settings change.
$(ECO_OUT)/kit.stamp: scripts/kit_update eco/kit_update.json FORCE
	$(stamp)

$(ECO_OUT)/kit.done: $(ECO_OUT)/kit.stamp
	@mkdir -p $(KIT_OUT)
	@$(PYTHON_EXE) scripts/kit_update --out $(KIT_OUT) > $(KIT_OUT)/kit_update.log 2>&1 \
		|| { grep FAIL $(KIT_OUT)/kit_update.log; exit 1; }
	@touch $@

$(ECO_KIT_VIEWS): $(ECO_OUT)/kit.done ;

# The start database is hashed with the inputs, not made a prerequisite, so
# that no rule of the flow runs from here.
$(ECO_OUT)/%/eco.stamp: $(ECO_SCRIPTS) flow/sdc/$$*_func.sdc $(ECO_KIT_VIEWS) $$(ECO_VIEWS_$$*) FORCE
	@test -f $(BUILD)/$*/final.odb || { echo "eco: no signed-off database $(BUILD)/$*/final.odb (make gds builds it)"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(BUILD)/$*/final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/%/final.odb: $(ECO_OUT)/%/eco.stamp
	@mkdir -p $(ECO_OUT)/$*/logs
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$* FLOW_OUT=$(ECO_OUT)/$* PARTITION_OUT=$(ECO_OUT)/$(PARTITION) \
		THREADS=$(ECO_THREADS) INPUT=$(BUILD)/$*/final.odb /usr/bin/time -f "eco %e s %M KB" -a -o $(ECO_OUT)/$*/logs/times.txt \
		$(PNR_RUN) eco/eco.tcl > $(ECO_OUT)/$*/logs/eco.log 2>&1 || { tail -20 $(ECO_OUT)/$*/logs/eco.log; exit 1; }

# GDS
# As the flow streams it; the update leaves the cells' drawings unchanged.
ECO_CELL_LEFS := $(KIT_OUT)/sg13g2_tech.lef $(KIT_OUT)/sg13g2_stdcell.lef \
	$(foreach memory,$(MEMORIES),$(call kit_view,lef,$(memory).lef,sg13g2_sram))
ECO_LEVEL_GDS_$(PARTITION) :=
ECO_LEVEL_GDS_$(TOP) := $(ECO_OUT)/$(PARTITION)/final.gds
ECO_LEVEL_LEFS_$(PARTITION) :=
ECO_LEVEL_LEFS_$(TOP) := $(ECO_OUT)/$(PARTITION)/$(PARTITION).lef

$(ECO_OUT)/%/final.gds: $(ECO_OUT)/%/final.odb flow/stream.py $$(ECO_LEVEL_GDS_$$*) $$(ECO_LEVEL_LEFS_$$*)
	LEVEL=$* DEF=$(ECO_OUT)/$*/final.def GDS=$@ LAYER_MAP=$(ECO_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		LEF_FILES="$(abspath $(ECO_CELL_LEFS) $(ECO_LEVEL_LEFS_$*))" GDS_FILES="$(CELL_GDS) $(ECO_LEVEL_GDS_$*)" \
		$(PYTHON_EXE) flow/stream.py > $(ECO_OUT)/$*/logs/stream.log 2>&1 || { tail -20 $(ECO_OUT)/$*/logs/stream.log; exit 1; }

# SLICE VIEWS FOR THE TOP
# The flow's view script on the updated kit, each in a folder of its own since
# each session extracts; timing from the ECO'd layout, one corner a session.
# The abstract comes from the grid as in the flow, which the ECO leaves as it
# is, and must equal the signed-off one, since outline and pins are frozen.
$(ECO_OUT)/$(PARTITION)/$(PARTITION).%.lib: $(ECO_OUT)/$(PARTITION)/final.odb flow/abstract.tcl
	@mkdir -p $(ECO_OUT)/$(PARTITION)/views/$*
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$(PARTITION) FLOW_OUT=$(ECO_OUT)/$(PARTITION)/views/$* \
		PARTITION_OUT=$(ECO_OUT)/$(PARTITION) THREADS=2 INPUT=$< VIEW=$* CORNERS=$* \
		$(PNR_RUN) flow/abstract.tcl > $(ECO_OUT)/$(PARTITION)/logs/abstract_$*.log 2>&1 \
		|| { tail -20 $(ECO_OUT)/$(PARTITION)/logs/abstract_$*.log; exit 1; }
	cp $(ECO_OUT)/$(PARTITION)/views/$*/$(PARTITION).$*.lib $@

$(ECO_OUT)/$(PARTITION)/grid.stamp: flow/abstract.tcl $(ECO_KIT_VIEWS) FORCE
	@test -f $(BUILD)/$(PARTITION)/2_power_grid.odb || { echo "eco: no grid database $(BUILD)/$(PARTITION)/2_power_grid.odb"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(BUILD)/$(PARTITION)/2_power_grid.odb $(PARTITION_LEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/$(PARTITION)/$(PARTITION).lef: $(ECO_OUT)/$(PARTITION)/grid.stamp
	@mkdir -p $(ECO_OUT)/$(PARTITION)/views/lef $(ECO_OUT)/$(PARTITION)/logs
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$(PARTITION) FLOW_OUT=$(ECO_OUT)/$(PARTITION)/views/lef \
		PARTITION_OUT=$(ECO_OUT)/$(PARTITION) THREADS=2 INPUT=$(BUILD)/$(PARTITION)/2_power_grid.odb VIEW=lef \
		$(PNR_RUN) flow/abstract.tcl > $(ECO_OUT)/$(PARTITION)/logs/abstract_lef.log 2>&1 \
		|| { tail -20 $(ECO_OUT)/$(PARTITION)/logs/abstract_lef.log; exit 1; }
	@cmp -s $(ECO_OUT)/$(PARTITION)/views/lef/$(PARTITION).lef $(PARTITION_LEF) \
		|| { echo "eco: the abstract differs from the signed-off $(PARTITION_LEF)"; exit 1; }
	cp $(ECO_OUT)/$(PARTITION)/views/lef/$(PARTITION).lef $@

# SECOND HAND-OFF
# The ECO'd databases' views on the updated kit, beside the first hand-off.
.PHONY: eco-handoff
eco-handoff: eco
	$(MAKE) handoff HANDOFF=build/handoff_eco HANDOFF_BUILD=build/eco FLOW_HOME=$(abspath build/kit/flow)

# EQUIVALENCE OF THE ECO'D NETLISTS
# The same proof as the first layouts', on each ECO'd level's last netlist:
# swaps, hold buffers and sizing must leave the function equal to the RTL.
.PHONY: eco-equivalence
eco-equivalence: eco
	$(MAKE) equivalence EQ_FLOW=$(ECO_OUT) EQ_OUT=build/eq_eco
