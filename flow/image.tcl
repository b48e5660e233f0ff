set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/config/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
if {$::env(LEVEL) ne $partition} {
    read_lef [file normalize $::env(PARTITION_OUT)]/$partition.lef
}
read_def $::env(DEF)

# PICTURE
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
