#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # The database API lives in OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-exit", "-no_splash", "-python", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
TARGETS = {
    "vpu_lane": {
        "utilisation_pct": (50.0, 68.0),
        "bank_channel_um": (8.0, 12.0),
        "bank_keepout_um": 0.5,
        "bank_top_gap_um": 1.0,
        "pin_layer": "M5",
        "pin_edge": "bottom",
        "clock_offset_um": 1.0,
        "chains": 4,
        "chain_flops": 1000,
    },
    "agogo_vpu": {
        "spine_density_pct": (5.0, 70.0),
        "lane_channel_um": 12.0,
        "spine_um": (45.0, 55.0),
        "lane_keepout_um": 0.5,
        "clock_layer": "M7",
        "west_layers": {"M4", "M6"},
        "north_layers": {"M3", "M5", "M7"},
        "clock_offset_um": 1.0,
        "chain_flops": 1000,
    },
}

WEST_PORT = re.compile(r"^(seq_|lsu_|rst_n$)")
NORTH_PORT = re.compile(r"^(ring_|scan_)")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def note(text):
    print(f"  ok: {text}")


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_flop(inst):
    return re.match(r"^(DFFHQN|SDFH)x\d_ASAP7", inst.getMaster().getName()) is not None


def pass_input(inst):
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("CLK")
    if re.match(r"^(BUF|INV|CKINV|HB)", name):
        return inst.findITerm("A")
    return None


def clock_root(flop):
    iterm = flop.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        iterm = pass_input(driver.getInst())
        if iterm is None:
            return None
    return None


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append(box)
    return shapes


def pin_edge(block, box):
    die = block.getDieArea()
    if box.yMin() <= die.yMin():
        return "bottom"
    if box.yMax() >= die.yMax():
        return "top"
    if box.xMin() <= die.xMin():
        return "left"
    if box.xMax() >= die.xMax():
        return "right"
    return "inside"


def overlaps(a, b, margin=0):
    return (a.xMin() < b.xMax() + margin and b.xMin() - margin < a.xMax()
            and a.yMin() < b.yMax() + margin and b.yMin() - margin < a.yMax())


def flow_setting(design, name):
    text = (ROOT / "flow" / design / "config.mk").read_text()
    found = re.search(rf"^export\s+{name}\s*=\s*(\S+)", text, re.MULTILINE)
    return found.group(1) if found else None


# ----------------------------------------------------------------------------
# Checks common to both levels
# ----------------------------------------------------------------------------
def is_fill(master):
    """Fill and decap (LEF class CORE SPACER) take no part in utilisation."""
    return master.getType() == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master.getName()) is not None


def utilisation(block):
    """Cells, taps and macros over the core, in percent."""
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_fill(master):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def check_utilisation(block, low, high):
    percent = utilisation(block)
    if low <= percent <= high:
        note(f"utilisation {percent:.1f}% within {low} to {high}%")
    else:
        fail(f"utilisation {percent:.1f}% outside {low} to {high}%")
    return percent


def is_legalised(block):
    rows = {row.getOrigin()[1] for row in block.getRows()}
    return all(inst.getLocation()[1] in rows for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.isPlaced())


def check_keepouts(block, macros, keepout_um):
    """After global placement only the fixed cells are legal, so only they are held."""
    margin = round(keepout_um * block.getDbUnitsPerMicron())
    legal = is_legalised(block)
    if not legal:
        print("  note: placement not legalised yet, keep-outs held for fixed cells only")
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if not legal and not inst.isFixed():
            continue
        box = inst.getBBox()
        for macro in macros:
            if overlaps(box, macro.getBBox(), margin):
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies within {keepout_um} um of {macro.getName()}")
                break
    if intruders > 5:
        fail(f"{intruders} cells in all lie inside macro keep-outs")
    elif not intruders:
        note(f"no cell within {keepout_um} um of a macro")


