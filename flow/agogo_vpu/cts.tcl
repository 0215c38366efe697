# ============================================================================
# cts.tcl : cluster clock trunk, column taps and tree roots
# ============================================================================

source [file join [file dirname [info script]] .. common clock.tcl]

source [file join [file dirname [info script]] legalise.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# gated nets below a net
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set gated [clock_gate_output [$iterm getInst]]
        if {$gated ne ""} {
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------
# The core clock is the clock of the lanes' clock pins. Its other sinks are
# the spine's registers and clock gates.
set lane_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend lane_pins $iterm
        }
    }
}
if {![llength $lane_pins]} {
    utl::error FLW 971 "no hardened block with a clock pin"
}
set clock_net [[lindex $lane_pins 0] getNet]
set clock_port [lindex [$clock_net getBTerms] 0]
foreach iterm $lane_pins {
    if {[$iterm getNet] ne $clock_net} {
        utl::error FLW 972 "[$iterm getName] is not on clock net [$clock_net getName]"
    }
}
if {$clock_port eq ""} {
    utl::error FLW 973 "clock net [$clock_net getName] has no port"
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# The registers of one scoreboard slot's clock gate span about 113 um of
# the spine. Below one gate, the tree builder's leaves and the post-tree
# leaf split still left 26 to 30 clock pins at 90 to 100 ps of slew at TT
# (sign-off's limit 60 ps). A gate whose registers span more than the reach
# below gets one copy of itself for each square of that size that holds
# its registers, at their centre, on the same clock, enable and test enable
# nets, so that each copy's tree stays within about 30 um of its loads.
# A gate that drives another gate or a hardened block keeps its loads.
set clone_reach [expr {30 * $dbu}]
set clone_gates 0
set clone_cells 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    set gated [clock_gate_output $gate]
    if {$gated eq ""} {
        continue
    }
    set loads {}
    set plain 1
    foreach load [$gated getITerms] {
        if {[$load getIoType] ne "INPUT"} {
            continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [clock_gate_output $inst] ne "" || [is_buffer $inst]} {
            set plain 0
            break
        }
        lappend loads [list {*}[iterm_location $load] $load]
    }
    if {!$plain || [llength $loads] < 2} {
        continue
    }
    set xs [lmap l $loads {lindex $l 0}]
    set ys [lmap l $loads {lindex $l 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    if {[tcl::mathfunc::max {*}$xs] - $x0 <= $clone_reach && [tcl::mathfunc::max {*}$ys] - $y0 <= $clone_reach} {
        continue
    }
    set squares {}
    foreach load $loads {
        lassign $load x y
        dict lappend squares [list [expr {($x - $x0) / $clone_reach}] [expr {($y - $y0) / $clone_reach}]] $load
    }
    if {[dict size $squares] < 2} {
        continue
    }
    # The square with the most registers stays on the gate itself.
    set order [lsort -integer -decreasing -index 1 [lmap {key group} $squares {list $key [llength $group]}]]
    set index 0
    foreach item [lrange $order 1 end] {
        set group [dict get $squares [lindex $item 0]]
        set x [expr {round(double([tcl::mathop::+ {*}[lmap l $group {lindex $l 0}]]) / [llength $group])}]
        set y [expr {round(double([tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]]) / [llength $group])}]
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        set net  [odb::dbNet_create $block "[$gate getName]_copy${index}_gclk"]
        $net setSigType CLOCK
        foreach pin [$gate getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set twin [$copy findITerm [[$pin getMTerm] getName]]
            if {[$pin getNet] eq $gated} {
                $twin connect $net
            } else {
                $twin connect [$pin getNet]
            }
        }
        foreach load $group {
            set pin [lindex $load 2]
            $pin disconnect
            $pin connect $net
        }
        $copy setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
        $copy setPlacementStatus PLACED
        incr index
        incr clone_cells
    }
    incr clone_gates
}
utl::info FLW 976 "$clone_gates clock gates with loads over more than 30 um copied $clone_cells times"

set gates     {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[clock_gate_output $inst] ne ""} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
utl::info FLW 974 "clock [$clock_net getName]: [llength $lane_pins] lane pins,\
    [llength $gates] clock gates, [llength $registers] registers"

# ----------------------------------------------------------------------------
# Lane columns and spine
# ----------------------------------------------------------------------------
# A column is a north and a south lane whose clock pins share an x position.
# Every lane's clock pin sits on its spine-facing edge.
set columns      {}
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
foreach iterm $lane_pins {
    lassign [iterm_location $iterm] x y
    dict lappend columns $x $iterm
    set outline [[$iterm getInst] getBBox]
    if {abs($y - [$outline yMax]) < abs($y - [$outline yMin])} {
        set spine_bottom [expr {max($spine_bottom, [$outline yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$outline yMin])}]
    }
}
set column_x [lsort -integer [dict keys $columns]]
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]

# column nearest a spine sink
proc nearest_column {x column_x} {
    set best 0
    for {set c 1} {$c < [llength $column_x]} {incr c} {
        if {abs($x - [lindex $column_x $c]) < abs($x - [lindex $column_x $best])} {
            set best $c
        }
    }
    return $best
}

