# Netlist of a finished level, written from its DEF when the flow left none

foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Fill, decap and tap cells have no timing view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
