# ============================================================================
# agogo_vpu.toml : sign-off configuration of the cluster top level
# ============================================================================
include  = ["signoff/agogo_vpu.limits.toml", "signoff/agogo_vpu.bumps.toml"]
design   = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[vars]
results = "build/agogo_vpu/results/asap7/agogo_vpu/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The RTL has the scan ports with the chains open. The flow swaps in scan
# flops and stitches the chains after synthesis.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "vpu_lane"
lef  = "build/vpu_lane/views/vpu_lane.lef"
gds  = "build/vpu_lane/views/vpu_lane.gds"
lib  = { slow = "build/vpu_lane/views/vpu_lane_slow.lib", fast = "build/vpu_lane/views/vpu_lane_fast.lib", typical = "build/vpu_lane/views/vpu_lane_typical.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/agogo_vpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agogo_vpu.sdc"]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_control_regs.ring_ack", "u_ring_station.ring_req"]
reason = "request and acknowledge of the control port handshake, each through a vpu_sync2"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the registered core reset reaches the ring side only through u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_control_regs.snap_flags", "u_control_regs.snap_op_count", "u_control_regs.snap_element_count"]
to     = ["u_ring_station.shadow_flags", "u_ring_station.shadow_op_count", "u_ring_station.shadow_element_count"]
reason = "the snapshot is held while the request is up, and the ring side loads it through a clock gate enabled by the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_station.ring_data", "u_ring_station.ring_select", "u_ring_station.ring_write"]
to     = ["u_control_regs.element_count", "u_control_regs.flags", "u_control_regs.op_count"]
reason = "the ring side holds its write while the request is up, and the core side applies it on the rising edge of the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The link ports keep their eight-lane width. With six lanes, element
# positions 6 and 7 of a beat are never read on loads and stay 0 on stores.
# seq_cmp_flags bit 3 is the divide-by-zero flag, which no operation raises,
# and bits 6 and 7 are reserved at 0.
[[allow]]
what   = "constant_output"
names  = [
    "lsu_st_data[192]", "lsu_st_data[193]", "lsu_st_data[194]", "lsu_st_data[195]", "lsu_st_data[196]", "lsu_st_data[197]",
    "lsu_st_data[198]", "lsu_st_data[199]", "lsu_st_data[200]", "lsu_st_data[201]", "lsu_st_data[202]", "lsu_st_data[203]",
    "lsu_st_data[204]", "lsu_st_data[205]", "lsu_st_data[206]", "lsu_st_data[207]", "lsu_st_data[208]", "lsu_st_data[209]",
    "lsu_st_data[210]", "lsu_st_data[211]", "lsu_st_data[212]", "lsu_st_data[213]", "lsu_st_data[214]", "lsu_st_data[215]",
    "lsu_st_data[216]", "lsu_st_data[217]", "lsu_st_data[218]", "lsu_st_data[219]", "lsu_st_data[220]", "lsu_st_data[221]",
    "lsu_st_data[222]", "lsu_st_data[223]", "lsu_st_data[224]", "lsu_st_data[225]", "lsu_st_data[226]", "lsu_st_data[227]",
    "lsu_st_data[228]", "lsu_st_data[229]", "lsu_st_data[230]", "lsu_st_data[231]", "lsu_st_data[232]", "lsu_st_data[233]",
    "lsu_st_data[234]", "lsu_st_data[235]", "lsu_st_data[236]", "lsu_st_data[237]", "lsu_st_data[238]", "lsu_st_data[239]",
    "lsu_st_data[240]", "lsu_st_data[241]", "lsu_st_data[242]", "lsu_st_data[243]", "lsu_st_data[244]", "lsu_st_data[245]",
    "lsu_st_data[246]", "lsu_st_data[247]", "lsu_st_data[248]", "lsu_st_data[249]", "lsu_st_data[250]", "lsu_st_data[251]",
    "lsu_st_data[252]", "lsu_st_data[253]", "lsu_st_data[254]", "lsu_st_data[255]",
    "lsu_st_mask[6]", "lsu_st_mask[7]",
    "seq_cmp_flags[3]", "seq_cmp_flags[6]", "seq_cmp_flags[7]",
]
reason = "element positions 6 and 7 of a store beat with six lanes, the divide-by-zero flag and the reserved flag bits"

[[allow]]
what   = "unread_input"
names  = [
    "lsu_ld_data[192]", "lsu_ld_data[193]", "lsu_ld_data[194]", "lsu_ld_data[195]", "lsu_ld_data[196]", "lsu_ld_data[197]",
    "lsu_ld_data[198]", "lsu_ld_data[199]", "lsu_ld_data[200]", "lsu_ld_data[201]", "lsu_ld_data[202]", "lsu_ld_data[203]",
    "lsu_ld_data[204]", "lsu_ld_data[205]", "lsu_ld_data[206]", "lsu_ld_data[207]", "lsu_ld_data[208]", "lsu_ld_data[209]",
    "lsu_ld_data[210]", "lsu_ld_data[211]", "lsu_ld_data[212]", "lsu_ld_data[213]", "lsu_ld_data[214]", "lsu_ld_data[215]",
    "lsu_ld_data[216]", "lsu_ld_data[217]", "lsu_ld_data[218]", "lsu_ld_data[219]", "lsu_ld_data[220]", "lsu_ld_data[221]",
    "lsu_ld_data[222]", "lsu_ld_data[223]", "lsu_ld_data[224]", "lsu_ld_data[225]", "lsu_ld_data[226]", "lsu_ld_data[227]",
    "lsu_ld_data[228]", "lsu_ld_data[229]", "lsu_ld_data[230]", "lsu_ld_data[231]", "lsu_ld_data[232]", "lsu_ld_data[233]",
    "lsu_ld_data[234]", "lsu_ld_data[235]", "lsu_ld_data[236]", "lsu_ld_data[237]", "lsu_ld_data[238]", "lsu_ld_data[239]",
    "lsu_ld_data[240]", "lsu_ld_data[241]", "lsu_ld_data[242]", "lsu_ld_data[243]", "lsu_ld_data[244]", "lsu_ld_data[245]",
    "lsu_ld_data[246]", "lsu_ld_data[247]", "lsu_ld_data[248]", "lsu_ld_data[249]", "lsu_ld_data[250]", "lsu_ld_data[251]",
    "lsu_ld_data[252]", "lsu_ld_data[253]", "lsu_ld_data[254]", "lsu_ld_data[255]",
    "lsu_ld_mask[6]", "lsu_ld_mask[7]",
]
reason = "element positions 6 and 7 of a load beat, which six lanes do not read"