set column_registers {}
set column_gates     {}
foreach iterm $registers {
    dict lappend column_registers [nearest_column [lindex [iterm_location $iterm] 0] $column_x] $iterm
}
foreach iterm $gates {
    dict lappend column_gates [nearest_column [lindex [iterm_location $iterm] 0] $column_x] $iterm
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The clock pin sits at the centre of the south edge, which with an odd
# number of columns lies under the middle south lane, not at a channel.
# Global routing gives the vertical layers over a lane no capacity, so the
# trunk could not cross that lane on M7 as planned: in the routed tops it
# ran along the south edge to the channel west of the lane and up it. The
# first buffer therefore stands at the foot of that channel, about 58 um
# from the pin (the strip south of the lanes holds no row), and drives the
# channel and the spine to the second buffer at the spine centre.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer   BUFx12_ASAP7_75t_L
set lane_buffer  BUFx8_ASAP7_75t_L
set root_buffer  BUFx8_ASAP7_75t_L

set port_box [$clock_port getBBox]
set trunk_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set lane_master [[ord::get_db] findMaster vpu_lane]
set pitch       [expr {round($::env(TOP_LANE_PITCH) * $dbu)}]
set lane_x0     [expr {round($::env(TOP_LANE_X0) * $dbu)}]
set column      [expr {int(($trunk_x - $lane_x0) / $pitch)}]
set channel_x   [expr {$lane_x0 + $column * $pitch - ($pitch - [$lane_master getWidth]) / 2}]
set foot_y      [expr {round($::env(TOP_SOUTH_ROW_Y) * $dbu)}]
set buffer [clock_buffer_insert clock_trunk_pin $trunk_buffer $channel_x $foot_y $clock_net {}]
set buffer [clock_buffer_insert clock_trunk_centre $trunk_buffer $trunk_x $spine_centre \
    [[buffer_pin $buffer output] getNet] {}]
set centre_net [[buffer_pin $buffer output] getNet]

# spine branches
# Every column's tap is the same number of buffers from the spine centre,
# spaced evenly along the spine, at most 60 um apart.
set reach  [expr {60 * $dbu}]
set stages 1
foreach x $column_x {
    set stages [expr {max($stages, int(ceil(abs($x - $trunk_x) / double($reach))))}]
}

set taps {}
for {set c 0} {$c < [llength $column_x]} {incr c} {
    set x0  [lindex $column_x $c]
    set net $centre_net
    for {set stage 1} {$stage < $stages} {incr stage} {
        set x [expr {$trunk_x + ($x0 - $trunk_x) * $stage / $stages}]
        set buffer [clock_buffer_insert clock_spine_${c}_$stage $tap_buffer $x $spine_centre $net {}]
        set net [[buffer_pin $buffer output] getNet]
    }
    set buffer [clock_buffer_insert clock_tap_$c $tap_buffer $x0 $spine_centre $net {}]
    lappend taps [[buffer_pin $buffer output] getNet]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each tap drives its two lanes' clock pins through a buffer at the pin,
# and one root for the column's registers and one for its clock gates. The
# tree builder grows the trees below the roots; the post-tree step balances
# them against the lanes.
set tree_nets {}
set height [[[ord::get_db] findMaster $lane_buffer] getHeight]
for {set c 0} {$c < [llength $column_x]} {incr c} {
    set tap_net [lindex $taps $c]
    foreach iterm [dict get $columns [lindex $column_x $c]] {
        lassign [iterm_location $iterm] x y
        if {$y < $spine_centre} {
            set y [expr {$spine_bottom + $dbu}]
        } else {
            set y [expr {$spine_top - $dbu - $height}]
        }
        clock_buffer_insert clock_[[$iterm getInst] getName] $lane_buffer $x $y $tap_net [list $iterm]
    }
    foreach {kind sinks} [list registers $column_registers gates $column_gates] {
        if {![dict exists $sinks $c]} {
            continue
        }
        set root [clock_buffer_insert clock_${kind}_$c $root_buffer [lindex $column_x $c] $spine_centre \
            $tap_net [dict get $sinks $c]]
        lappend tree_nets [[buffer_pin $root output] getNet]
    }
}

# ----------------------------------------------------------------------------
# Tree builder nets
# ----------------------------------------------------------------------------
# The builder gets the roots' nets and every gated net, or it would buffer
# the trunk again. A gated net that is not listed gets no tree. The other
# clocks keep the stock tree from their ports.
foreach iterm $gates {
    set gated [clock_gate_output [$iterm getInst]]
    lappend tree_nets $gated {*}[gated_nets $gated]
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq $clock_net} {
            continue
        }
        lappend tree_nets [$bterm getNet] {*}[gated_nets [$bterm getNet]]
    }
}
set names [lmap net $tree_nets {$net getName}]
utl::info FLW 975 "[llength $taps] taps from [$clock_port getName]; tree builder on [llength $names] nets"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $names " "]]]
