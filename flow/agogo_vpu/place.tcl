# ============================================================================
# place.tcl : spine port registers and scan chains after global placement
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common scan.tcl]
source [file join $common place.tcl]
source [file join $common pins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spine_bottom [format %.2f [expr {$::env(TOP_SOUTH_ROW_Y) + [lane_height]}]]
set spine_top    [format %.2f [expr {$spine_bottom + $::env(TOP_SPINE_HEIGHT)}]]
set core_left    [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# west port registers
# The registers behind the west ports stay within 40 um of the west edge,
# inside the spine, so that the 440 ps left of the load budget covers the
# wire from the pin.
set west_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(seq_|lsu_|rst_n)} [$bterm getName]]} {
        lappend west_ports [$bterm getName]
    }
}
move_into_box west_ports [boundary_cells $west_ports] \
    [list $core_left $spine_bottom [expr {$core_left + 40.0}] $spine_top]

# ----------------------------------------------------------------------------
# Cells over the lanes
# ----------------------------------------------------------------------------
# Global placement leaves some cells over a lane or in the edge strips,
# where no row is, mostly ring station cells drawn to the north pins.
# Legalised only after the repair step, they moved up to 95 um and left
# their nets over the slew limit. They go to the nearest spine edge now,
# ahead of repair.
set spine_low  [expr {round($spine_bottom * $dbu)}]
set spine_high [expr {round($spine_top * $dbu)}]
set row_step   [expr {round(0.27 * $dbu)}]
set lane_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend lane_spans [list [$box xMin] [$box xMax]]
    }
}
set lane_spans [lsort -unique -integer -index 0 $lane_spans]
set channels {}
for {set column 1} {$column < [llength $lane_spans]} {incr column} {
    lappend channels [list [lindex $lane_spans [expr {$column - 1}] 1] [lindex $lane_spans $column 0]]
}
set stranded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cy >= $spine_low && $cy < $spine_high} {
        continue
    }
    set in_channel 0
    foreach channel $channels {
        if {$cx > [lindex $channel 0] && $cx < [lindex $channel 1]} {
            set in_channel 1
        }
    }
    if {$in_channel} {
        continue
    }
    if {$cy >= $spine_high} {
        set y [expr {$spine_high - [$master getHeight] - 2 * $row_step}]
    } else {
        set y [expr {$spine_low + 2 * $row_step}]
    }
    $inst setLocation [$box xMin] $y
    incr stranded
}
utl::info FLW 914 "$stranded cells over the lanes moved to the spine edges"

# scan chains
# The chains after the lanes' own (four a lane) hold the spine's flops: all
# but the last on clk, split by x, and the last on ring_clk. Each starts and
# ends at its pins on the north edge.
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
        incr lanes
    }
}
set chains      [llength [get_ports scan_in*]]
set ring_chain  [expr {$chains - 1}]
set first_chain [expr {4 * $lanes}]
set core_chains [expr {$ring_chain - $first_chain}]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [scan_clock_root $inst] {
        clk      { lappend core_flops [list [lindex [$inst getLocation] 0] $inst] }
        ring_clk { lappend ring_flops $inst }
        default  { utl::error FLW 951 "[$inst getName] has no clock root among the clock ports" }
    }
}

set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
set band  [expr {round(2.7 * $dbu)}]
for {set part 0} {$part < $core_chains} {incr part} {
    set chain   [expr {$first_chain + $part}]
    set first   [expr {$part * $count / $core_chains}]
    set last    [expr {($part + 1) * $count / $core_chains - 1}]
    set members [lmap item [lrange $core_flops $first $last] {lindex $item 1}]
    scan_connect_chain [scan_serpentine $members $band] "scan_in\[$chain\]" "scan_out\[$chain\]" \
        BUFx2_ASAP7_75t_L
}
scan_connect_chain [scan_serpentine $ring_flops $band] "scan_in\[$ring_chain\]" \
    "scan_out\[$ring_chain\]" BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# North port buffers
# ----------------------------------------------------------------------------
# The ring and scan pins stand on the north edge above the channels between
# the north lanes (pins.tcl). Each port gets one buffer in the top rows of
# its channel, under its pin, so that the pin's wire is short and the long
# wire down the channel to the spine is driven by a cell of the design. In
# the first frozen-outline run the pins stood above lane 0 with their
# buffers in the spine's top rows, and global routing took the pin wires
# around the lane (up to 240 um). The pin's net is kept from repair.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set row_step  [expr {round(0.27 * $dbu)}]
set site_step [expr {round(0.054 * $dbu)}]
set north_top [expr {round(($spine_top + [lane_height]) * $dbu) - $row_step}]
set lane_step [expr {round($::env(TOP_LANE_PITCH) * $dbu)}]
set lane_x0   [expr {round($::env(TOP_LANE_X0) * $dbu)}]
set lane_dx   [[[ord::get_db] findMaster vpu_lane] getWidth]
set moved 0
set placed_in [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(ring_|scan_)} [$bterm getName]] || [$bterm getName] eq "ring_clk"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set sinks [$net getITerms]
        set cell  [[lindex $sinks 0] getInst]
        if {[llength $sinks] != 1 || [scan_pass_input $cell] eq "" || [scan_is_flop $cell]} {
            set cell [odb::dbInst_create $block $port_master "north_port_[string map {[ _ ] {}} [$bterm getName]]"]
            set inner [odb::dbNet_create $block "north_port_[string map {[ _ ] {}} [$bterm getName]]_net"]
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $inner
            }
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $inner
        }
    } else {
        set driver [$net getFirstOutput]
        set cell   [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
        if {$cell eq "" || [scan_pass_input $cell] eq "" || [llength [$net getITerms]] != 1} {
            set cell [odb::dbInst_create $block $port_master "north_port_[string map {[ _ ] {}} [$bterm getName]]"]
            set inner [odb::dbNet_create $block "north_port_[string map {[ _ ] {}} [$bterm getName]]_net"]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$cell findITerm A] connect $inner
            [$cell findITerm Y] connect $net
        }
    }
    $net setDoNotTouch 1
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    dict lappend placed_in [expr {round(double($pin_x - $lane_x0) / $lane_step)}] [list $pin_x $cell]
    incr moved
}
# Within a channel the buffers fill its top rows from the west, in the order
# of their pins.
dict for {channel cells} $placed_in {
    set right [expr {$lane_x0 + $channel * $lane_step}]
    set left  [expr {$right - ($lane_step - $lane_dx) + $site_step}]
    set x     $left
    set y     $north_top
    foreach item [lsort -integer -index 0 $cells] {
        set cell  [lindex $item 1]
        set width [[$cell getMaster] getWidth]
        if {$x + $width > $right - $site_step} {
            set x $left
            set y [expr {$y - $row_step}]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set x [expr {$x + $width + $site_step}]
    }
}
utl::info FLW 913 "north ports: $moved buffers in the channels' top rows"

# supplies of the buffers added since the grid
global_connect
