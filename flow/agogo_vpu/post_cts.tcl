# ============================================================================
# post_cts.tcl : tree balance, port budgets and repair after the cluster tree
# ============================================================================

set common [file join [file dirname [info script]] .. common]
source [file join $common clock.tcl]
source [file join $common place.tcl]

global_connect

# constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)

set block  [ord::get_db_block]
set corner [lindex $::env(CORNERS) 0]

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------
# The tree builder leaves the small trees behind the clock gates unclustered:
# in the first frozen-outline run one scoreboard gate's leaf buffer drove 19
# flops over 62 um, and 63 clock pins saw up to 103 ps of slew at TT (limit
# 60 ps). A leaf whose loads span more than the reach below is split by x
# into groups of at most 12 loads, each within half the reach in x and in
# y, and each group after the first gets a copy of the leaf buffer on the
# same input net, at the group's centre. No stage is added, so the gate's
# arrival stays about where it was; the balance below measures it again. The second frozen-outline trial left
# 30 pins at up to 99.9 ps: their leaf also fed one of the tree builder's
# dummy loads, and a leaf with a buffer among its loads was not split.
set leaf_reach [expr {30 * [$block getDbUnitsPerMicron]}]
set leaf_most  12
set leaf_nets  0
set leaf_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set leaf  [$driver getInst]
    set input [[buffer_pin $leaf input] getNet]
    set loads {}
    set plain 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            set plain 0
            break
        }
        # A buffer that drives nothing is the tree builder's dummy load
        # (clkload*) and counts as a load; one that drives a net is a stage.
        if {[is_buffer $load]} {
            set below [[buffer_pin $load output] getNet]
            if {$below ne "NULL" && [llength [$below getITerms]] > 1} {
                set plain 0
                break
            }
        }
        lappend loads [list {*}[iterm_location $iterm] $iterm]
    }
    if {!$plain || [llength $loads] < 2 || $input eq "NULL"} {
        continue
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $leaf_reach} {
        continue
    }
    set groups {}
    set group  {}
    foreach load [lsort -integer -index 0 $loads] {
        if {[llength $group]} {
            set gy [lmap l [concat $group [list $load]] {lindex $l 1}]
            if {[llength $group] >= $leaf_most ||
                [lindex $load 0] - [lindex $group 0 0] > $leaf_reach / 2 ||
                [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy] > $leaf_reach / 2} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    lappend groups $group
    if {[llength $groups] < 2} {
        continue
    }
    incr leaf_nets
    set index 0
    foreach group [lrange $groups 1 end] {
        set x [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap l $group {lindex $l 0}]]) / [llength $group]}]]}]
        set y [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}[lmap l $group {lindex $l 1}]]) / [llength $group]}]]}]
        clock_buffer_insert "[$leaf getName]_split$index" [[$leaf getMaster] getName] $x $y $input \
            [lmap l $group {lindex $l 2}]
        incr index
        incr leaf_cells
    }
}
utl::info FLW 984 "$leaf_nets wide clock leaves split with $leaf_cells copies of their buffers"

# ----------------------------------------------------------------------------
# Balance groups
# ----------------------------------------------------------------------------
# A group is a place where the tree can be slowed: a lane's buffer, the root
# of a column's registers or a clock gate, each with the registers below it.
# Every group is brought to one arrival at the slow corner, a lane by its
# clock pin plus the centre of the latency in its timing view.
set ::register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set ::register_pins [[sta::sta_to_db_pin $pin] getName] $pin
}

# registers and clock gate inputs below a net
proc clock_tree_walk {net} {
    set registers {}
    set gates     {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::register_pins [$iterm getName]]} {
            lappend registers [dict get $::register_pins [$iterm getName]]
        } elseif {[is_buffer $inst]} {
            set output [[buffer_pin $inst output] getNet]
            if {$output ne "NULL"} {
                lassign [clock_tree_walk $output] below_registers below_gates
                lappend registers {*}$below_registers
                lappend gates {*}$below_gates
            }
        } elseif {[clock_gate_output $inst] ne ""} {
            lappend gates $iterm
        }
    }
    return [list $registers $gates]
}

