# ============================================================================
# place.tcl : boundary cells and placement bands
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

proc micron_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flops that capture an input port or drive an output port, with the
# buffers and inverters between them and the port.
proc boundary_cells {ports} {
    set block [ord::get_db_block]
    set found {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
                set next {}
                foreach net $frontier {
                    foreach iterm [$net getITerms] {
                        if {[$iterm getIoType] ne "INPUT"} {
                            continue
                        }
                        set inst [$iterm getInst]
                        if {[scan_is_flop $inst]} {
                            dict set found [$inst getName] $inst
                        } elseif {[scan_pass_input $inst] ne "" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
                            dict set found [$inst getName] $inst
                            lappend next [[$inst getFirstOutput] getNet]
                        }
                    }
                }
                set frontier $next
            }
        } else {
            for {set depth 0} {$depth < 3} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    break
                }
                set inst [$driver getInst]
                if {[scan_is_flop $inst]} {
                    dict set found [$inst getName] $inst
                    break
                }
                set input [scan_pass_input $inst]
                if {$input eq ""} {
                    break
                }
                dict set found [$inst getName] $inst
                set net [$input getNet]
            }
        }
    }
    return [dict values $found]
}

proc cell_area {cells} {
    set area 0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# Moves cells whose outline sticks out of the box to its nearest edge;
# detailed placement then legalises them there.
proc move_into_box {name cells box} {
    lassign [lmap value $box {micron_to_dbu $value}] left bottom right top
    set moved 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set master [$cell getMaster]
        set new_x [expr {min(max($x, $left), $right - [$master getWidth])}]
        set new_y [expr {min(max($y, $bottom), $top - [$master getHeight])}]
        if {$new_x != $x || $new_y != $y} {
            $cell setLocation $new_x $new_y
            incr moved
        }
    }
    utl::info FLW 912 "$name {$box}: $moved of [llength $cells] cells moved in"
}
