# ============================================================================
# cone_hold.tcl : hold cells in the input cone of each lane port group
# ============================================================================
# Reads a database of the lane (CONE_ODB) and walks forward from the ports of
# each input group through every cell but a flop, to the first flops, and
# counts the hold cells (hold<N>, inserted by hold repair) that it passes,
# with their cell count and the number of flops reached. The walk covers the
# whole cone, which a path report cut at a path count does not. Writes
# CONE_REPORT.

read_db $::env(CONE_ODB)
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set groups {
    issue     {iss_* rst_n}
    load      {ld_valid ld_data* ld_present}
    st_credit {st_credit}
}

set report [open $::env(CONE_REPORT) w]
puts $report "Hold cells in the input cone of each lane port group: [file tail $::env(CONE_ODB)]"
puts $report [format "%-10s %6s %10s %10s %14s" Group Ports Flops "Hold cells" "Cone cells"]
foreach {group patterns} $groups {
    set frontier {}
    set ports 0
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
                incr ports
                break
            }
        }
    }
    if {!$ports} {
        error "no port of the group $group"
    }
    set seen {}
    set flops {}
    set hold 0
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[[$inst getMaster] isBlock] || [scan_is_flop $inst]} {
                    dict set flops $name 1
                    continue
                }
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[regexp {^hold[0-9]+$} $name]} {
                    incr hold
                }
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    puts $report [format "%-10s %6d %10d %10d %14d" $group $ports [dict size $flops] $hold [dict size $seen]]
}
close $report
puts "cone report: $::env(CONE_REPORT)"
