# ============================================================================
# cts.tcl : lane clock tree preparation
# ============================================================================

# The tree builder would put the banks on a macro tree of their own and
# clock them well ahead of the flops. Their clock pins leave the net here
# and join the register tree once it is built.
set ::lane_bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend ::lane_bank_clock_pins $iterm
        $iterm disconnect
    }
}
utl::info FLW 941 "[llength $::lane_bank_clock_pins] bank clock pins held off the tree"
