read_db $::env(STRAPS_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# TOPMETAL1 SHAPES
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        puts "Error: no net $name"
        exit 1
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} { continue }
            if {[[$box getTechLayer] getName] ne "TopMetal1"} { continue }
            puts [format "strap %s %.3f %.3f %.3f %.3f" $name \
                [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
}
puts "straps done"
