read_db $::env(GEOMETRY_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(GEOMETRY_OUT) w]

proc um {value} {
    return [format %.4f [expr {$value / $::units}]]
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        puts "Error: no net $name"
        exit 1
    }

    # SPECIAL WIRES AND VIAS
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $output "wire $name [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL" || $via eq ""} { set via [$box getBlockVia] }
            lassign [$box getViaXY] x y
            set cuts 0
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set cut [$layer getName]
                }
            }
            puts $output "via $name $cut [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $cuts"
        }
    }

    # SUPPLY PINS OF CELLS AND MACROS
    # The analysis runs current through the pins' own shapes too. Only the orientations that rows and
    # macros use are mapped.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set left [$box xMin]
        set bottom [$box yMin]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                switch $orient {
                    R0 {}
                    MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
                    MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
                    R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
                    default {
                        puts "Error: macro [$inst getName] has orientation $orient"
                        exit 1
                    }
                }
                puts $output "wire $name [$layer getName] [um [expr {$left + $x0}]] [um [expr {$bottom + $y0}]] [um [expr {$left + $x1}]] [um [expr {$bottom + $y1}]]"
            }
        }
    }
}
close $output
puts "geometry done"
