include tools/tools.mk

THREADS := 8
BUILD := build/flow
PARTITION := cse_slice
TOP := uvira_cse
LEVELS := $(PARTITION) $(TOP)

export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

# UPDATED KIT
# Every level is built on the kit update (eco/kit_update.json): copies of the
# cell Liberty, cell and technology LEF, layer RC and extraction rules, and a
# platform of links to them that FLOW_HOME names. Make writes the copies before
# it reads its rules again, so that each view below is found among them.
STOCK_FLOW_HOME ?= /opt/orfs/flow
KIT_OUT := build/kit
include $(KIT_OUT)/kit.mk
export FLOW_HOME := $(abspath $(KIT_OUT)/flow)
# The flow's platform holds the cell views that sign-off reads; the kit gives the
# rest, and the memories' Liberty, whose capacitance limits have the right units.
PLATFORM := $(KIT_OUT)/flow/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
export TECH_LEF := $(call kit_view,lef,sg13g2_tech.lef,sg13g2_stdcell)
MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(call kit_view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
	$(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

# SOURCES
# Each level's sources are those of its design description, the package first, and
# any file of the level's own folder that the description does not list yet; at the
# top the slice is a hardened block.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_COMMON := rtl/common/uvira_pkg.sv $(filter-out rtl/common/uvira_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
LISTED_$(PARTITION) := $(call design_files,designs/$(PARTITION).json)
LISTED_$(TOP) := $(call design_files,design.json)
RTL_$(PARTITION) := $(LISTED_$(PARTITION)) $(filter-out $(LISTED_$(PARTITION)),$(RTL_SLICE))
RTL_$(TOP) := $(LISTED_$(TOP)) $(filter-out $(LISTED_$(TOP)),$(RTL_TOP))
BLACKBOXES_$(PARTITION) :=
BLACKBOXES_$(TOP) := $(PARTITION)

FLOW_COMMON := flow/load.tcl flow/config/common.tcl flow/sdc/$$*_func.sdc
PARTITION_LEF := $(BUILD)/$(PARTITION)/$(PARTITION).lef
PARTITION_LIBS := $(foreach corner,slow fast typ,$(BUILD)/$(PARTITION)/$(PARTITION).$(corner).lib)

.PHONY: all synth floorplan power_grid place clock_tree global_route detail_route final gds views check flow-check \
	flow-check-selftest early ci images counts clean FORCE
all: gds

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).v)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_floorplan.odb)
power_grid: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_power_grid.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_detail_place.odb)
clock_tree: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_clock_tree.odb)
global_route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_global_route.odb)
detail_route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_detail_route.odb)
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
views: $(PARTITION_LEF) $(PARTITION_LIBS)

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changed: each stamp
# holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(BUILD)/$*/logs
	cd $(CURDIR) && LEVEL=$* FLOW_OUT=$(BUILD)/$* PARTITION_OUT=$(BUILD)/$(PARTITION) THREADS=$(THREADS) \
		TOP_NETLIST=$(BUILD)/$(TOP)/$(TOP).v INPUT=$(1) /usr/bin/time -f "$(2) %e s %M KB" -a -o $(BUILD)/$*/logs/times.txt \
		$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$*/logs/$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/$(2).log; exit 1; }
endef

.SECONDEXPANSION:
.SECONDARY:

.PHONY: kit
kit: $(KIT_OUT)/kit.mk

$(KIT_OUT)/kit.stamp: scripts/kit_update eco/kit_update.json FORCE
	$(stamp)

$(KIT_OUT)/kit.mk: $(KIT_OUT)/kit.stamp
	@$(PYTHON_EXE) scripts/kit_update --platform $(STOCK_FLOW_HOME)/platforms/ihp-sg13g2 --out $(KIT_OUT) \
		> $(KIT_OUT)/kit_update.log 2>&1 || { grep FAIL $(KIT_OUT)/kit_update.log; exit 1; }
	@grep '^kit_update: ' $(KIT_OUT)/kit_update.log
	@echo "KIT_BANNED := $$(python3 -c 'import json; print(" ".join(json.load(open("eco/kit_update.json"))["banned_cells"]))')" > $@

# SYNTHESIS
# The slice gates the clocks of registers that share an enable, for area and power;
# the top, at 40% of its rows, keeps its multiplexers.
CLOCK_GATING_$(PARTITION) := 1
CLOCK_GATING_$(TOP) := 0

$(BUILD)/%/synth.stamp: $$(RTL_$$*) flow/sdc/$$*_func.sdc tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(TECH_LEF) FORCE
	$(stamp)