# lanes
# Each lane's clock pin is driven by its buffer on a column's tap net.
set ::groups     {}
set taps         {}
set lane_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set buffer  [[[$iterm getNet] getFirstOutput] getInst]
        set head    [buffer_pin $buffer input]
        set pin     [get_pins [string map {\\ {}} [$iterm getName]]]
        set clock   [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]
        set latency [block_clock_latency $corner [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        dict set ::groups [$iterm getName] [dict create head $head tap [$head getNet] lane $pin \
            latency [expr {[tcl::mathop::+ {*}$latency] / 2.0}] chain {}]
        dict set taps [[$head getNet] getName] [$head getNet]
        dict set lane_buffers [$buffer getName] 1
    }
}

# register roots and clock gates
set gate_roots {}
dict for {name tap} $taps {
    foreach iterm [$tap getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![is_buffer $inst] || [dict exists $lane_buffers [$inst getName]]} {
            continue
        }
        lassign [clock_tree_walk [[buffer_pin $inst output] getNet]] registers gates
        if {[llength $registers]} {
            dict set ::groups [$inst getName] [dict create head $iterm tap $tap registers $registers chain {}]
        }
        if {[llength $gates]} {
            lappend gate_roots [$inst getName]
        }
        foreach gate $gates {
            lassign [clock_tree_walk [clock_gate_output [$gate getInst]]] registers
            dict set ::groups [[$gate getInst] getName] [dict create head $gate tap $tap registers $registers \
                chain {}]
        }
    }
}

proc pin_arrival {pin clock corner} {
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner] * 1e12}]
}

# A group's lead on the common target (0 but for the capture registers).
proc group_offset {name} {
    if {[dict exists $::groups $name offset]} {
        return [dict get $::groups $name offset]
    }
    return 0.0
}

proc group_arrivals {clock corner} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {name group} $::groups {
        if {[dict exists $group lane]} {
            set arrival [expr {[pin_arrival [dict get $group lane] $clock $corner] + [dict get $group latency]}]
        } else {
            set total 0.0
            foreach pin [dict get $group registers] {
                set total [expr {$total + [pin_arrival $pin $clock $corner]}]
            }
            set arrival [expr {$total / [llength [dict get $group registers]]}]
        }
        dict set arrivals $name $arrival
    }
    return $arrivals
}

# tree as built
# The port registers are those of the functional ports; scan_en reaches
# every register.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "CLOCK" && ![string match scan_* [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set port_registers {}
foreach inst [boundary_cells $ports] {
    foreach iterm [$inst getITerms] {
        if {[dict exists $::register_pins [$iterm getName]]} {
            lappend port_registers [dict get $::register_pins [$iterm getName]]
        }
    }
}
report_cluster_clock $clock $corner $port_registers

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
# The delay is added in buffers of the tree's own kind, so that the balance
# follows the lanes' trees across corners. One adds about 18 ps at the slow
# corner; a group within half of that is left alone.
set ::delay_buffer BUFx2_ASAP7_75t_L
set ::delay_count  0
set ::delay_live   0
set step           18.0
set tolerance      [expr {$step / 2}]

# delay buffer at an input pin
proc delay_insert {iterm} {
    lassign [iterm_location $iterm] x y
    incr ::delay_live
    return [clock_buffer_insert clock_delay_[incr ::delay_count] $::delay_buffer $x $y [$iterm getNet] \
        [list $iterm]]
}

proc delay_add {name} {
    set buffer [delay_insert [dict get $::groups $name head]]
    dict set ::groups $name chain [linsert [dict get $::groups $name chain] end $buffer]
}

