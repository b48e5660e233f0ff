source [file join [file dirname [info script]] load.tcl]

# VIEWS FOR THE TOP
# The outline, pins and blockages come from the floorplan and grid; timing comes
# from the latest placed stage, one corner a session so that each view keeps its own
# clock-to-output.
set view $::env(VIEW)
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

    # Only the supply straps, which are pins, use TopMetal1: take it out of the
    # blockages so that the top's straps can land on them.
    set file [open $out_dir/$level.lef]
    set text [read $file]
    close $file
    set obs [string first "\n  OBS" $text]
    set blockages [string range $text $obs end]
    regsub -all {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $blockages {} blockages
    set text [string range $text 0 [expr {$obs - 1}]]$blockages
    set file [open $out_dir/$level.lef w]
    puts -nonewline $file $text
    close $file
} else {
    if {[string match final* [file tail $input]]} {
        extract_parasitics -ext_model_file $rcx_rules
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -corner $view $out_dir/$level.$view.lib
}