def check_layers(design, block):
    limits = tomllib.loads((ROOT / "signoff" / f"{design}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    setting = flow_setting(design, "MAX_ROUTING_LAYER")
    if setting != top_layer:
        fail(f"MAX_ROUTING_LAYER is {setting}, the specification's top layer is {top_layer}")
    else:
        note(f"signal routing ends on {setting}")
    for bterm in block.getBTerms():
        for box in pin_shapes(bterm):
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != supply_layer:
                    fail(f"supply pin {bterm.getName()} on {layer}, not {supply_layer}")
            elif layer > top_layer:
                fail(f"pin {bterm.getName()} on {layer}, above {top_layer}")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply pins: the power grid is missing")
    else:
        note(f"{len(supplies)} supply nets with pins on {supply_layer}")


def through_buffers(net, depth=32):
    """The net and the nets behind buffers and inverters that it drives."""
    nets = [net]
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                through = pass_input(inst)
                if (through is None or is_flop(inst) or inst.getMaster().getName().startswith("ICG")
                        or through.getNet() != current or iterm.getMTerm().getName() != "A"):
                    continue
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    following.append(output.getNet())
        nets.extend(following)
        frontier = following
    return nets


def trace_chain(block, in_port, out_port, limit):
    """Flops from a scan input port along SI and QN to the scan output port."""
    net = block.findBTerm(in_port).getNet()
    flops = []
    seen = set()
    while True:
        reached = through_buffers(net)
        sinks = [i for n in reached for i in n.getITerms() if i.getMTerm().getName() == "SI"]
        if len(sinks) > 1:
            fail(f"{in_port}: net {net.getName()} feeds {len(sinks)} scan inputs")
            return flops
        if not sinks:
            break
        flop = sinks[0].getInst()
        if flop.getName() in seen:
            fail(f"{in_port}: chain loops at {flop.getName()}")
            return flops
        seen.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
        if net is None:
            fail(f"{in_port}: {flop.getName()} drives nothing")
            return flops
    if not any(b.getName() == out_port for n in reached for b in n.getBTerms()):
        fail(f"{in_port}: chain of {len(flops)} flops does not reach {out_port}")
    if len(flops) > limit:
        fail(f"{in_port}: {len(flops)} flops, more than {limit}")
    roots = {clock_root(flop) for flop in flops}
    if len(roots) > 1:
        fail(f"{in_port}: chain mixes clocks {sorted(str(r) for r in roots)}")
    return flops


def check_chains(block, chains, limit):
    chained = set()
    for in_port, out_port in chains:
        flops = trace_chain(block, in_port, out_port, limit)
        chained.update(f.getName() for f in flops)
        print(f"  chain {in_port} -> {out_port}: {len(flops)} flops")
    loose = [i.getName() for i in block.getInsts() if is_flop(i) and i.getName() not in chained]
    if loose:
        fail(f"{len(loose)} flops on no chain, such as {loose[0]}")
    else:
        note(f"every flop of {len(chained)} is on a chain")


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
def check_lane(block, target):
    die = block.getDieArea()
    core = block.getCoreArea()
    check_utilisation(block, *target["utilisation_pct"])

    # banks
    banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != 8:
        fail(f"{len(banks)} register file banks, not 8")
    before = len(failures)
    for index, bank in enumerate(banks):
        want = "MY" if index % 2 == 0 else "R0"
        if bank.getOrient() != want:
            fail(f"{bank.getName()} is {bank.getOrient()}, pair position wants {want}")
        gap = microns(block, core.yMax() - bank.getBBox().yMax())
        if gap < 0 or gap > target["bank_top_gap_um"]:
            fail(f"{bank.getName()} is {gap:.2f} um from the outer edge")
        if bank.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            fail(f"{bank.getName()} is {bank.getPlacementStatus()}, not fixed")
    before = len(failures)
    low, high = target["bank_channel_um"]
    for left, right in zip(banks[0::2], banks[1::2]):
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if not low <= channel <= high:
            fail(f"pin channel {left.getName()} to {right.getName()} is {channel:.2f} um")
    if len(failures) == before:
        note("banks in four facing pairs (MY, R0) along the outer edge")
    check_keepouts(block, banks, target["bank_keepout_um"])

    # pins
    before = len(failures)
    centre = (die.xMin() + die.xMax()) / 2
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if not shapes:
            fail(f"pin {bterm.getName()} is not placed")
            continue
        box = shapes[0]
        if pin_edge(block, box) != target["pin_edge"] or box.getTechLayer().getName() != target["pin_layer"]:
            fail(f"pin {bterm.getName()} on {pin_edge(block, box)} edge, {box.getTechLayer().getName()}")
        if bterm.getName() == "clk":
            offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - centre))
            if offset > target["clock_offset_um"]:
                fail(f"clock pin {offset:.2f} um from the edge's centre")
    if len(failures) == before:
        note("every signal pin on the spine edge, the clock at its centre")

    # chains
    chains = [(f"scan_in[{n}]", f"scan_out[{n}]") for n in range(target["chains"])]
    check_chains(block, chains, target["chain_flops"])


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
def ports_behind(net, upstream, depth=8):
    """Port names on a net, through port buffers before or after it."""
    if net is None or depth == 0:
        return set()
    names = {bterm.getName() for bterm in net.getBTerms()}
    if upstream:
        driver = net.getFirstOutput()
        through = pass_input(driver.getInst()) if driver is not None else None
        if through is not None:
            names |= ports_behind(through.getNet(), upstream, depth - 1)
    else:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            through = pass_input(inst)
            if through is not None and through.getNet() == net and inst.getFirstOutput() is not None:
                names |= ports_behind(inst.getFirstOutput().getNet(), upstream, depth - 1)
    return names


def lane_number(lane):
    """Lane L takes scan_in[4L] on its first chain."""
    iterm = lane.findITerm("scan_in[0]")
    for name in ports_behind(iterm.getNet() if iterm else None, True):
        found = re.match(r"^scan_in\[(\d+)\]$", name)
        if found:
            return int(found.group(1)) // 4
    return 99


def spine_density(block):
    """Cells over the core outside the lanes, in percent."""
    core = block.getCoreArea()
    free = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            free -= master.getWidth() * master.getHeight()
        elif not is_fill(master):
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / free


