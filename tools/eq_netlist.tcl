set level $::env(LEVEL)

# PLACED DATABASE
read_db $::env(INPUT)

# NETLIST
# Fill and tap cells carry no logic and stay out of the netlist.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell isFiller] || [$cell getType] eq "CORE_WELLTAP"} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
