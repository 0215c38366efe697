# ============================================================================
# checks.tcl : constraint, macro and supply checks on a placed database
# ============================================================================

set failures {}
set report [open $::env(CHECK_REPORT) w]

proc note {text} {
    upvar #0 report report
    puts $text
    puts $report $text
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL: $text"
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Every warning while the constraints are read is a failure: an object
# query that matches nothing warns and returns an empty list.
utl::redirectStringBegin
set status [catch {read_sdc $::env(FLOW_SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
note $sdc_log
if {$status} {
    fail "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|not found} $line]} {
        fail "constraints: $line"
    }
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]
note "check_setup:\n$setup_log"
if {$setup_log ne ""} {
    fail "check_setup is not clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
            && [$inst getPlacementStatus] ne "FIXED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
note "macros: [llength $macros] checked"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells are legal only after detailed placement, so a database from global
# placement is held to placement status and cell centres in the core.
set unplaced 0
set outside  0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
        incr outside
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
if {$outside} {
    fail "$outside instances lie outside the core"
}
if {[regexp {^(3_5_|3_place|[4-6]_)} [file tail $::env(CHECK_ODB)]]} {
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "$open_supplies supply pins in all are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    note "checks: [llength $failures] failed"
    close $report
    exit 1
}
note "checks: all passed"
close $report
