.PHONY: exception-report exception-report-selftest

# TIMING EXCEPTIONS
# The endpoints that each exception of the top covers in each mode, on the final
# layout with the slice's timing views.
exception-report:
	@$(CHECK_ENV) CHECK_RUN='$(CHECK_RUN)' scripts/exception_report --out $(CHECK_OUT)/exceptions

# SELF TEST
# Constraints without a single exception, and constraints that are not there.
exception-report-selftest:
	$(call expect_failure,CHECK_RUN='$(CHECK_RUN)' scripts/exception_report --modes func \
		--sdc func=tests/cases/exception_report_none.sdc --out $(CHECK_OUT)/selftest/exceptions_none,exceptions_none,no exceptions found)
	$(call expect_failure,CHECK_RUN='$(CHECK_RUN)' scripts/exception_report --modes func \
		--sdc func=tests/cases/exception_report_absent.sdc --out $(CHECK_OUT)/selftest/exceptions_absent,exceptions_absent,FAIL missing input .*exception_report_absent.sdc)
