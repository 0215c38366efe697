# ============================================================================
# eco.tcl : post-route repair of the routed database and its new route
# ============================================================================
# Reads the routed database (5_3_fillcell.odb), extracts its parasitics and
# measures slew and capacitance against Liberty's and the SDC's limits, and
# setup and hold at every corner. Fanout is not counted here: the timer's
# fanout count (sta::max_fanout_violation_count) crashed on the routed lane;
# sign-off's electrical check judges it.
# With nothing to repair, the routed database is written on unchanged. Else
# repair_design and repair_timing run on the routed parasitics, only new and
# resized cells are legalised, and the design is routed again from a new
# global route with the platform's route settings (its detailed route as
# long as the flow's own). The routed result is written before it is
# extracted: OpenRCX's extraction rewrites the wires that it reads, and a
# database written after it lost the router's minimum-area patches (on a
# small block, 1,374 minimum-area and 955 short markers in a later
# check_drc, against none before). The result is kept only if the router
# leaves no violation, every net is routed and no slew, capacitance or
# timing figure is worse; otherwise the routed database stands and the log
# says why. Hold is repaired to ECO_HOLD_MARGIN (0 ps by default), a change
# of more than 100 cells (ECO_MAX_CELLS) is refused, and the detailed route
# stops after 64 passes (ECO_DR_END_ITER). ECO_ROUTE = 0 measures only.
#
# Writes 5_4_eco.odb, 5_4_eco_cells.rpt (every cell added, removed or
# resized) and 5_4_eco.rpt (figures before and after).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

# load_design leaves every cell free. Without the flow's list, repair_design
# drove a 100 um net with an HB1xp67 (412 ps of slew at SS).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set out     $results/5_4_eco.odb
set routed_db $results/5_4_eco_routed.odb
file delete -force $routed_db
set cells_rpt [open $reports/5_4_eco_cells.rpt w]
set eco_rpt   [open $reports/5_4_eco.rpt w]

proc eco_say {text} {
    puts $::eco_rpt $text
    utl::info FLW 960 $text
}

# routed parasitics
proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/5_4_eco_$tag.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# figures of the current database
proc eco_figures {} {
    sta::find_timing 1
    set figures [dict create \
        setup_ps [expr {[sta::worst_slack_cmd max] * 1e12}] \
        hold_ps  [expr {[sta::worst_slack_cmd min] * 1e12}] \
        slew     [sta::max_slew_violation_count] \
        cap      [sta::max_capacitance_violation_count]]
    return $figures
}

proc eco_line {tag figures} {
    return [format "%s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d pins" $tag \
        [dict get $figures setup_ps] [dict get $figures hold_ps] [dict get $figures slew] \
        [dict get $figures cap]]
}

set_propagated_clock [all_clocks]
eco_extract before
set before [eco_figures]
eco_say [eco_line "routed database" $before]

# Hold is repaired to 0 here, not to the flow's margin, so that only real
# misses get buffers.
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
# A change of more cells than this is refused before it is routed: a forced
# test with 1,488 hold buffers on the routed lane made the detailed route
# diverge (459,213 markers at 40% of its first pass).
set max_cells [expr {[env_var_exists_and_non_empty ECO_MAX_CELLS] ? $::env(ECO_MAX_CELLS) : 100}]
# The detailed route of a change stops after this many passes (the router's
# own default); markers left then reject the change.
set end_iter [expr {[env_var_exists_and_non_empty ECO_DR_END_ITER] ? $::env(ECO_DR_END_ITER) : 64}]
set need [expr {[dict get $before setup_ps] < 0 || [dict get $before hold_ps] < 0 ||
                [dict get $before slew] || [dict get $before cap]}]
if {[env_var_exists_and_non_empty ECO_FORCE_HOLD_MARGIN]} {
    # Stage test only: ask hold repair for more margin than the flow, so
    # that the repair and the route have work to do.
    set hold_margin $::env(ECO_FORCE_HOLD_MARGIN)
    set need 1
    eco_say "stage test: hold margin $hold_margin ps forced"
}

# ECO_ROUTE = 0 leaves the routed database with its misses.
if {$need && [env_var_equals ECO_ROUTE 0] && ![env_var_exists_and_non_empty ECO_FORCE_HOLD_MARGIN]} {
    eco_say "change not made: ECO_ROUTE is 0, so the routed database is kept with its misses"
    puts $cells_rpt "# no change"
    close $cells_rpt
    close $eco_rpt
    file copy -force $results/5_3_fillcell.odb $out
    exit
}

if {!$need} {
    eco_say "nothing to repair: 0 cells added, 0 resized; the routed database is kept"
    puts $cells_rpt "# no change"
    close $cells_rpt
    close $eco_rpt
    file copy -force $results/5_3_fillcell.odb $out
    exit
}

