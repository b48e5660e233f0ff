# Tools of each flow step. Nothing outside tools/ names them.
SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
PICTURE_RUN = openroad -exit
CHECK_RUN = openroad -exit
