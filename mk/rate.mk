RATE_OUT := build/rate
RATE_SOURCES := $(RATE_OUT)/src
RATE_THREADS := 4
RATE_PATCHES := $(sort $(wildcard eco/rate/*.patch))
RATE_COPIED := rtl model tb tests

.PHONY: rate rate-sources rate-views rate-budget rate-budget-selftest rate-equivalence rate-flat-timing \
	rate-clock-check rate-layout-check rate-handoff

# PATCHED SOURCES
# A copy of the RTL, model, bench and tests with the function change's patches
# applied, made again only when the content of a source or a patch changed.
RATE_SOURCE_FILES := $(sort $(shell find $(RATE_COPIED) -type f 2>/dev/null))
RATE_PATCHED_FILES := $(if $(RATE_PATCHES),$(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(RATE_PATCHES))))

$(RATE_OUT)/sources.stamp: $(RATE_SOURCE_FILES) $(RATE_PATCHES) FORCE
	$(stamp)

$(RATE_SOURCES)/done: $(RATE_OUT)/sources.stamp
	rm -rf $(RATE_SOURCES) && mkdir -p $(RATE_SOURCES)
	cp -r $(RATE_COPIED) $(RATE_SOURCES)/
	@for patch in $(RATE_PATCHES); do \
		echo "rate-sources: $$patch"; \
		patch -d $(RATE_SOURCES) -p1 --forward --no-backup-if-mismatch < $$patch || { echo "rate-sources: FAIL $$patch"; exit 1; }; \
	done
	touch $@

rate-sources: $(RATE_SOURCES)/done

$(foreach folder,$(RATE_COPIED),$(eval $(RATE_SOURCES)/$(folder)/%: $(RATE_SOURCES)/done ;))

# LEVELS THE PATCHES TOUCH
# Each level's synthesis sources as the flow's, with any file that a patch
# adds to its folder; the top takes the slice as a hardened block, so the
# slice's files do not count there.
rate_unprefixed = $(patsubst $(RATE_SOURCES)/%,%,$(1))
RATE_FILES_$(PARTITION) := $(call rate_unprefixed,$(RTL_$(PARTITION))) \
	$(filter rtl/slice/%.sv rtl/common/%.sv,$(filter-out $(call rate_unprefixed,$(RTL_$(PARTITION))),$(RATE_PATCHED_FILES)))
RATE_FILES_$(TOP) := $(filter-out $(RTL_SLICE),$(call rate_unprefixed,$(RTL_$(TOP)))) \
	$(filter rtl/top/%.sv rtl/common/%.sv,$(filter-out $(call rate_unprefixed,$(RTL_$(TOP))),$(RATE_PATCHED_FILES)))
RATE_LEVELS := $(foreach level,$(LEVELS),$(if $(filter $(RATE_PATCHED_FILES),$(RATE_FILES_$(level))),$(level)))
RATE_RTL_$(PARTITION) := $(addprefix $(RATE_SOURCES)/,$(RATE_FILES_$(PARTITION)))
RATE_RTL_$(TOP) := $(addprefix $(RATE_SOURCES)/,$(call rate_unprefixed,$(RTL_$(TOP))) \
	$(filter rtl/top/%.sv rtl/common/%.sv,$(filter-out $(call rate_unprefixed,$(RTL_$(TOP))),$(RATE_PATCHED_FILES))))

# The top reads the slice's views from the functional ECO where it touches
# the slice, and from the kit-update ECO otherwise.
RATE_SLICE_OUT := $(if $(filter $(PARTITION),$(RATE_LEVELS)),$(RATE_OUT),$(ECO_OUT))/$(PARTITION)
RATE_SLICE_VIEWS := $(RATE_SLICE_OUT)/$(PARTITION).lef $(foreach corner,slow fast typ,$(RATE_SLICE_OUT)/$(PARTITION).$(corner).lib)

# RESYNTHESIS
# The flow's synthesis script and settings, clock gating as the flow sets it
# for each level, on the patched copies.
define rate_synthesis
$(RATE_OUT)/$(1)/synth.stamp: $(RATE_RTL_$(1)) flow/sdc/$(1)_func.sdc tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(TECH_LEF) FORCE
	$$(stamp)

$(RATE_OUT)/$(1)/synth/done: $(RATE_OUT)/$(1)/synth.stamp
	@mkdir -p $$(dir $$@) $(RATE_OUT)/$(1)/logs
	LEVEL=$(1) SYNTH_OUT=$$(dir $$@) THREADS=$(RATE_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" CLOCK_GATING=$(CLOCK_GATING_$(1)) \
		RTL_FILES="$(RATE_RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SDC=flow/sdc/$(1)_func.sdc \
		$(SYNTH_RUN) > $(RATE_OUT)/$(1)/logs/synth.log 2>&1 || { tail -20 $(RATE_OUT)/$(1)/logs/synth.log; exit 1; }
	touch $$@

$(RATE_OUT)/$(1)/$(1).v: $(RATE_OUT)/$(1)/synth/done
	cp $(RATE_OUT)/$(1)/synth/$(1).v $$@
endef
$(foreach level,$(LEVELS),$(eval $(call rate_synthesis,$(level))))

# A netlist of the layout against the patched synthesis, registers paired by
# name: the new cones are proved before the layout session and the transfer
# in it.
rate_check = $(CHANGES_RUN) --start $(RATE_OUT)/$(1)/$(1).v --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(RATE_BOXES_$(1))) \
	$(addprefix --clock ,$(EQ_CLOCKS_$(1))) $(addprefix --constant ,$(EQ_CONSTANTS)) --threads $(RATE_THREADS) \
	--run $(RATE_OUT)/$(1)/$(2)

# CHANGED ENDPOINTS
# The equivalence checker compares the unpatched and the patched synthesis of
# a level, registers paired by name, and lists the endpoints whose function
# differs. The flow's netlist and views are hashed with the inputs, not made
# prerequisites, so that no rule of the flow runs from here.
RATE_BOXES_$(PARTITION) :=
RATE_BOXES_$(TOP) := $(BUILD)/$(PARTITION)/$(PARTITION).slow.lib

define rate_changes
$(RATE_OUT)/$(1)/changes.stamp: $(RATE_OUT)/$(1)/$(1).v tools/changed_points.py tools/tools.mk $(SLOW_LIBS) FORCE
	@for input in $(BUILD)/$(1)/$(1).v $(RATE_BOXES_$(1)); do \
		test -f $$$$input || { echo "rate: no $$$$input (make gds views builds it)"; exit 1; }; done
	@sha256sum $$(filter-out FORCE,$$^) $(BUILD)/$(1)/$(1).v $(RATE_BOXES_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RATE_OUT)/$(1)/changed.txt: $(RATE_OUT)/$(1)/changes.stamp
	@mkdir -p $(RATE_OUT)/$(1)/logs
	$(CHANGES_RUN) --start $(BUILD)/$(1)/$(1).v --patched $(RATE_OUT)/$(1)/$(1).v --top $(1) \
		$(addprefix --lib ,$(SLOW_LIBS) $(RATE_BOXES_$(1))) $(addprefix --clock ,$(EQ_CLOCKS_$(1))) \
		$(addprefix --constant ,$(EQ_CONSTANTS)) --threads $(RATE_THREADS) --run $(RATE_OUT)/$(1)/changes \
		--output $$@.new > $(RATE_OUT)/$(1)/logs/changes.log 2>&1 || { cat $(RATE_OUT)/$(1)/logs/changes.log; exit 1; }
	@cat $(RATE_OUT)/$(1)/logs/changes.log
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call rate_changes,$(level))))

# NEW CONES
# The changed endpoints' cones of the patched synthesis, written as a patch
# for the kit-update ECO'd database, reusing its nets of the same structure or
# value.
RATE_LEFS_$(PARTITION) := $(ECO_CELL_LEFS)
RATE_LEFS_$(TOP) := $(ECO_CELL_LEFS) $(PARTITION_LEF)
RATE_FLOW_LEFS_$(PARTITION) :=
RATE_FLOW_LEFS_$(TOP) := $(PARTITION_LEF)

define rate_cones
$(RATE_OUT)/$(1)/cones.stamp: scripts/rate_cones $(RATE_OUT)/$(1)/$(1).v $(RATE_OUT)/$(1)/changed.txt $(ECO_CELL_LEFS) \
		$(KIT_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib tools/changed_points.py tools/tools.mk FORCE
	@for input in $(ECO_OUT)/$(1)/final.v $(RATE_FLOW_LEFS_$(1)); do \
		test -f $$$$input || { echo "rate: no $$$$input (make gds views eco builds it)"; exit 1; }; done
	@sha256sum $$(filter-out FORCE,$$^) $(BUILD)/$(1)/$(1).v $(ECO_OUT)/$(1)/final.v $(RATE_FLOW_LEFS_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RATE_OUT)/$(1)/cones.tcl: $(RATE_OUT)/$(1)/cones.stamp
	$(PYTHON_EXE) scripts/rate_cones --start $(BUILD)/$(1)/$(1).v --patched $(RATE_OUT)/$(1)/$(1).v \
		--changed $(RATE_OUT)/$(1)/changed.txt --layout $(ECO_OUT)/$(1)/final.v $(addprefix --lef ,$(RATE_LEFS_$(1))) \
		--liberty $(KIT_OUT)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --constant ,$(EQ_CONSTANTS)) \
		--check "$(call rate_check,$(1),cones_check)" $(addprefix --unstitched ,$(EQ_SCAN_OUTPUTS)) \
		--output $$@.new > $(RATE_OUT)/$(1)/logs/cones.log 2>&1 || { grep FAIL $(RATE_OUT)/$(1)/logs/cones.log; exit 1; }
	@grep -v '^RATE_CONES changed' $(RATE_OUT)/$(1)/logs/cones.log
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call rate_cones,$(level))))

# ECO ON THE KIT-UPDATE ECO'D LAYOUTS
# Each touched level's kit-update ECO'd database on the updated kit: the new
# cones placed and routed with every other cell fixed, and repaired. The slice
# goes first, and the top is timed on the slice's views written again from its
# ECO'd layout. The start database is read by content and never rebuilt here.
RATE_SCRIPTS := eco/rate/eco.tcl eco/rate/config.tcl eco/eco.tcl eco/config.tcl flow/load.tcl flow/config/common.tcl \
	flow/config/floorplan.tcl flow/config/route.tcl flow/config/clock.tcl flow/memory_clock.tcl flow/clock_balance.tcl
RATE_VIEWS_$(PARTITION) :=
RATE_VIEWS_$(TOP) := $(RATE_SLICE_VIEWS)

rate: $(foreach level,$(RATE_LEVELS),$(RATE_OUT)/$(level)/final.gds) rate-views
rate-views: $(if $(filter $(PARTITION),$(RATE_LEVELS)),$(RATE_SLICE_VIEWS))

$(RATE_OUT)/%/rate.stamp: $(RATE_SCRIPTS) flow/sdc/$$*_func.sdc $(RATE_OUT)/%/cones.tcl $(ECO_KIT_VIEWS) $$(RATE_VIEWS_$$*) \
		tools/changed_points.py tools/tools.mk FORCE
	@test -f $(ECO_OUT)/$*/final.odb || { echo "rate: no kit-update ECO'd database $(ECO_OUT)/$*/final.odb (make eco builds it)"; exit 1; }
	@sha256sum $(filter-out FORCE,$^) $(ECO_OUT)/$*/final.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RATE_OUT)/%/final.odb: $(RATE_OUT)/%/rate.stamp
	@mkdir -p $(RATE_OUT)/$*/logs
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$* FLOW_OUT=$(RATE_OUT)/$* PARTITION_OUT=$(RATE_SLICE_OUT) \
		THREADS=$(RATE_THREADS) INPUT=$(ECO_OUT)/$*/final.odb RATE_PATCH=$(RATE_OUT)/$*/cones.tcl \
		RATE_CHECK="$(call rate_check,$*,transfer_check)" RATE_CHECK_UNSTITCHED="$(EQ_SCAN_OUTPUTS)" \
		/usr/bin/time -f "rate %e s %M KB" -a -o $(RATE_OUT)/$*/logs/times.txt \
		$(PNR_RUN) eco/rate/eco.tcl > $(RATE_OUT)/$*/logs/rate.log 2>&1 || { tail -20 $(RATE_OUT)/$*/logs/rate.log; exit 1; }
	@grep '^RATE \|^TIMING ' $(RATE_OUT)/$*/logs/rate.log

# GDS
# As the kit-update ECO streams it.
RATE_LEVEL_GDS_$(PARTITION) :=
RATE_LEVEL_GDS_$(TOP) := $(RATE_SLICE_OUT)/final.gds
RATE_LEVEL_LEFS_$(PARTITION) :=
RATE_LEVEL_LEFS_$(TOP) := $(RATE_SLICE_OUT)/$(PARTITION).lef

$(RATE_OUT)/%/final.gds: $(RATE_OUT)/%/final.odb flow/stream.py $$(RATE_LEVEL_GDS_$$*) $$(RATE_LEVEL_LEFS_$$*)
	LEVEL=$* DEF=$(RATE_OUT)/$*/final.def GDS=$@ LAYER_MAP=$(ECO_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		LEF_FILES="$(abspath $(ECO_CELL_LEFS) $(RATE_LEVEL_LEFS_$*))" GDS_FILES="$(CELL_GDS) $(RATE_LEVEL_GDS_$*)" \
		$(PYTHON_EXE) flow/stream.py > $(RATE_OUT)/$*/logs/stream.log 2>&1 || { tail -20 $(RATE_OUT)/$*/logs/stream.log; exit 1; }

# SLICE VIEWS FOR THE TOP
# As the kit-update ECO writes them: timing from the ECO'd layout, one corner
# a session, and the abstract from the grid, which must equal the signed-off
# one.
$(RATE_OUT)/$(PARTITION)/$(PARTITION).%.lib: $(RATE_OUT)/$(PARTITION)/final.odb flow/abstract.tcl
	@mkdir -p $(RATE_OUT)/$(PARTITION)/views/$*
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$(PARTITION) FLOW_OUT=$(RATE_OUT)/$(PARTITION)/views/$* \
		PARTITION_OUT=$(RATE_OUT)/$(PARTITION) THREADS=2 INPUT=$< VIEW=$* CORNERS=$* \
		$(PNR_RUN) flow/abstract.tcl > $(RATE_OUT)/$(PARTITION)/logs/abstract_$*.log 2>&1 \
		|| { tail -20 $(RATE_OUT)/$(PARTITION)/logs/abstract_$*.log; exit 1; }
	cp $(RATE_OUT)/$(PARTITION)/views/$*/$(PARTITION).$*.lib $@

$(RATE_OUT)/$(PARTITION)/grid.stamp: flow/abstract.tcl $(ECO_KIT_VIEWS) FORCE
	@test -f $(BUILD)/$(PARTITION)/2_power_grid.odb || { echo "rate: no grid database $(BUILD)/$(PARTITION)/2_power_grid.odb"; exit 1; }
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) $(BUILD)/$(PARTITION)/2_power_grid.odb $(PARTITION_LEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RATE_OUT)/$(PARTITION)/$(PARTITION).lef: $(RATE_OUT)/$(PARTITION)/grid.stamp
	@mkdir -p $(RATE_OUT)/$(PARTITION)/views/lef $(RATE_OUT)/$(PARTITION)/logs
	cd $(CURDIR) && FLOW_HOME=$(ECO_HOME) LEVEL=$(PARTITION) FLOW_OUT=$(RATE_OUT)/$(PARTITION)/views/lef \
		PARTITION_OUT=$(RATE_OUT)/$(PARTITION) THREADS=2 INPUT=$(BUILD)/$(PARTITION)/2_power_grid.odb VIEW=lef \
		$(PNR_RUN) flow/abstract.tcl > $(RATE_OUT)/$(PARTITION)/logs/abstract_lef.log 2>&1 \
		|| { tail -20 $(RATE_OUT)/$(PARTITION)/logs/abstract_lef.log; exit 1; }
	@cmp -s $(RATE_OUT)/$(PARTITION)/views/lef/$(PARTITION).lef $(PARTITION_LEF) \
		|| { echo "rate: the abstract differs from the signed-off $(PARTITION_LEF)"; exit 1; }
	cp $(RATE_OUT)/$(PARTITION)/views/lef/$(PARTITION).lef $@

# FROZEN EXCEPTIONS
# The sign-off configurations list the start cells that the ECO removed or
# moved; make rate-frozen writes the lists from the ECO's own list of changes,
# and rate-frozen-check fails where the committed lists differ from it.
.PHONY: rate-frozen rate-frozen-check
rate-frozen: rate
	@$(PYTHON_EXE) scripts/rate_frozen

rate-frozen-check: rate
	@$(PYTHON_EXE) scripts/rate_frozen --check

# BUDGET
# Each ECO'd level's DEF against the kit-update ECO'd one: no banned instance,
# and at most 1% of the start's instances added, removed or resized.
RATE_BUDGET := 1

rate-budget:
	@$(PYTHON_EXE) scripts/eco_budget --functional --share $(RATE_BUDGET) \
		$(foreach level,$(RATE_LEVELS),--level $(level) $(ECO_OUT)/$(level)/final.def $(RATE_OUT)/$(level)/final.def)

# SELF TEST
# Two added and one removed instance among 100 must fail the 1% budget, and a
# banned cell added must fail; one resized instance must pass.
RATE_BUDGET_CASES := tests/cases/rate_budget
RATE_BUDGET_EXPECT := 'level=rate_over verdict=FAIL banned_left=0 ' 'over the budget of 1 (1% of 100)' \
	'level=rate_banned verdict=FAIL banned_left=1 '

rate-budget-selftest:
	@mkdir -p $(RATE_OUT)
	@if $(PYTHON_EXE) scripts/eco_budget --functional --share $(RATE_BUDGET) \
			--level rate_over $(RATE_BUDGET_CASES)/start.def $(RATE_BUDGET_CASES)/rate_over.def \
			--level rate_banned $(RATE_BUDGET_CASES)/start.def $(RATE_BUDGET_CASES)/rate_banned.def \
			> $(RATE_OUT)/rate_budget_selftest.log 2>&1; then \
		echo "rate-budget-selftest: FAIL the bad cases passed"; exit 1; fi
	@for expected in $(RATE_BUDGET_EXPECT); do \
		grep -q -F "$$expected" $(RATE_OUT)/rate_budget_selftest.log || { \
			cat $(RATE_OUT)/rate_budget_selftest.log; echo "rate-budget-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@$(PYTHON_EXE) scripts/eco_budget --functional --share $(RATE_BUDGET) \
		--level rate_within $(RATE_BUDGET_CASES)/start.def $(RATE_BUDGET_CASES)/rate_within.def \
		|| { echo "rate-budget-selftest: FAIL the case within the budget failed"; exit 1; }
	@grep 'FAIL' $(RATE_OUT)/rate_budget_selftest.log
	@echo "rate-budget-selftest: the bad cases failed as expected"

# EQUIVALENCE OF THE ECO'D NETLISTS
# The project's proof, on each ECO'd level's last netlist against the patched
# RTL copies.
# The ECO'd databases are given to the inner make as old files: with the RTL
# lists set to the copies, any rule behind them would rebuild the flow from
# the patched RTL.
rate-equivalence: rate
	$(MAKE) $(addprefix equivalence-,$(RATE_LEVELS)) EQ_FLOW=$(RATE_OUT) EQ_OUT=build/eq_rate \
		$(foreach level,$(RATE_LEVELS),-o $(RATE_OUT)/$(level)/final.odb RTL_$(level)="$(RATE_RTL_$(level))")

# OWN CHECKS OF THE ECO
# As for the kit-update ECO: flat timing from the functional ECO sign-off's
# netlists and parasitics, the clock trees, and the layout check against its
# reports.
RATE_SIGNOFF_LINKS := build/checks/rate_signoff

rate-flat-timing:
	@$(CHECK_ENV) FLOW_HOME=$(ECO_KIT_HOME) \
		FLAT_TOP_NETLIST=build/signoff/rate_uvira_cse/layout/final.v FLAT_BLOCK_NETLIST=build/signoff/rate_cse_slice/layout/final.v \
		FLAT_TOP_SPEF_DIR=build/signoff/rate_uvira_cse/parasitics FLAT_BLOCK_SPEF_DIR=build/signoff/rate_cse_slice/parasitics \
		scripts/flat_timing --out $(CHECK_OUT)/rate_flat

rate-clock-check:
	@$(CHECK_ENV) FLOW_HOME=$(ECO_KIT_HOME) CLOCK_CHECK_FLOW=$(RATE_OUT) CLOCK_CHECK_KEY=rate-clock-check \
		scripts/clock_check --out $(CHECK_OUT)/rate_clock $(CHECK_LEVELS) flat

rate-layout-check:
	@mkdir -p $(RATE_SIGNOFF_LINKS) $(LAYOUT_CHECK_OUT)
	@for level in $(CHECK_LEVELS); do ln -sfn ../../signoff/rate_$$level $(RATE_SIGNOFF_LINKS)/$$level; done
	@$(PYTHON_EXE) scripts/layout_check --flow-root $(RATE_OUT) --signoff-root $(RATE_SIGNOFF_LINKS) \
		> $(LAYOUT_CHECK_OUT)/rate_layout_check.log 2>&1; status=$$?; \
		cat $(LAYOUT_CHECK_OUT)/rate_layout_check.log; exit $$status

# THIRD HAND-OFF
# The functional ECO'd databases' views on the updated kit. The inner make
# takes the ECO'd databases and GDS as old files: with FLOW_HOME on the
# updated kit the synthesis libraries change, and the resynthesis behind
# them would run again on the updated kit's Liberty.
rate-handoff: rate
	$(MAKE) handoff HANDOFF=build/handoff_rate HANDOFF_BUILD=$(RATE_OUT) FLOW_HOME=$(abspath $(KIT_OUT)/flow) THREADS=$(RATE_THREADS) \
		$(foreach level,$(RATE_LEVELS),-o $(RATE_OUT)/$(level)/final.odb -o $(RATE_OUT)/$(level)/final.gds)
