HANDOFF_BUILD ?= $(BUILD)
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

.PHONY: handoff handoff-readback

# HAND-OFF VIEWS
# Each level's views for integration, from the final databases in HANDOFF_BUILD:
# GDS, LEF, Liberty and SPEF at each corner, the netlists with and without
# physical cells, and the SDC of each mode. An ECO'd database is handed off with
# HANDOFF_BUILD set to its folder.
handoff_views = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).lib $(HANDOFF)/$(1)/$(1).$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

handoff: $(HANDOFF)/MANIFEST.txt

# MANIFEST
# Every view with its size and checksum, and the commit it was built at; a view
# that is missing or empty fails the target and leaves no manifest.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@rm -f $@
	@for view in $(HANDOFF_VIEWS); do \
		test -s $$view || { echo "handoff: missing view $$view"; exit 1; }; \
	done
	@{ echo "commit $$(git rev-parse --short HEAD)"; echo "databases $(HANDOFF_BUILD)"; \
		for view in $(HANDOFF_VIEWS); do \
			printf '%-34s %10s  %s\n' $${view#$(HANDOFF)/} $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
		done; } > $@.new
	@mv $@.new $@
	@cat $@

# INPUTS
# A level's views are redone only when the content of its database, the scripts or
# the constraints changed. The top is timed through the slice's own hand-off views.
HANDOFF_INPUTS_$(PARTITION) :=
HANDOFF_INPUTS_$(TOP) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(PARTITION)/$(PARTITION).$(corner).lib) \
	$(HANDOFF)/$(PARTITION)/$(PARTITION).lef

define handoff_inputs
$(HANDOFF)/$(1)/inputs.stamp: $(HANDOFF_BUILD)/$(1)/final.odb $(HANDOFF_BUILD)/$(1)/final.def \
		flow/handoff.tcl flow/load.tcl flow/config/common.tcl \
		flow/sdc/$(1)_func.sdc flow/sdc/$(1)_shift.sdc tools/tools.mk $(HANDOFF_INPUTS_$(1)) FORCE
	$$(stamp)
endef

# SESSIONS
# One session for each corner's parasitics, each corner's Liberty, each mode and
# the netlists. The parasitics come from sign-off's extractor (flow/handoff.tcl
# says why), the rest from the layout program.
define handoff_session
	@mkdir -p $(HANDOFF)/$(1)/logs
	cd $(CURDIR) && LEVEL=$(1) FLOW_OUT=$(HANDOFF)/$(1) PARTITION_OUT=$(HANDOFF)/$(PARTITION) THREADS=$(THREADS) \
		INPUT=$(HANDOFF_BUILD)/$(1)/final.odb VIEW=$(2) CORNERS="$(3)" \
		/usr/bin/time -f "$(or $(4),$(2)) %e s %M KB" -a -o $(HANDOFF)/$(1)/logs/times.txt \
		$(or $(5),$(PNR_RUN)) flow/handoff.tcl > $(HANDOFF)/$(1)/logs/$(or $(4),$(2)).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/logs/$(or $(4),$(2)).log; exit 1; }
endef

define handoff_corner
$(HANDOFF)/$(1)/$(1).$(2).spef: $(HANDOFF)/$(1)/inputs.stamp
	$$(call handoff_session,$(1),parasitics,$(2),$(2)_parasitics,$(CHECK_RUN))

$(HANDOFF)/$(1)/$(1).$(2).lib: $(HANDOFF)/$(1)/$(1).$(2).spef
	$$(call handoff_session,$(1),$(2),$(2))
endef

define handoff_mode
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/$(1)/inputs.stamp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).spef)
	$$(call handoff_session,$(1),$(2),$(HANDOFF_CORNERS))
endef

# The top's abstract comes from its session; the slice's is the one that the top
# was placed and routed against.
HANDOFF_ABSTRACT_$(PARTITION) :=
HANDOFF_ABSTRACT_$(TOP) := $(HANDOFF)/$(TOP)/$(TOP).lef
HANDOFF_SLICE_LEF := $(firstword $(wildcard $(HANDOFF_BUILD)/$(PARTITION)/$(PARTITION).lef) $(PARTITION_LEF))

define handoff_physical
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v $(HANDOFF_ABSTRACT_$(1)) &: $(HANDOFF)/$(1)/inputs.stamp
	$$(call handoff_session,$(1),physical,typ)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_inputs,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(eval $(call handoff_physical,$(level))))

# COPIES
$(HANDOFF)/$(PARTITION)/$(PARTITION).lef: $(HANDOFF_SLICE_LEF)
	@mkdir -p $(dir $@)
	cp $< $@

