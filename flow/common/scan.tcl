# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc scan_is_flop {inst} {
    regexp {^(DFFHQN|SDFH)x[0-9]_ASAP7} [[$inst getMaster] getName]
}

# Instance and input pin that pass a signal straight on (buffers, inverters
# and the clock input of a clock gate), or nothing.
proc scan_pass_input {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [$inst findITerm A]
    }
    return ""
}

# The port at the root of a flop's clock, through buffers and clock gates.
proc scan_clock_root {flop} {
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [scan_pass_input [$driver getInst]]
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# A synchroniser's first stage: a flop whose D comes from a flop on another
# clock. A chain must not end there, or the crossing check sees a second load.
proc scan_is_sync_first_stage {flop} {
    set iterm [$flop findITerm D]
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[scan_is_flop $source]} {
            return [expr {[scan_clock_root $source] ne [scan_clock_root $flop]}]
        }
        set iterm [scan_pass_input $source]
        if {$iterm eq ""} {
            return 0
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage,
# under the same name, with SE on the scan enable port. SI stays open until
# the chains are stitched after placement.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            utl::error FLW 901 "no scan twin for $master"
        }

        set name [$inst getName]
        set connections {}
        foreach pin {D CLK QN} {
            dict set connections $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $connections {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    utl::info FLW 902 "scan swap: $swapped flops now SDFH, SE on $enable_port"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Orders points {x y item} along a serpentine in bands of the given height,
# from the bottom up on the left half of their span and down again on the
# right, so that a chain starts and ends near the same edge.
proc scan_serpentine_points {points band} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]

    set up   {}
    set down {}
    foreach point $points {
        lassign $point x y item
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $row $key $item]
        } else {
            lappend down [list $row [expr {-$key}] $item]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
        lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Orders flops so that those behind one clock net (the root or one clock
# gate) follow each other: the gated branches of the tree are not balanced
# closely, and a chain that hops between them at every flop needs a hold
# buffer at almost every hop. The groups follow the serpentine by their
# centres, the flops of a group by their own places.
proc scan_serpentine {flops band} {
    set groups {}
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
    }
    set centres {}
    dict for {name members} $groups {
        set x 0
        set y 0
        foreach flop $members {
            lassign [$flop getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
    }
    set order {}
    foreach name [scan_serpentine_points $centres $band] {
        set points [lmap flop [dict get $groups $name] {concat [$flop getLocation] [list $flop]}]
        lappend order {*}[scan_serpentine_points $points $band]
    }
    return $order
}

# Connects one chain: scan_in port to the first SI, each QN to the next SI,
# the last QN through a buffer to the scan_out port. The tie that held the
# output low in the RTL is removed.
proc scan_connect_chain {flops in_port out_port buffer_master} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set last [lindex $flops end]
    if {[scan_is_sync_first_stage $last]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 $last]
    }

    set previous [[$block findBTerm $in_port] getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }

    set name   "scan_out_buffer_[string map {[ _ ] {}} $out_port]"
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin  [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    utl::info FLW 903 "scan chain $in_port -> $out_port: [llength $flops] flops"
}
