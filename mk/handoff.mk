HANDOFF_BUILD ?= $(BUILD)
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

.PHONY: handoff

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
HANDOFF_INPUTS_$(TOP) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(PARTITION)/$(PARTITION).$(corner).lib)

define handoff_inputs
$(HANDOFF)/$(1)/inputs.stamp: $(HANDOFF_BUILD)/$(1)/final.odb flow/handoff.tcl flow/load.tcl flow/config/common.tcl \
		flow/sdc/$(1)_func.sdc flow/sdc/$(1)_shift.sdc tools/tools.mk $(HANDOFF_INPUTS_$(1)) FORCE
	$$(stamp)
endef

# SESSIONS
# One layout session for each corner, for each mode and for the netlists.
define handoff_session
	@mkdir -p $(HANDOFF)/$(1)/logs
	cd $(CURDIR) && LEVEL=$(1) FLOW_OUT=$(HANDOFF)/$(1) PARTITION_OUT=$(HANDOFF)/$(PARTITION) THREADS=$(THREADS) \
		INPUT=$(HANDOFF_BUILD)/$(1)/final.odb VIEW=$(2) CORNERS="$(3)" \
		/usr/bin/time -f "$(2) %e s %M KB" -a -o $(HANDOFF)/$(1)/logs/times.txt \
		$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF)/$(1)/logs/$(2).log; exit 1; }
endef

define handoff_corner
$(HANDOFF)/$(1)/$(1).$(2).lib $(HANDOFF)/$(1)/$(1).$(2).spef &: $(HANDOFF)/$(1)/inputs.stamp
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