$(BUILD)/%/synth/done: $(BUILD)/%/synth.stamp
	@mkdir -p $(dir $@) $(BUILD)/$*/logs
	LEVEL=$* SYNTH_OUT=$(dir $@) THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" CLOCK_GATING=$(CLOCK_GATING_$*) \
		RTL_FILES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SDC=flow/sdc/$*_func.sdc \
		/usr/bin/time -f "synth %e s %M KB" -a -o $(BUILD)/$*/logs/times.txt \
		$(SYNTH_RUN) > $(BUILD)/$*/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }
	touch $@

$(BUILD)/%.v: $$(dir $$@)synth/done
	cp $(dir $@)synth/$(notdir $@) $@

# FLOORPLAN
# Both outlines stand as frozen in flow/config/floorplan.tcl, so the slice no
# longer reads the top's netlist; the top's floorplan places the slice's abstract.
TOP_FLOORPLAN_INPUTS_$(PARTITION) :=
TOP_FLOORPLAN_INPUTS_$(TOP) := $(PARTITION_LEF)

$(BUILD)/%/1_floorplan.stamp: $(BUILD)/$$*/$$*.v $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan_$$*.tcl \
		flow/outline.tcl flow/config/floorplan.tcl flow/pins.tcl flow/pins/$$*.pins $$(TOP_FLOORPLAN_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.stamp
	$(call run_stage,$(BUILD)/$*/$*.v,floorplan)

# POWER GRID
$(BUILD)/%/2_power_grid.stamp: $(BUILD)/%/1_floorplan.odb $(FLOW_COMMON) flow/power_grid.tcl flow/outline.tcl \
		flow/config/floorplan.tcl flow/config/power_grid.tcl flow/pins.tcl flow/pins/$$*.pins FORCE
	$(stamp)

$(BUILD)/%/2_power_grid.odb: $(BUILD)/%/2_power_grid.stamp
	$(call run_stage,$(BUILD)/$*/1_floorplan.odb,power_grid)

# SCAN FLOP SWAP
$(BUILD)/%/3_scan_swap.stamp: $(BUILD)/%/2_power_grid.odb $(FLOW_COMMON) flow/scan_swap.tcl flow/config/scan.tcl FORCE
	$(stamp)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/3_scan_swap.stamp
	$(call run_stage,$(BUILD)/$*/2_power_grid.odb,scan_swap)

# GLOBAL PLACEMENT
# From here on the top is timed through the slice's own views.
TIMING_INPUTS_$(PARTITION) :=
TIMING_INPUTS_$(TOP) := $(PARTITION_LIBS)

$(BUILD)/%/4_global_place.stamp: $(BUILD)/%/3_scan_swap.odb $(FLOW_COMMON) flow/global_place.tcl flow/ties.tcl \
		flow/config/place.tcl $$(TIMING_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/4_global_place.stamp
	$(call run_stage,$(BUILD)/$*/3_scan_swap.odb,global_place)

# SCAN STITCH
$(BUILD)/%/5_scan_stitch.stamp: $(BUILD)/%/4_global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl \
		flow/config/scan.tcl flow/config/place.tcl FORCE
	$(stamp)

$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/5_scan_stitch.stamp
	$(call run_stage,$(BUILD)/$*/4_global_place.odb,scan_stitch)

# DETAILED PLACEMENT
$(BUILD)/%/6_detail_place.stamp: $(BUILD)/%/5_scan_stitch.odb $(FLOW_COMMON) flow/detail_place.tcl flow/ties.tcl \
		flow/config/place.tcl $$(TIMING_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/6_detail_place.odb: $(BUILD)/%/6_detail_place.stamp
	$(call run_stage,$(BUILD)/$*/5_scan_stitch.odb,detail_place)

# CLOCK TREE
$(BUILD)/%/7_clock_tree.stamp: $(BUILD)/%/6_detail_place.odb $(FLOW_COMMON) flow/clock_tree.tcl flow/memory_clock.tcl tools/tools.mk \
		flow/config/clock.tcl flow/config/place.tcl $$(TIMING_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/7_clock_tree.odb: $(BUILD)/%/7_clock_tree.stamp
	$(call run_stage,$(BUILD)/$*/6_detail_place.odb,clock_tree)

# GLOBAL ROUTE
ROUTE_COMMON := flow/config/route.tcl flow/config/floorplan.tcl flow/route_capacity.tcl

$(BUILD)/%/8_global_route.stamp: $(BUILD)/%/7_clock_tree.odb $(FLOW_COMMON) flow/global_route.tcl flow/diodes.tcl \
		$(ROUTE_COMMON) $$(TIMING_INPUTS_$$*) FORCE
	$(stamp)

$(BUILD)/%/8_global_route.odb: $(BUILD)/%/8_global_route.stamp
	$(call run_stage,$(BUILD)/$*/7_clock_tree.odb,global_route)

# DETAILED ROUTE
$(BUILD)/%/9_detail_route.stamp: $(BUILD)/%/8_global_route.odb $(FLOW_COMMON) flow/detail_route.tcl flow/diodes.tcl \
		flow/memory_clock.tcl flow/clock_balance.tcl flow/config/clock.tcl \
		$(ROUTE_COMMON) FORCE
	$(stamp)

$(BUILD)/%/9_detail_route.odb: $(BUILD)/%/9_detail_route.stamp
	$(call run_stage,$(BUILD)/$*/8_global_route.odb,detail_route)

# FILL, FINAL LAYOUT AND NETLIST
$(BUILD)/%/final.stamp: $(BUILD)/%/9_detail_route.odb $(FLOW_COMMON) flow/finish.tcl flow/config/route.tcl FORCE
	$(stamp)

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call run_stage,$(BUILD)/$*/9_detail_route.odb,finish)

# GDS
# The final DEF with the cells' and memories' drawn layouts, and at the top the
# slice's own GDS.
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach memory,$(MEMORIES),$(KIT)/sg13g2_sram/gds/$(memory).gds)
CELL_LEFS := $(TECH_LEF) $(call kit_view,lef,sg13g2_stdcell.lef,sg13g2_stdcell) \
	$(foreach memory,$(MEMORIES),$(call kit_view,lef,$(memory).lef,sg13g2_sram))
LEVEL_GDS_$(PARTITION) :=
LEVEL_GDS_$(TOP) := $(BUILD)/$(PARTITION)/final.gds
LEVEL_LEFS_$(PARTITION) :=
LEVEL_LEFS_$(TOP) := $(PARTITION_LEF)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/stream.py $$(LEVEL_GDS_$$*)
	LEVEL=$* DEF=$(BUILD)/$*/final.def GDS=$@ LAYER_MAP=$(abspath $(PLATFORM))/sg13g2.map \
		LEF_FILES="$(abspath $(CELL_LEFS) $(LEVEL_LEFS_$*))" GDS_FILES="$(abspath $(CELL_GDS) $(LEVEL_GDS_$*))" \
		$(PYTHON_EXE) flow/stream.py > $(BUILD)/$*/logs/stream.log 2>&1 || { tail -20 $(BUILD)/$*/logs/stream.log; exit 1; }

# SLICE VIEWS FOR THE TOP
# The abstract comes from the grid, so that the top can be planned early; timing
# views from the slice's last stage, each corner in a session of its own.
PARTITION_VIEW_STAGE ?= final
$(PARTITION_LEF): $(BUILD)/$(PARTITION)/2_power_grid.odb flow/abstract.tcl
	cd $(CURDIR) && LEVEL=$(PARTITION) FLOW_OUT=$(BUILD)/$(PARTITION) PARTITION_OUT=$(BUILD)/$(PARTITION) \
		THREADS=$(THREADS) INPUT=$< VIEW=lef $(PNR_RUN) flow/abstract.tcl > $(BUILD)/$(PARTITION)/logs/abstract_lef.log 2>&1

$(BUILD)/$(PARTITION)/$(PARTITION).%.lib: $(BUILD)/$(PARTITION)/$(PARTITION_VIEW_STAGE).odb flow/abstract.tcl
	cd $(CURDIR) && LEVEL=$(PARTITION) FLOW_OUT=$(BUILD)/$(PARTITION) PARTITION_OUT=$(BUILD)/$(PARTITION) \
		THREADS=$(THREADS) INPUT=$< VIEW=$* CORNERS=$* $(PNR_RUN) flow/abstract.tcl > $(BUILD)/$(PARTITION)/logs/abstract_$*.log 2>&1

# CHECKS AND PICTURES
# The floorplan and scan targets on each level's final layout.
check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
	for level in $(LEVELS); do \
		LEVEL=$$level DEF=$(BUILD)/$$level/final.def STAGE=final PARTITION_OUT=$(BUILD)/$(PARTITION) \
			SLICE_DEF=$(BUILD)/$(PARTITION)/final.def \
			$(CHECK_RUN) scripts/check_floorplan.tcl || exit 1; \
	done

# Each level's last stage against the landing rules: constraints that match nothing,
# endpoints without constraints, illegal macros, open supply pins, unrouted nets,
# router violations and negative slack that signoff/pending does not list; and
# each level's pins against its pin set, the pins handed off.
flow-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
	scripts/flow_check --require final $(LEVELS)
	status=0; for level in $(LEVELS); do \
		scripts/pin_set compare flow/pins/$$level.pins $(BUILD)/$$level/final.def || status=1; \
	done; exit $$status

# The flow check must reject a broken level's figures and logs.
flow-check-selftest:
	@mkdir -p $(BUILD)
	@if scripts/flow_check --build tools/cases/flow_check broken > $(BUILD)/flow_check_selftest.log 2>&1; then \
		echo "flow-check-selftest: FAIL the broken case passed"; exit 1; fi
	@for expected in 'constraint matches nothing' 'unconstrained endpoints' 'illegal macros' \
			'unconnected supply' 'unrouted nets' 'router violations' 'setup slack'; do \
		grep -q "$$expected" $(BUILD)/flow_check_selftest.log || { \
			cat $(BUILD)/flow_check_selftest.log; echo "flow-check-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@echo "flow-check-selftest: the broken case failed as expected"
	@scripts/pin_set compare tests/cases/pin_check/set.pins tests/cases/pin_check/same.def > $(BUILD)/pin_check_selftest.log 2>&1 || { \
		cat $(BUILD)/pin_check_selftest.log; echo "flow-check-selftest: FAIL the pin case equal to its set failed"; exit 1; }
	@for case in moved cut; do \
		if scripts/pin_set compare tests/cases/pin_check/set.pins tests/cases/pin_check/$$case.def >> $(BUILD)/pin_check_selftest.log 2>&1; then \
			echo "flow-check-selftest: FAIL the pin case $$case passed"; exit 1; fi; \
	done
	@for expected in 'clk moved' 'pk_data\[3\] layer changed' 'VDD moved' 'cfg_ack missing' 'scan_out not in the set' \
			'cut.def: no UNITS line or no PINS section'; do \
		grep -q "$$expected" $(BUILD)/pin_check_selftest.log || { \
			cat $(BUILD)/pin_check_selftest.log; echo "flow-check-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@echo "flow-check-selftest: the pin check passed the equal case and failed the moved and cut ones as expected"

# Constraints of each placed level against the specification's limits.
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_detail_place.odb)
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early $(BUILD)/$$level/6_detail_place.def || exit 1; \
	done

# CONTINUOUS INTEGRATION
# Both levels through detailed routing, fill and GDS, then the checks.
ci-flow: flow-check-selftest gds check flow-check early

# Every CI step, with a count of those passed and failed.
.PHONY: ci ci-flow
ci:
	scripts/ci

IMAGE_WIDTH_$(PARTITION) := 300
IMAGE_WIDTH_$(TOP) := 600
IMAGE_WIDTH_$(TOP)_large := 1600
# Pictures of the final layouts of $(BUILD), the ones handed off.
IMAGE_BUILD ?= $(BUILD)
images: $(foreach level,$(LEVELS) $(TOP)_large,doc/img/$(level).png)

doc/img/%.png: $(IMAGE_BUILD)/$$(subst _large,,$$*)/final.gds flow/picture.py
	LEVEL=$(subst _large,,$*) PARTITION=$(PARTITION) MACROS="$(MEMORIES)" GDS=$< IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) \
		LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(PYTHON_EXE) flow/picture.py
	convert $@ -colors 16 -strip $@

# CELL COUNTS BY LANE COUNT
# The sizing parameter lives in the package: a build-time copy sets it.
counts: $(BUILD)/counts/lanes1/done $(BUILD)/counts/lanes2/done
	grep -h "^COUNT" $(BUILD)/counts/lanes*/count.txt

$(BUILD)/counts/lanes%/done: $(RTL_SLICE) $(RTL_COMMON) tools/synth.tcl
	@mkdir -p $(dir $@)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' rtl/common/uvira_pkg.sv > $(dir $@)uvira_pkg.sv
	LEVEL=$(PARTITION) SYNTH_OUT=$(dir $@) THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" CLOCK_GATING=$(CLOCK_GATING_$(PARTITION)) \
		RTL_FILES="$(dir $@)uvira_pkg.sv $(filter-out rtl/common/uvira_pkg.sv,$(RTL_$(PARTITION)))" \
		SYNTH_BLACKBOXES= SDC=flow/sdc/$(PARTITION)_func.sdc $(SYNTH_RUN) > $(dir $@)synth.log 2>&1
	awk '/ cells$$/ { print "COUNT lanes $*", $$1, "cells,", $$2, "um2 with macros"; exit }' $(dir $@)cells.rpt > $(dir $@)count.txt
	touch $@

clean:
	rm -rf $(BUILD)

# PROJECT CHECKS AND EQUIVALENCE
include mk/checks.mk
include mk/exceptions.mk
include tools/equivalence.mk
include mk/clock_check.mk
include mk/signoff.mk
include tools/benches.mk
include tools/mutants.mk
include mk/handoff.mk
include mk/kit.mk