$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level)/$(level).gds: $(HANDOFF_BUILD)/$(level)/final.gds ; @mkdir -p $$(dir $$@) && cp $$< $$@))

# READ-BACK AGAINST SIGN-OFF
# Each level's hand-off netlist, func SDC and SPEF, with the slice's hand-off
# Liberty at the top, timed one corner a session as the chip would time them,
# beside a sign-off run of the same layout (its folder in HANDOFF_SIGNOFF_LEVEL).
# A worst slack that reads more than READBACK_TOLERANCE (ns) better than sign-off's,
# or wire capacitance 0.1% away from sign-off's extraction, fails, and so does a
# session that gives no figure.
READBACK_CORNERS := slow fast
READBACK_TOLERANCE := 0.010
HANDOFF_SIGNOFF_$(PARTITION) ?= build/signoff/$(PARTITION)
HANDOFF_SIGNOFF_$(TOP) ?= build/signoff/$(TOP)
READBACK_LOGS := $(foreach level,$(LEVELS),$(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/readback/$(level).$(corner).log))

define handoff_readback
$(HANDOFF)/readback/$(1).$(2).log: $(call handoff_views,$(1)) $(HANDOFF_INPUTS_$(1)) scripts/handoff_readback.tcl FORCE
	@mkdir -p $$(dir $$@)
	-@cd $(CURDIR) && LEVEL=$(1) CORNER=$(2) HANDOFF=$(HANDOFF) \
		LAYOUT_SHA256=$$$$(sha256sum $(HANDOFF_BUILD)/$(1)/final.def | cut -d ' ' -f 1) \
		SIGNOFF_DIR=$(HANDOFF_SIGNOFF_$(1)) READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
		/usr/bin/time -f "$(1) $(2) %e s %M KB" -a -o $(HANDOFF)/readback/times.txt \
		sta -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl > $$@ 2>&1
endef

$(foreach level,$(LEVELS),$(foreach corner,$(READBACK_CORNERS),$(eval $(call handoff_readback,$(level),$(corner)))))

handoff-readback: $(READBACK_LOGS)
	@failed=0; for log in $(READBACK_LOGS); do \
		grep '^READBACK ' $$log || tail -5 $$log; \
		[ $$(grep -c '^READBACK PASS ' $$log) -eq 3 ] && [ $$(grep -c '^READBACK ' $$log) -eq 3 ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "handoff-readback: PASS"; else echo "handoff-readback: FAIL"; exit 1; fi

# SELF TEST
# The slice's nominal SPEF, handed over as its slow corner's, must fail the
# read-back on both capacitance and setup.
READBACK_SELFTEST := build/checks/selftest/readback
READBACK_SELFTEST_VIEWS := $(READBACK_SELFTEST)/views/$(PARTITION)

.PHONY: handoff-readback-selftest
handoff-readback-selftest: $(call handoff_views,$(PARTITION))
	@rm -rf $(READBACK_SELFTEST) && mkdir -p $(READBACK_SELFTEST_VIEWS) $(READBACK_SELFTEST)/views/readback
	@for view in $(PARTITION).v $(PARTITION)_func.sdc; do \
		ln -s $(abspath $(HANDOFF))/$(PARTITION)/$$view $(READBACK_SELFTEST_VIEWS)/; done
	@ln -s $(abspath $(HANDOFF))/$(PARTITION)/$(PARTITION).typ.spef $(READBACK_SELFTEST_VIEWS)/$(PARTITION).slow.spef
	@if cd $(CURDIR) && LEVEL=$(PARTITION) CORNER=slow HANDOFF=$(READBACK_SELFTEST)/views \
			LAYOUT_SHA256=$$(sha256sum $(HANDOFF_BUILD)/$(PARTITION)/final.def | cut -d ' ' -f 1) \
			SIGNOFF_DIR=$(HANDOFF_SIGNOFF_$(PARTITION)) READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
			sta -no_splash -threads $(THREADS) -exit scripts/handoff_readback.tcl > $(READBACK_SELFTEST)/readback.log 2>&1; then \
		echo "handoff-readback-selftest: FAIL the nominal SPEF passed"; exit 1; fi
	@for expected in 'READBACK FAIL $(PARTITION) slow setup' 'READBACK FAIL $(PARTITION) slow capacitance'; do \
		grep -q -F "$$expected" $(READBACK_SELFTEST)/readback.log || { tail -5 $(READBACK_SELFTEST)/readback.log; \
			echo "handoff-readback-selftest: FAIL no '$$expected'"; exit 1; }; \
	done
	@grep '^READBACK ' $(READBACK_SELFTEST)/readback.log
	@echo "handoff-readback-selftest: the nominal SPEF failed as expected"
