# Clock-tree steps that both levels share

# SRAM clock pins off the tree. The builder would put them on one macro tree with the clock
# gates, clustered across the whole die, and balance them with the registers instead of early.
proc disconnect_sram_clock_pins {} {
    set block [ord::get_db_block]
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend sram_pins $iterm
                $iterm disconnect
            }
        }
    }
    if {[llength $sram_pins] != $::env(SRAM_CLOCK_PINS)} {
        error "expected $::env(SRAM_CLOCK_PINS) SRAM clock pins, found [llength $sram_pins]"
    }
    return $sram_pins
}

# Tree buffers over the fanout limit. The builder's H-tree can give a gate's root buffer 16
# branches (in the derivative, one gradient engine's stage-5 gate). A twin of that buffer, fed
# from the same net and placed amid its half of the loads, takes the eastern half, so the
# depth of the branch stays the same.
proc twin_overloaded_clock_buffers {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            } elseif {[$iterm getIoType] eq "INPUT"} {
                lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
        if {[llength $loads] <= 8 || $driver eq {}} {
            continue
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        set loads [lsort -integer -index 0 $loads]
        set half [expr {[llength $loads] / 2}]
        set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
        set twin_net [odb::dbNet_create $block [$net getName]_twin]
        $twin_net setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $twin_net setNonDefaultRule [$net getNonDefaultRule]
        }
        set x 0
        set y 0
        foreach load [lrange $loads $half end] {
            set iterm [lindex $load 1]
            lassign [[$iterm getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            $iterm disconnect
            $iterm connect $twin_net
        }
        set count [expr {[llength $loads] - $half}]
        $twin setLocation [expr {$x / $count}] [expr {$y / $count}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        [$twin findITerm X] connect $twin_net
        puts "clock buffer [$buffer getName]: [llength $loads] loads, $count moved to [$twin getName]"
    }
}

# SRAM branch root beside the clk pin, fed from the port net ahead of the register tree
proc connect_sram_clock_root {sram_pins} {
    set block [ord::get_db_block]
    set sram_net [odb::dbNet_create $block sram_clk]
    $sram_net setSigType CLOCK
    foreach iterm $sram_pins {
        $iterm connect $sram_net
    }
    set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
    $sram_root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + [ord::microns_to_dbu 20]}]
    $sram_root setPlacementStatus PLACED
    [$sram_root findITerm A] connect [[$block findBTerm clk] getNet]
    [$sram_root findITerm X] connect $sram_net
}
