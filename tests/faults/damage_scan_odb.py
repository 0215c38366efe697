#!/usr/bin/env python3
# ============================================================================
# damage_scan_odb.py : writes a database with broken scan chains
# ============================================================================

import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__, *sys.argv[1:]])

LINK_MODES = ("si-tie", "se-tie", "swap")
CHAIN_MODES = ("cross", "sync-end")

modes = sys.argv[3].split(",") if len(sys.argv) == 4 else []
if not modes or any(mode not in LINK_MODES + CHAIN_MODES for mode in modes):
    print(f"usage: damage_scan_odb.py SOURCE TARGET MODE[,MODE...], modes {', '.join(LINK_MODES + CHAIN_MODES)}")
    sys.exit(1)
source, target = sys.argv[1:3]

database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Chain links
# ----------------------------------------------------------------------------
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def previous_flop(inst):
    """The scan flop that drives an SI, through buffers, or None."""
    net = inst.findITerm("SI").getNet()
    for _ in range(16):
        driver = net.getFirstOutput() if net else None
        if driver is None:
            return None
        source = driver.getInst()
        if is_scan_flop(source) and driver.getMTerm().getName() == "QN":
            return source
        if not source.getMaster().getName().startswith(("BUF", "HB")):
            return None
        net = source.findITerm("A").getNet()
    return None


def scan_loads(net):
    """SI pins and scan output buffers that a net reaches through buffers."""
    loads = []
    frontier = [net] if net else []
    while frontier:
        for iterm in frontier.pop().getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                loads.append(iterm)
            elif inst.getName().startswith("scan_out_buffer") and pin == "A":
                loads.append(iterm)
            elif inst.getMaster().getName().startswith(("BUF", "HB")) and pin == "A":
                output = inst.findITerm("Y").getNet()
                if output:
                    frontier.append(output)
    return loads


def next_flop(inst):
    for iterm in scan_loads(inst.findITerm("QN").getNet()):
        if is_scan_flop(iterm.getInst()):
            return iterm.getInst()
    return None


def chain_head(inst):
    seen = set()
    while previous_flop(inst) is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        inst = previous_flop(inst)
    return inst.getName()


def reconnect(pin, net):
    pin.disconnect()
    pin.connect(net)


def tie_low_net():
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TIELO"):
            net = inst.findITerm("L").getNet()
            if net:
                return net
    tie = odb.dbInst_create(block, database.findMaster("TIELOx1_ASAP7_75t_R"), "damage_tie")
    net = odb.dbNet_create(block, "damage_tie_low")
    tie.findITerm("L").connect(net)
    return net


# Flops whose SI comes from another scan flop's QN sit inside a chain.
linked = [i for i in sorted(block.getInsts(), key=lambda i: i.getName())
          if is_scan_flop(i) and previous_flop(i) is not None]
if len(linked) < 2:
    print("FAIL: no chain link to damage")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Damage of whole chains
# ----------------------------------------------------------------------------
def cross():
    """Swaps the scan inputs of a ring_clk flop and a clk flop."""
    ring = [i for i in linked if i.getName().startswith("u_ring_station.")]
    core = [i for i in linked if not i.getName().startswith("u_ring_station.")]
    if not ring or not core:
        print("FAIL: no ring_clk and clk chain links to cross")
        sys.exit(1)
    first, second = ring[len(ring) // 2], core[len(core) // 2]
    first_net, second_net = first.findITerm("SI").getNet(), second.findITerm("SI").getNet()
    reconnect(first.findITerm("SI"), second_net)
    reconnect(second.findITerm("SI"), first_net)
    return f"SI of {first.getName()} and {second.getName()} crossed"


def sync_end():
    """Moves a synchronizer's first stage to the end of its chain."""
    stages = [i for i in linked if "_sync.stage1" in i.getName() and next_flop(i) is not None]
    if not stages:
        print("FAIL: no synchronizer stage inside a chain")
        sys.exit(1)
    stage = stages[0]
    last = stage
    while next_flop(last) is not None:
        last = next_flop(last)
    out_net = last.findITerm("QN").getNet()
    buffers = [i for i in scan_loads(out_net) if not is_scan_flop(i.getInst())]
    if len(buffers) != 1:
        print(f"FAIL: {len(buffers)} scan output buffers after {last.getName()}")
        sys.exit(1)
    reconnect(next_flop(stage).findITerm("SI"), stage.findITerm("SI").getNet())
    reconnect(stage.findITerm("SI"), out_net)
    reconnect(buffers[0], stage.findITerm("QN").getNet())
    return f"{stage.getName()} moved after {last.getName()}, to the end of its chain"


# ----------------------------------------------------------------------------
# Damage of single links
# ----------------------------------------------------------------------------
# Each damage takes a flop in a chain of its own, from half way along the
# list of names.
link_modes = [m for m in modes if m in LINK_MODES]
victims = []
heads = []
for inst in linked[len(linked) // 2:] + linked[:len(linked) // 2]:
    if len(victims) == len(link_modes):
        break
    head = chain_head(inst)
    if head not in heads:
        heads.append(head)
        victims.append(inst)
if len(victims) < len(link_modes):
    print(f"FAIL: {len(victims)} chains to damage, {len(link_modes)} needed")
    sys.exit(1)


def damage_link(mode, victim):
    if mode == "si-tie":
        reconnect(victim.findITerm("SI"), tie_low_net())
        return f"SI of {victim.getName()} tied low"
    if mode == "se-tie":
        reconnect(victim.findITerm("SE"), tie_low_net())
        return f"SE of {victim.getName()} tied low"
    following = next_flop(victim)
    if following is None:
        print(f"FAIL: {victim.getName()} has no next flop to swap with")
        sys.exit(1)
    first_net, second_net = victim.findITerm("SI").getNet(), following.findITerm("SI").getNet()
    reconnect(victim.findITerm("SI"), second_net)
    reconnect(following.findITerm("SI"), first_net)
    return f"SI of {victim.getName()} and {following.getName()} swapped"


# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------
for mode in modes:
    if mode == "cross":
        print(f"damaged: {cross()}")
    elif mode == "sync-end":
        print(f"damaged: {sync_end()}")
for mode, victim, head in zip(link_modes, victims, heads):
    print(f"damaged: {damage_link(mode, victim)}, in the chain from {head}")

odb.write_db(database, target)
print(f"written: {target}")
