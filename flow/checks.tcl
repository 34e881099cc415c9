# Gate on the placed database: constraints that match, constrained endpoints, legal macros, joined supplies
source $::env(FLOW_DIR)/setup.tcl
set stage $::env(REPORT_STAGE)
read_db $out/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Every mode's constraints read without a warning, and leave no endpoint or input unconstrained
foreach mode {func shift capture} {
    utl::teeStringBegin
    read_sdc constraints/$mode.sdc
    set log [utl::teeStringEnd]
    foreach line [split $log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend failures "$mode constraints: $line"
        }
    }
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        lappend failures "$mode check_setup: [lindex [split $log "\n"] 0]"
    }
}

# Macros fixed, inside the core, on the manufacturing grid and clear of each other
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] != 9} {
    lappend failures "expected 9 macros, found [llength $macros]"
}

# Standard cells legal
utl::teeStringBegin
set illegal [catch {check_placement -verbose} message]
set log [utl::teeStringEnd]
if {$illegal} {
    lappend failures "check_placement: $message"
}

# Every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

set report [open $out/reports/${stage}_checks.txt w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report
puts "flow checks on $stage: [llength $failures] failures"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    exit 1
}
