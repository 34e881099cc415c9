# Signal pins of the loaded block in order along each edge
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box yMax] == [$die yMax]} {
                set edge north
                set along $x
            } else {
                error "pin [$term getName] does not touch the die edge"
            }
            lappend pins [list $edge $along [[$box getTechLayer] getName] $x $y [$term getName]]
        }
    }
}

set order [open $view/edge_smoother.pins w]
puts $order "# Pin order of edge_smoother, written by views/pin_order.tcl"
puts $order "# edge layer x_um y_um pin, west and east from south to north, south and north from west to east"
foreach edge {west north east south} {
    foreach pin [lsort -index 1 -integer [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along layer x y name
        puts $order [format "%-5s %-6s %9.3f %9.3f %s" $edge $layer [expr {$x / $unit}] [expr {$y / $unit}] $name]
    }
}
close $order
