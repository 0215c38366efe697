# ============================================================================
# post_cts.tcl : bank clocks, port budgets and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] .. common clock.tcl]

# constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)

# bank clock pins
# A bank's two clock pins load 50 fF, as much as a hundred flops, so each
# bank gets a buffer of its own beside its pins. It is fed from the tree
# buffer near the bank whose output arrival puts the bank 35 ps ahead of the
# mean register at the slow corner. The tree's levels are some 50 ps apart,
# so four rounds of measurement then move a late bank to an earlier feed
# and slow an early one by a smaller buffer.
set corner   [lindex $::env(CORNERS) 0]
set mean     [expr {[dict get [lindex [::clock_arrival::measure clk] 2] $corner] * 1e12}]
set lead     35.0
set arrivals [clock_buffer_arrivals clk $corner]
set block    [ord::get_db_block]
set sizes    {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
              BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

set banks {}
foreach iterm $::lane_bank_clock_pins {
    dict lappend banks [[$iterm getInst] getName] $iterm
}
set feeds {}
set index 0
dict for {bank pins} $banks {
    lassign [iterm_location [lindex $pins 0]] x y
    set master [[ord::get_db] findMaster [lindex $sizes 0]]
    set buffer [odb::dbInst_create $block $master "bank_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "bank_clock_$index"]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    set outline [[[lindex $pins 0] getInst] getBBox]
    if {$x <= [$outline xMin]} {
        set x [expr {$x - [$master getWidth] - 500}]
    } else {
        set x [expr {$x + 500}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[[clock_buffer_near $arrivals [expr {$mean - $lead - 20.0}] $x $y] \
        findITerm Y] getNet]
    dict set feeds $bank [list $buffer 0]
    incr index
}

set clock_pins {}
foreach pin [get_pins -hierarchical */rclk] {
    dict set clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
}

for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    dict for {bank feed} $feeds {
        lassign $feed buffer size
        set pin     [dict get $clock_pins "[string map {\\ {}} $bank]/rclk"]
        set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
        set error   [expr {$mean - $arrival - $lead}]
        set source  [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$error < -8.0} {
            set source_arrival [expr {[dict get [::clock_arrival::at_vertex \
                [lindex [[get_pins "[[$source getInst] getName]/Y"] vertices] 0] rise] clk $corner] * 1e12}]
            lassign [$buffer getLocation] x y
            set earlier [clock_buffer_near $arrivals [expr {$source_arrival + $error}] $x $y]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$earlier findITerm Y] getNet]
        } elseif {$error > 8.0 && $size < [llength $sizes] - 1} {
            incr size
            $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
        }
        dict set feeds $bank [list $buffer $size]
    }
}
utl::info FLW 942 "[dict size $feeds] bank clock buffers fed for a lead of $lead ps on [format %.1f $mean] ps"
global_connect
estimate_parasitics -placement
report_bank_clock_lead clk

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_bank_clock_lead clk
report_tns
report_wns
report_worst_slack -min
