# Antenna diodes at the SRAMs' edges.
#
# check_antennas reads an SRAM input as the gate area of its LEF and leaves out the macro's own
# wire from the pin to its gates, which takes up to 41% of the technology LEF's cumulative limit
# (ANTENNAMAXAREACAR 82.4 of 200).
# A driver inside the macro joins the block's wiring only at the pin. So a net into an SRAM
# input, and a net from an SRAM output to the gates that it drives, can break the ratio in the
# GDS while check_antennas passes. An sg13g2_antennanp goes to the nearest free site beside:
#   - each SRAM signal input driven by logic or a clock buffer, and
#   - each standard-cell input driven by an SRAM output.
# An SRAM input held by a tie cell gets none: the tie cell is its driver, joined on the same
# metal, and the script checks that it stands within 100 um of the pin (the halo is 20 um).
# With the SRAM input's own wire at 82.4 at most and about 1 per um of minimum-width Metal2,
# such a net stays under the limit of 200 even before its tie cell joins, unless its route is
# far longer than the distance. The strict antenna check on the GDS (make check-antenna)
# judges every net.
#
# Each target pin gets a diode of its own. macro_diodes adds one only where no diode of the
# target's net, not yet counted for another target, lies within macro_diode_radius of the pin,
# so a later stage that splits a net or moves a pin calls it again and gets diodes for the new
# targets alone. New diodes are placed at the pin and returned; the caller legalizes them.

set macro_diode_master sg13g2_antennanp
set macro_diode_radius 60.0
set macro_diode_reach 80.0
set macro_tie_reach 100.0

proc macro_diode_distance {box_a box_b dbu} {
    set dx [expr {abs([$box_a xCenter] - [$box_b xCenter])}]
    set dy [expr {abs([$box_a yCenter] - [$box_b yCenter])}]
    return [expr {double($dx + $dy) / $dbu}]
}

# Signal inputs that want a diode beside them
proc macro_diode_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            set io [[$term getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lappend targets $term
            } elseif {$io eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {![$master isBlock] && [$load isInputSignal] && [$master getName] ne $::macro_diode_master} {
                        lappend targets $load
                    }
                }
            }
        }
    }
    return $targets
}

# An SRAM input held by a tie cell, which must stand within macro_tie_reach of the pin
proc macro_diode_tied {term dbu} {
    set drivers {}
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        }
    }
    if {[llength $drivers] != 1 || ![string match "sg13g2_tie*" [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        return 0
    }
    set reach [macro_diode_distance [$term getBBox] [[lindex $drivers 0] getBBox] $dbu]
    if {$reach > $::macro_tie_reach} {
        error "macro_diodes: tie cell of [[$term getInst] getName]/[[$term getMTerm] getName] stands $reach um from the pin"
    }
    return 1
}

proc macro_diodes {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set site_width [$master getWidth]
    set row_height [$master getHeight]

    # Next free diode name
    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $index} {
            set index [expr {$number + 1}]
        }
    }

    # Targets by net, less those held by a tie cell
    set tied 0
    set by_net [dict create]
    foreach term [macro_diode_targets $block] {
        if {[macro_diode_tied $term $dbu]} {
            incr tied
            continue
        }
        dict lappend by_net [[$term getNet] getName] $term
    }

    # Diodes already on a net serve its targets, nearest pairs first, one target each
    set added {}
    set present 0
    dict for {name terms} $by_net {
        set net [[lindex $terms 0] getNet]
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::macro_diode_master} {
                lappend diodes $other
            }
        }
        set pairs {}
        foreach term $terms {
            foreach diode $diodes {
                set distance [macro_diode_distance [$term getBBox] [$diode getBBox] $dbu]
                if {$distance <= $::macro_diode_radius} {
                    lappend pairs [list $distance $term $diode]
                }
            }
        }
        set served [dict create]
        set used [dict create]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance term diode
            if {![dict exists $served $term] && ![dict exists $used $diode]} {
                dict set served $term 1
                dict set used $diode 1
                incr present
            }
        }

        # New diode at each pin left unserved. SRAM pins lie on the macro's bottom edge, so the
        # diode starts one row below it, and the legalizer takes it to the nearest free site.
        foreach term $terms {
            if {[dict exists $served $term]} {
                continue
            }
            set pin [$term getBBox]
            set inst [odb::dbInst_create $block $master macro_diode_$index]
            incr index
            set x [expr {[$pin xCenter] - $site_width / 2}]
            set y [expr {[$pin yMin] - $row_height}]
            if {![[[$term getInst] getMaster] isBlock]} {
                set y [$pin yMin]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            lappend added $inst
        }
    }
    puts [format "macro_diodes: %d diodes added, %d targets already with one, %d SRAM inputs held by a tie cell" \
        [llength $added] $present $tied]
    return $added
}

# Legalize the new diodes with every other cell held where it stands
proc macro_diodes_legalize {added} {
    if {[llength $added] == 0} {
        return
    }
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Distance from each target pin to the nearest diode of its net, after legalization. The
# 20 um halo keeps rows away from the SRAMs, so a diode at an SRAM pin stands 20 um or more
# from it, and rows crowded by the diodes of neighbouring pins take some further: a target
# without a diode within macro_diode_reach stops the stage. Diodes of this
# script that serve no target, because a repair moved their pin to another net, stay where
# they are as a load of their net and are counted.
proc macro_diodes_report {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $report w]
    puts $channel "# target net distance_um (from the SRAM input or SRAM-driven gate to the nearest diode of its net)"
    set worst 0.0
    set count 0
    set serving [dict create]
    foreach term [macro_diode_targets $block] {
        if {[macro_diode_tied $term $dbu]} {
            continue
        }
        set net [$term getNet]
        set best 1e9
        set nearest ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::macro_diode_master} {
                set distance [macro_diode_distance [$term getBBox] [$other getBBox] $dbu]
                if {$distance < $best} {
                    set best $distance
                    set nearest [[$other getInst] getName]
                }
            }
        }
        dict set serving $nearest 1
        set worst [expr {max($worst, $best)}]
        incr count
        puts $channel [format "%s/%s %s %.2f" [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] $best]
    }
    set idle 0
    foreach inst [$block getInsts] {
        if {[string match macro_diode_* [$inst getName]] && ![dict exists $serving [$inst getName]]} {
            incr idle
        }
    }
    puts $channel "# $idle diodes of flow/macro_diodes.tcl nearest to no target"
    close $channel
    puts [format "macro_diodes: %d targets, nearest diode at most %.2f um away; %d diodes nearest to no target" \
        $count $worst $idle]
    if {$worst > $::macro_diode_reach} {
        error "macro_diodes: a target's nearest diode stands $worst um away, beyond $::macro_diode_reach um"
    }
}