# Any error in the change leaves the routed database as the stage's result,
# with the error in the log and the report.
set failed [catch {
    # ----------------------------------------------------------------------------
    # Repair
    # ----------------------------------------------------------------------------
    set masters {}
    set places  {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places  [$inst getName] [$inst getLocation]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }

    remove_fillers
    # The route of a change moves routed slews by up to about 60 ps on the
    # top's long load distribution nets, so pins near the limit are
    # buffered with the margin of the flow's global route stage.
    set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 30}]
    set cap_margin  [expr {[env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 10}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    if {[dict get $before setup_ps] < 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
    }
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

    # Only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # changed cells and their nets
    set added   0
    set resized 0
    set moved   0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            puts $cells_rpt "added    $name [[$inst getMaster] getName]"
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts $cells_rpt "resized  $name [dict get $masters $name] -> [[$inst getMaster] getName]"
            incr resized
        } elseif {[dict get $places $name] ne [$inst getLocation]} {
            puts $cells_rpt "moved    $name [[$inst getMaster] getName]"
            incr moved
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Filler cells are taken out before the repair and put back after the
    # route; they are not listed.
    set fillers [expr {[env_var_exists_and_non_empty FILL_CELLS] ? $::env(FILL_CELLS) : {}}]
    set removed 0
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL" && [lsearch -glob $fillers $master] < 0 &&
            [[[ord::get_db] findMaster $master] getType] ne "CORE_SPACER"} {
            puts $cells_rpt "removed  $name $master"
            incr removed
        }
    }
    # Nets whose pins changed without a changed cell: a removed buffer's ends,
    # and any new net.
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
            dict set touched $name $net
        }
    }
    # The change is routed again as a whole, from a new global route. With
    # only the touched nets' wires removed, the detailed router took every
    # net's stored guides and routed them over their own wires: a forced
    # test that added 2 cells reached 471,097 markers at 40% of the first
    # pass, against 8,904 at the end of the flow's own first pass.
    set wires 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    eco_say "$added cells added, $resized resized, $moved moved, $removed removed; [dict size $touched] nets touched, wires of all $wires routed nets removed"
    if {$added + $resized + $removed > $max_cells} {
        error "[expr {$added + $resized + $removed}] changed cells, more than $max_cells to be routed here"
    }

    set access_args {}
    foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[env_var_exists_and_non_empty $var]} {
            lappend access_args $flag $::env($var)
        }
    }
    pin_access {*}$access_args
    # the flow's layer adjustment and signal and clock layer ranges
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)

    # ----------------------------------------------------------------------------
    # Incremental detailed route
    # ----------------------------------------------------------------------------
    set drc_rpt $reports/5_4_eco_drc.rpt
    set args [list -output_drc $drc_rpt -verbose 1]
    lappend args -droute_end_iter $end_iter
    foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                        OR_SEED -or_seed OR_K -or_k} {
        if {[env_var_exists_and_non_empty $var]} {
            lappend args $flag $::env($var)
        }
    }
    file delete -force $drc_rpt
    detailed_route {*}$args

    set markers 0
    if {[file exists $drc_rpt]} {
        set f [open $drc_rpt]
        foreach line [split [read $f] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $f
    }
    set routed [design_is_routed]
    if {[env_var_exists_and_non_empty FILL_CELLS]} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    # written before the extraction, which rewrites the wires
    orfs_write_db $routed_db

    eco_extract after
    set after [eco_figures]
    eco_say [eco_line "after the change" $after]
    eco_say "router markers $markers, every net routed: [expr {$routed ? "yes" : "no"}]"
} error]
if {$failed} {
    eco_say "change failed ($error): the routed database is kept"
    catch {close $cells_rpt}
    close $eco_rpt
    file copy -force $results/5_3_fillcell.odb $out
    exit
}
close $cells_rpt

# A change that leaves more slew or capacitance misses than it found, or a
# hold or setup miss that the routed database did not have, is refused.
set worse {}
foreach key {slew cap} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
    }
}
foreach key {setup_ps hold_ps} {
    if {[dict get $after $key] < 0 && [dict get $after $key] < [dict get $before $key]} {
        lappend worse "$key [format %.1f [dict get $before $key]] -> [format %.1f [dict get $after $key]]"
    }
}
if {$markers || !$routed || [llength $worse]} {
    if {[llength $worse]} {
        eco_say "worse after the change: [join $worse {, }]"
    }
    eco_say "change rejected: the routed database is kept"
    close $eco_rpt
    file copy -force $results/5_3_fillcell.odb $out
    exit
}
eco_say "change kept"
close $eco_rpt
file rename -force $routed_db $out