proc delay_remove {name} {
    set head   [dict get $::groups $name head]
    set buffer [lindex [dict get $::groups $name chain] end]
    set net    [$head getNet]
    $head disconnect
    $head connect [[buffer_pin $buffer input] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict set ::groups $name chain [lrange [dict get $::groups $name chain] 0 end-1]
    incr ::delay_live -1
}

# unloaded buffers up the tree
proc remove_unloaded {net} {
    while {![llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]} {
        set driver [[$net getFirstOutput] getInst]
        set input  [[buffer_pin $driver input] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# ----------------------------------------------------------------------------
# Load/store capture registers
# ----------------------------------------------------------------------------
# The registers that capture the lsu_ld_* inputs and lsu_st_ready have a
# minimum input delay of 0 against the reference register (design
# specification, section 7.2), and their input path is one buffer and at
# most a few gates. A port path gets no clock reconvergence credit between
# the reference register and the capturing one, so at FF the reference's
# early arrival (5% derate) meets the capture's late one, about 29 ps
# apart at the same mean arrival. Clocked with the other registers, the
# capture registers then needed up to 170 ps of hold cells (at SS) on
# paths whose setup they share. They are therefore balanced capture_lead
# ps before the others at the slow corner, about half of that at FF, which
# their setup can spare: their budget is 440 ps and their own path is
# under 150 ps. The lead stays below sign-off's 62.5 ps limit for port
# registers against the mean. The registers of the column roots get a
# root of their own on their column's tap; a clock gate whose registers
# all capture such an input takes the lead as it is. The enables of clock
# gates are not captures: their gate's clock comes from the gate's tree.
set capture_lead  40.0
set capture_ports {lsu_ld_valid lsu_ld_data* lsu_ld_mask* lsu_st_ready}

# registers whose data inputs the ports reach through logic, at most six
# cells deep
proc capture_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    set frontier {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                lappend frontier [$bterm getNet]
                break
            }
        }
    }
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
                    continue
                }
                if {[scan_is_flop $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

set captures {}
foreach inst [capture_registers $capture_ports] {
    foreach iterm [$inst getITerms] {
        if {[dict exists $::register_pins [$iterm getName]]} {
            dict set captures [dict get $::register_pins [$iterm getName]] $iterm
        }
    }
}
if {![dict size $captures]} {
    utl::error FLW 985 "no register captures the load/store inputs"
}

set capture_roots 0
dict for {name group} $::groups {
    if {[dict exists $group lane]} {
        continue
    }
    set mine [lmap pin [dict get $group registers] {expr {[dict exists $captures $pin] ? $pin : [continue]}}]
    if {![llength $mine]} {
        continue
    }
    if {[llength $mine] == [llength [dict get $group registers]] &&
        [clock_gate_output [[dict get $group head] getInst]] ne ""} {
        dict set ::groups $name offset [expr {-$capture_lead}]
        utl::info FLW 986 [format "%s: %d capture registers, balanced %.1f ps early" $name [llength $mine] \
            $capture_lead]
        continue
    }
    # a root of their own on the group's tap, at their centre
    set x 0.0
    set y 0.0
    set old_nets {}
    set iterms [lmap pin $mine {dict get $captures $pin}]
    foreach iterm $iterms {
        lassign [iterm_location $iterm] ix iy
        set x [expr {$x + $ix / double([llength $iterms])}]
        set y [expr {$y + $iy / double([llength $iterms])}]
        lappend old_nets [$iterm getNet]
    }
    set root [clock_buffer_insert clock_captures_[incr capture_roots] BUFx8_ASAP7_75t_L $x $y [dict get $group tap] $iterms]
    foreach net [lsort -unique $old_nets] {
        remove_unloaded $net
    }
    set rest [lmap pin [dict get $group registers] {expr {[dict exists $captures $pin] ? [continue] : $pin}}]
    dict set ::groups $name registers $rest
    dict set ::groups [$root getName] [dict create head [buffer_pin $root input] tap [dict get $group tap] \
        registers $mine chain {} offset [expr {-$capture_lead}]]
    utl::info FLW 986 [format "%s: %d capture registers moved from %s, balanced %.1f ps early" \
        [$root getName] [llength $mine] $name $capture_lead]
}

# ----------------------------------------------------------------------------
# Early feeds
# ----------------------------------------------------------------------------
# A clock gate with a deep tree behind it can arrive after the lanes, which
# set the target. Such gates leave the gate tree for a buffer of their own
# on their column's tap, beside them, so that the tap keeps its load.
set early_buffer BUFx8_ASAP7_75t_L
set arrivals     [group_arrivals $clock $corner]
set target       -inf
dict for {name group} $::groups {
    if {[dict exists $group lane]} {
        set target [expr {max($target, [dict get $arrivals $name])}]
    }
}

set late {}
dict for {name group} $::groups {
    set head [dict get $group head]
    if {[dict get $arrivals $name] > $target + [group_offset $name] + $tolerance &&
        [$head getNet] ne [dict get $group tap]} {
        dict lappend late [[dict get $group tap] getName] $head
    }
}
set index 0
dict for {tap heads} $late {
    set feeds {}
    set x 0.0
    set y 0.0
    foreach head $heads {
        lappend feeds [$head getNet]
        lassign [iterm_location $head] head_x head_y
        set x [expr {$x + $head_x / double([llength $heads])}]
        set y [expr {$y + $head_y / double([llength $heads])}]
    }
    clock_buffer_insert clock_gates_early_[incr index] $early_buffer $x $y [$block findNet $tap] $heads
    foreach feed [lsort -unique $feeds] {
        remove_unloaded $feed
    }
    utl::info FLW 981 [format "%d clock gates after the lanes' %.1f ps fed early from %s" \
        [llength $heads] $target $tap]
}

# ----------------------------------------------------------------------------
# Shared delay
# ----------------------------------------------------------------------------
# The latest group sets the target. The gates that stay on a gate tree get
# the delay that they all need once, ahead of the tree's root.
set arrivals [group_arrivals $clock $corner]
# A group with a lead (the capture registers) does not set the target: one
# that arrives after its lead keeps its arrival.
set target   -inf
dict for {name arrival} $arrivals {
    if {[group_offset $name] == 0.0} {
        set target [expr {max($target, $arrival)}]
    }
}
foreach root $gate_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [clock_tree_walk [[buffer_pin $inst output] getNet]] registers gates
    if {![llength $gates]} {
        continue
    }
    set need inf
    foreach gate $gates {
        set gate_name [[$gate getInst] getName]
        set need [expr {min($need, $target + [group_offset $gate_name] - [dict get $arrivals $gate_name])}]
    }
    set count [expr {max(0, int(floor($need / $step)))}]
    for {set n 0} {$n < $count} {incr n} {
        delay_insert [buffer_pin $inst input]
    }
    utl::info FLW 982 [format "%s: %d gates need at least %.1f ps, %d delay buffers ahead of it" \
        $root [llength $gates] $need $count]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# Each group is padded up to the target in rounds of measurement.
for {set round 0} {$round < 6} {incr round} {
    set arrivals [group_arrivals $clock $corner]
    set changed 0
    set worst   0.0
    dict for {name group} $::groups {
        set error [expr {$target + [group_offset $name] - [dict get $arrivals $name]}]
        set worst [expr {max($worst, abs($error))}]
        if {$error > $tolerance} {
            for {set n [expr {max(1, round($error / $step))}]} {$n > 0} {incr n -1} {
                delay_add $name
            }
            incr changed
        } elseif {$error < -$tolerance && [llength [dict get $group chain]]} {
            for {set n [expr {min([llength [dict get $group chain]], max(1, round(-$error / $step)))}]} \
                {$n > 0} {incr n -1} {
                delay_remove $name
            }
            incr changed
        }
    }
    utl::info FLW 983 [format "round %d: target %.1f ps, %d groups within %.1f ps, %d changed, %d delay buffers" \
        $round $target [dict size $::groups] $worst $changed $::delay_live]
    if {!$changed} {
        break
    }
}
dict for {name group} $::groups {
    puts [format "  %-70s %7.1f ps  %2d delay buffers  lead %.1f ps" $name [dict get $arrivals $name] \
        [llength [dict get $group chain]] [expr {-[group_offset $name]}]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The SDC is read again so that the port budgets count from the balanced
# mean arrival.
read_sdc $::env(FLOW_SDC_FILE)

report_cluster_clock $clock $corner $port_registers

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    report_cluster_clock $clock $corner $port_registers
}
report_tns
report_wns
report_worst_slack -min
