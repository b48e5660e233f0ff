import re

# CONSTRAINTS THAT MATCH NOTHING
# The timer's warning in a layout session's log when an SDC command names an
# object that the design lacks, or has nothing left to act on.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (.*(not found|does nothing).*)")
