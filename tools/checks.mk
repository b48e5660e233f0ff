# Tools of the project's own checks. Each command reads its inputs from the
# environment that the check script sets.

# four-state simulation: file list $SOURCES, top $BENCH
CHECK_SIM_RUN = poppy sim --threads $${THREADS:-2} -nospecify +define+FUNCTIONAL -f $$SOURCES --top $$BENCH

# OpenROAD-command sessions: Tcl script $SCRIPT
CHECK_TIMER_RUN = laypnr -exit $$SCRIPT

# Global route overflow from the router's own reports
include tools/route_overflow.mk
