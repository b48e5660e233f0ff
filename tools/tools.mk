# Tools of each flow step. Nothing outside tools/ names them.
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
CHECK_RUN = openroad -exit

# The layout program's tree builder spends skew on timing unless a limit bounds it.
# A load ratio of 1.0 raises its slew aim at the leaves from 84 to 139 ps, which
# with buffers up to 1000 um apart keeps the slice's tree from its deep form.
export TREE_TOOL_OPTIONS = -max_skew 0.15 -load_ratio 1.0

# The layout program's hold repair also pads ends that meet the hold margin
# narrowly, unless told to pad only those that miss it.
export HOLD_TOOL_OPTIONS = -hold_missed_only

# Endpoints whose function differs between two netlists of one level
CHANGES_RUN = python3 tools/changed_points.py
