# ============================================================================
# pdn.tcl : cluster power grid, M8 and M9 mesh down to the lanes' M6 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cluster grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the spine and the channels; the lanes' own
# grid blocks those layers over them. M7 straps cross everything and meet
# the lanes' M6 straps. pdngen centres the first VSS strap of each layer at
# the core edge plus the offset; VDD follows at the spacing. The M8/M9 mesh carries the supply and its pins.
# The first routed run dropped 6.7% (VDD) and 13.7% (VSS) with straps of
# 1.6 um every 21.6 um. The mesh straps are now 2 um wide, the widest that
# M8 and M9 allow, every 6.4 um, with the 1.2 um that wide metal needs
# between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 at a pitch of 4.28 um, 115.56 / 27, so that every lane sees the same
# straps at the same place over its own M6 pins, with a VSS strap 0.8 um
# west and a VDD strap 0.8 um east of the lane's centre. Sign-off's drop
# analysis feeds each lane's whole current in at one node of its supply
# pins near the lane's centre. At the earlier 10.8 um pitch, which the
# 115.56 um lane pitch does not divide, the west lanes' centres happened to
# sit on M7 straps under M9 straps of their rail and read about 4 mV, and
# the others, 2 to 5 um from the nearest strap, 17 to 19 mV (2.75% against
# the top's 2.0% share).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 4.28 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants more space between V6 and between V8 cuts than pdngen's
# default arrays leave.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's M6 supply pins take vias from the M7 straps above them.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells vpu_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
