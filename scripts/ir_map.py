#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop of the top's grid with each lane's current fed in
#             at one point or spread over its supply pins, and drop maps
# ============================================================================
"""Solves the supply network that OpenROAD's write_pg_spice writes for one
rail of the top level (resistors only; its current and voltage sources are
not read) with two models of each hardened lane's current:

point   the whole current enters at the analysis' terminal node of the lane
        (ITermNode_*), which joins the lane's supply pins at the lane's
        centre; this is the static drop analysis' own model of a block;
spread  the current is spread evenly over every node of the lane's pin layer
        inside the lane's outline, where the lane's own grid feeds its pins.

The rail is held at its feed points: for each source point of the sign-off
configuration ([power.sources]), the nearest node of the top layer. Spine
cells draw no current here (the spine is about 1% of the top's power). The
drop is reported in mV and in percent of the supply, and a map of each model
is written as a PNG. Any line that is not understood, a lane without a
terminal node or a solve that does not converge fails the run."""

import argparse
import re
import sys
import tomllib

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

RESISTOR = re.compile(r"^R\S*\s+(\S+)\s+(\S+)\s+R=(\S+)\s*$")
NODE = re.compile(r"^(?:ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$")


class CheckError(Exception):
    pass


def parse(path):
    names = {}
    ends_a, ends_b, ohms = [], [], []
    sinks = False
    with open(path) as spice:
        for number, line in enumerate(spice, 1):
            if line.startswith("R"):
                found = RESISTOR.match(line)
                if not found:
                    raise CheckError(f"{path}:{number}: unparsed resistor: {line.strip()}")
                for name in found.group(1, 2):
                    if not NODE.match(name):
                        raise CheckError(f"{path}:{number}: unparsed node {name}")
                ends_a.append(names.setdefault(found.group(1), len(names)))
                ends_b.append(names.setdefault(found.group(2), len(names)))
                ohms.append(float(found.group(3)))
            elif line.strip() == "* Sinks":
                sinks = True
            elif line.strip() and not line.startswith("*"):
                # sources and sinks are set here, not read
                if not line[0] in "IV":
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ohms:
        raise CheckError(f"{path}: no resistor")
    if not sinks:
        raise CheckError(f"{path}: no '* Sinks' line after the resistors: the network may be cut short")
    count = len(names)
    layer = np.empty(count, dtype=object)
    x = np.zeros(count)
    y = np.zeros(count)
    term = np.zeros(count, dtype=bool)
    for name, index in names.items():
        found = NODE.match(name)
        layer[index] = found.group(1)
        x[index] = int(found.group(2)) / 1000.0
        y[index] = int(found.group(3)) / 1000.0
        term[index] = name.startswith("ITerm")
    return layer, x, y, term, np.array(ends_a), np.array(ends_b), 1.0 / np.array(ohms)


def solve(count, ends_a, ends_b, siemens, fixed, current):
    """Drop at every node, with the fixed nodes at 0."""
    matrix = sparse.coo_matrix((np.concatenate([siemens, siemens, -siemens, -siemens]),
                                (np.concatenate([ends_a, ends_b, ends_a, ends_b]),
                                 np.concatenate([ends_a, ends_b, ends_b, ends_a]))),
                               shape=(count, count)).tocsr()
    free = np.ones(count, dtype=bool)
    free[fixed] = False
    index = np.where(free)[0]
    reduced = matrix[index][:, index].tocsc()
    drop = np.zeros(count)
    drop[index] = linalg.spsolve(reduced, current[index])
    residual = np.abs(reduced @ drop[index] - current[index]).max()
    if not np.isfinite(drop).all() or residual > 1e-9 * max(current.max(), 1e-12):
        raise CheckError(f"solve failed (residual {residual:.3g} A)")
    return drop


def draw(path, title, x, y, drop, layer, mask, box, vmax):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plot
    figure, axes = plot.subplots(figsize=(8.0, 6.4), dpi=110)
    shown = mask
    points = axes.scatter(x[shown], y[shown], c=drop[shown] * 1000.0, s=2.5, cmap="inferno_r",
                          vmin=0.0, vmax=vmax * 1000.0, linewidths=0)
    for x0, y0, x1, y1 in box:
        axes.add_patch(plot.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, lw=0.6, ec="0.4"))
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title, fontsize=9)
    figure.colorbar(points, ax=axes, label="drop (mV)", shrink=0.8)
    figure.tight_layout()
    figure.savefig(path)
    plot.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--spice", required=True, help="write_pg_spice output of one rail")
    parser.add_argument("--rail", required=True, help="VDD or VSS")
    parser.add_argument("--sources", required=True, help="TOML with [power.sources]")
    parser.add_argument("--lane", action="append", required=True,
                        help="NAME:X0:Y0:X1:Y1 outline of a lane in um")
    parser.add_argument("--lane-mw", type=float, required=True, help="power of one lane in mW")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--map", help="PNG prefix for the drop maps")
    parser.add_argument("--map-max-mv", type=float, default=20.0)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        layer, x, y, term, ends_a, ends_b, siemens = parse(arguments.spice)
        count = len(x)
        with open(arguments.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"][arguments.rail]
        top = max(set(layer), key=lambda name: int(name[1:]))
        on_top = np.where(layer == top)[0]
        fixed = []
        for source_layer, sx, sy in sources:
            if source_layer != top:
                raise CheckError(f"source on {source_layer}, top layer of the grid is {top}")
            distance = np.abs(x[on_top] - sx) + np.abs(y[on_top] - sy)
            if distance.min() > 3.3:
                raise CheckError(f"no {top} node within 3.3 um of the source at {sx} {sy}")
            fixed.append(on_top[distance.argmin()])
        fixed = np.unique(fixed)

        lanes = []
        for text in arguments.lane:
            name, *numbers = text.split(":")
            lanes.append((name, [float(value) for value in numbers]))
        amps = arguments.lane_mw / 1000.0 / arguments.supply
        results = {}
        for model in ("point", "spread"):
            current = np.zeros(count)
            nodes = {}
            for name, (x0, y0, x1, y1) in lanes:
                inside = (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)
                if model == "point":
                    chosen = np.where(term & inside)[0]
                    if len(chosen) != 1:
                        raise CheckError(f"{name}: {len(chosen)} terminal nodes in its outline")
                else:
                    chosen = np.where(inside & (layer == arguments.pin_layer) & ~term)[0]
                    if not len(chosen):
                        raise CheckError(f"{name}: no {arguments.pin_layer} node in its outline")
                current[chosen] += amps / len(chosen)
                nodes[name] = chosen
            drop = solve(count, ends_a, ends_b, siemens, fixed, current)
            results[model] = drop
            worst = max(drop[chosen].max() for chosen in nodes.values())
            print(f"{arguments.rail} {model}: worst lane drop {worst * 1000:.2f} mV = "
                  f"{100 * worst / arguments.supply:.2f}%, grid worst {drop.max() * 1000:.2f} mV")
            for name, chosen in nodes.items():
                print(f"  {name}: worst {drop[chosen].max() * 1000:.2f} mV, "
                      f"mean {drop[chosen].mean() * 1000:.2f} mV over {len(chosen)} nodes")
            if arguments.map:
                mask = (layer == "M7") | (layer == arguments.pin_layer)
                draw(f"{arguments.map}_{arguments.rail}_{model}.png",
                     f"{arguments.title} {arguments.rail}, lane current {model}: worst "
                     f"{worst * 1000:.1f} mV ({100 * worst / arguments.supply:.2f}%)",
                     x, y, drop, layer, mask, [box for _, box in lanes], arguments.map_max_mv / 1000.0)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
