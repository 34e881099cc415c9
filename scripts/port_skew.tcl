# Clock insertion delay and port-register arrivals against the mean, one corner a session
set corner $::env(CORNER)
set database $::env(DATABASE)
set out $::env(CHECKS_OUT)
set limit 0.300
if {[info exists ::env(LIMIT_NS)]} {
    set limit $::env(LIMIT_NS)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros $::env(MACROS)

# Views of the corner
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
    error "unknown corner $corner"
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_views $corner].lib
}
read_db $database

# Functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Parasitics: the given SPEF, else extracted from the routed wires, else estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
    set spef $out/[file rootname [file tail $database]].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with the flow's rules"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Arrivals are nominal, because the OCV derates would only scale every figure by 5%
unset_timing_derate

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc is_macro {pin} {
    return [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]
}

# Register clock arrivals by clock, SRAM clock pins apart
set clock_of [dict create]
set register_arrival [dict create]
set sram_arrivals {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[is_macro $pin]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        dict set clock_of $name $clock
        dict set register_arrival $name [arrival $pin]
    }
}

# Functional and BIST clock pins of the SRAMs
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sram_arrivals [arrival $pin]
    }
}

# Port registers: D from a data input, or Q to an output
set held {clk pclk rst_n presetn scan_mode scan_en}
set inputs [get_ports [lmap port [all_inputs] {expr {[get_full_name $port] in $held ? [continue] : [get_full_name $port]}}]]
set port_of [dict create]
set side_of [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    dict set port_of $name [get_full_name [get_property $path startpoint]]
    dict set side_of $name in
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if {[$pin is_top_level_port] || [is_macro $pin]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $side_of $name] && [dict get $side_of $name] eq "in"} {
        dict set side_of $name both
    } elseif {![dict exists $side_of $name]} {
        dict set port_of $name [get_full_name [get_property $path endpoint]]
        dict set side_of $name out
    }
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Insertion delay table
set table [open $out/port_skew_[file rootname [file tail $database]]_$corner.txt w]
set header [format "port_skew corner %s, %s, parasitics %s, limit %.3f ns" $corner $database $parasitics $limit]
puts $header
puts $table $header
set line [format "%-6s %9s %8s %8s %8s" clock registers min mean max]
puts $line
puts $table $line
set mean_of [dict create]
foreach clock {clk pclk} {
    set values [dict values [dict filter $register_arrival script {name value} {expr {[dict get $clock_of $name] eq $clock}}]]
    if {![llength $values]} {
        error "no registers on $clock"
    }
    lassign [statistics $values] least mean most
    dict set mean_of $clock $mean
    set line [format "%-6s %9d %8.3f %8.3f %8.3f" $clock [llength $values] $least $mean $most]
    puts $line
    puts $table $line
}

# SRAM clock pins, reported only
if {[llength $sram_arrivals] != $::env(SRAM_CLOCK_PINS)} {
    error "[llength $sram_arrivals] SRAM clock pins on clk, not $::env(SRAM_CLOCK_PINS)"
}
lassign [statistics $sram_arrivals] least mean most
set line [format "%-6s %9d %8.3f %8.3f %8.3f  SRAM clock pins, mean %+.3f ns against the clk register mean" \
    SRAM [llength $sram_arrivals] $least $mean $most [expr {$mean - [dict get $mean_of clk]}]]
puts $line
puts $table $line

# Port registers against the mean of their clock
if {[dict size $side_of] == 0} {
    error "no port registers found"
}
puts $table [format "%-5s %-4s %8s %8s  %-40s %s" clock side arrival offset port register]
set misses 0
set worst 0.0
foreach name [lsort [dict keys $side_of]] {
    if {![dict exists $clock_of $name]} {
        error "port register $name is clocked by neither clk nor pclk"
    }
    set clock [dict get $clock_of $name]
    set offset [expr {[dict get $register_arrival $name] - [dict get $mean_of $clock]}]
    set line [format "%-5s %-4s %8.3f %+8.3f  %-40s %s" $clock [dict get $side_of $name] \
        [dict get $register_arrival $name] $offset [dict get $port_of $name] $name]
    puts $table $line
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_line $line
    }
    if {abs($offset) > $limit} {
        incr misses
        puts "MISS $line"
    }
}
close $table

puts [format "largest offset %+.3f ns: %s" $worst $worst_line]
if {$misses} {
    puts "port_skew $corner: FAIL $misses of [dict size $side_of] port registers more than $limit ns from the mean"
    exit 1
}
puts "port_skew $corner: PASS [dict size $side_of] port registers within $limit ns of the mean"
