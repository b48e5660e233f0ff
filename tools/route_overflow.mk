# GLOBAL ROUTE OVERFLOW
# The router's own report of each route that detailed routing follows, from the
# logs of the detail route stage. The logs are read as they stand and never
# rebuilt, so ROUTE_OVERFLOW_ROOT may name another build folder.
ROUTE_OVERFLOW_ROOT ?= build
ROUTE_OVERFLOW_RUN = python3 tools/route_overflow.py
route_overflow_logs = $(foreach level,$(2),--log $(1)$(level) $(3) $(ROUTE_OVERFLOW_ROOT)/$(notdir $(4))/$(level)/logs/$(5))

.PHONY: route-overflow route-overflow-selftest

route-overflow:
	@$(ROUTE_OVERFLOW_RUN) $(call route_overflow_logs,,$(LEVELS),detail_route,$(BUILD),detail_route.log)

# SELF TEST
# Routes over capacity, an unread report, a full route that reports overflow and
# no markers, and a missing log must each fail with their own message; the clean
# case must pass.
ROUTE_OVERFLOW_CASES := tools/cases/route_overflow
ROUTE_OVERFLOW_SELFTEST := build/checks/route_overflow_selftest

define route_overflow_bad_case
	@if $(ROUTE_OVERFLOW_RUN) --log $(1) $(2) $(ROUTE_OVERFLOW_CASES)/$(1)/$(3) > $(ROUTE_OVERFLOW_SELFTEST)/$(1).log 2>&1; then \
		cat $(ROUTE_OVERFLOW_SELFTEST)/$(1).log; echo "route-overflow-selftest: FAIL the case $(1) passed"; exit 1; fi
	@grep -q -F '$(4)' $(ROUTE_OVERFLOW_SELFTEST)/$(1).log || { \
		cat $(ROUTE_OVERFLOW_SELFTEST)/$(1).log; echo "route-overflow-selftest: FAIL $(1) failed without '$(4)'"; exit 1; }
	@grep 'verdict=FAIL' $(ROUTE_OVERFLOW_SELFTEST)/$(1).log
endef

route-overflow-selftest:
	@mkdir -p $(ROUTE_OVERFLOW_SELFTEST)
	$(call route_overflow_bad_case,over,detail_route,detail_route.log,over_capacity=2 routes_over=1)
	$(call route_overflow_bad_case,unparsable,eco,eco.log,unread router line)
	$(call route_overflow_bad_case,carried_over,detail_route,detail_route.log,1 tracks over and stored no congestion markers)
	$(call route_overflow_bad_case,missing,eco,eco.log,verdict=FAIL missing log)
	@$(ROUTE_OVERFLOW_RUN) --log clean detail_route $(ROUTE_OVERFLOW_CASES)/clean/detail_route.log \
		|| { echo "route-overflow-selftest: FAIL the clean case failed"; exit 1; }
	@echo "route-overflow-selftest: the bad cases failed as expected"
