# Tools of each flow step. Nothing outside tools/ names them.
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
CHECK_RUN = openroad -exit

# The layout program's tree builder spends skew on timing unless a limit bounds it.
export TREE_TOOL_OPTIONS = -max_skew 0.15

# Endpoints whose function differs between two netlists of one level
CHANGES_RUN = python3 tools/changed_points.py