def check_spine_density(block, low, high):
    percent = spine_density(block)
    if low <= percent <= high:
        note(f"cells fill {percent:.1f}% of the spine and channels, within {low} to {high}%")
    else:
        fail(f"cells fill {percent:.1f}% of the spine and channels, outside {low} to {high}%")


def lane_channels(block, north, south):
    """Each pair of neighbouring lanes in a row, with the channel between their outlines in um."""
    channels = []
    for row in (north, south):
        row = sorted(row, key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            channels.append((left, right, microns(block, right.getBBox().xMin() - left.getBBox().xMax())))
    return channels


def check_top(block, target):
    die = block.getDieArea()
    check_spine_density(block, *target["spine_density_pct"])

    # lanes
    lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "vpu_lane"),
                   key=lane_number)
    north = [lane for lane in lanes if lane.getOrient() == "R0"]
    south = [lane for lane in lanes if lane.getOrient() == "MX"]
    columns = (len(lanes) + 1) // 2
    if not 6 <= len(lanes) <= 8 or len(north) != columns or len(south) != len(lanes) - columns:
        fail(f"{len(lanes)} lanes: {len(north)} in R0 and {len(south)} in MX")
    if north != lanes[:columns]:
        fail("the north row (R0) does not hold the lowest-numbered lanes")
    if north and south:
        spine = microns(block, min(n.getBBox().yMin() for n in north) - max(s.getBBox().yMax() for s in south))
        low, high = target["spine_um"]
        if not low <= spine <= high:
            fail(f"spine is {spine:.2f} um tall, outside {low} to {high}")
        else:
            note(f"spine {spine:.2f} um between the rows")
    for left, right, channel in lane_channels(block, north, south):
        if channel > target["lane_channel_um"] or channel < 0:
            fail(f"channel {left.getName()} to {right.getName()} is {channel:.2f} um")
    check_keepouts(block, lanes, target["lane_keepout_um"])

    # pins
    before = len(failures)
    centre = (die.xMin() + die.xMax()) / 2
    spine_low = max((s.getBBox().yMax() for s in south), default=die.yMin())
    spine_high = min((n.getBBox().yMin() for n in north), default=die.yMax())
    north_boxes = sorted((n.getBBox() for n in north), key=lambda b: b.xMin())
    north_channels = [(a.xMax(), b.xMin()) for a, b in zip(north_boxes, north_boxes[1:])]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if not shapes:
            fail(f"pin {name} is not placed")
            continue
        box = shapes[0]
        layer = box.getTechLayer().getName()
        edge = pin_edge(block, box)
        if name == "clk":
            offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - centre))
            if edge != "bottom" or layer != target["clock_layer"] or offset > target["clock_offset_um"]:
                fail(f"clock pin on {edge} edge, {layer}, {offset:.2f} um from the centre")
        elif WEST_PORT.match(name):
            if edge != "left" or layer not in target["west_layers"] or not spine_low <= box.yMin() <= spine_high:
                fail(f"pin {name} on {edge} edge, {layer}, outside the spine's west end")
        elif NORTH_PORT.match(name):
            above = any(left <= box.xMin() and box.xMax() <= right for left, right in north_channels)
            if edge != "top" or layer not in target["north_layers"] or not above:
                fail(f"pin {name} on {edge} edge, {layer}, not above a channel between north lanes")
        else:
            fail(f"pin {name} belongs to no interface of the plan")
    if len(failures) == before:
        note("every pin on the edge of its interface")

    # chains
    ports = sorted(int(re.search(r"\[(\d+)\]", b.getName()).group(1))
                   for b in block.getBTerms() if b.getName().startswith("scan_in["))
    spine_chains = ports[4 * len(lanes):]
    if len(spine_chains) < 2:
        fail(f"{len(spine_chains)} spine chains: one on clk and one on ring_clk at least")
    for lane in lanes:
        index = lane_number(lane)
        for chain in range(4):
            for direction in ("in", "out"):
                port = f"scan_{direction}[{4 * index + chain}]"
                iterm = lane.findITerm(f"scan_{direction}[{chain}]")
                net = iterm.getNet() if iterm else None
                if port not in ports_behind(net, direction == "in"):
                    fail(f"{port} is not wired to {lane.getName()}/scan_{direction}[{chain}]")
    check_chains(block, [(f"scan_in[{n}]", f"scan_out[{n}]") for n in spine_chains], target["chain_flops"])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(arguments):
    if len(arguments) != 2 or arguments[0] not in TARGETS:
        print(f"usage: check_floorplan.py {{{','.join(TARGETS)}}} DATABASE.odb")
        return 2
    design, path = arguments
    if not Path(path).is_file():
        print(f"FAIL: no database {path}")
        return 1
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != design:
        print(f"FAIL: {path} holds {block.getName()}, not {design}")
        return 1

    print(f"{design}: {path}")
    check_layers(design, block)
    if design == "vpu_lane":
        check_lane(block, TARGETS[design])
    else:
        check_top(block, TARGETS[design])

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
