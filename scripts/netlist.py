# ============================================================================
# netlist.py : flat gate netlist reader and scan chain tracer
# ============================================================================

import re
from collections import defaultdict
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule\b", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[{},])")

CELL_OUTPUT = re.compile(r"^\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]", re.M)
MODEL = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)


def output_pins(model_files):
    """Output pin names of every cell and macro model."""
    outputs = {}
    for path in model_files:
        for match in MODEL.finditer(Path(path).read_text()):
            names = set()
            for declaration in CELL_OUTPUT.finditer(match.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}
        self.sinks = defaultdict(list)

    def expand(self, text):
        """Bits of a connection, most significant first."""
        tokens = TOKEN.findall(text)
        bits = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if token[0].isdigit() or token[0] == "'":
                width, value = token.split("'")
                base, digits = value[0].lower(), value[1:].replace("_", "")
                count = int(width) if width else 32
                if base == "b":
                    text_bits = digits.rjust(count, "0")[-count:]
                elif base == "h":
                    text_bits = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
                    text_bits = text_bits.rjust(count, "0")[-count:]
                else:
                    text_bits = f"{int(digits):0{count}b}"[-count:]
                bits += [f"<const{b.lower()}>" for b in text_bits]
                continue
            select = None
            if index < len(tokens) and tokens[index].startswith("["):
                select = tokens[index][1:-1]
                index += 1
            if select is not None and ":" in select:
                high, low = (int(v) for v in select.split(":"))
                step = -1 if high >= low else 1
                bits += [f"{token}[{i}]" for i in range(high, low + step, step)]
            elif select is not None:
                bits.append(f"{token}[{select}]")
            elif token in self.widths:
                high, low = self.widths[token]
                step = -1 if high >= low else 1
                bits += [f"{token}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(token)
        return bits


def read_netlist(path, outputs):
    """Modules of a netlist by name, with net drivers and sinks by pin."""
    modules = {}
    for match in MODULE.finditer(Path(path).read_text()):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in (n.strip() for n in names.split(",")):
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                left, right = module.expand(assign.group(1)), module.expand(assign.group(2))
                for target, source in zip(left, right):
                    instance = Instance("assign", f"assign_{target}")
                    instance.pins = {"A": source, "Y": target}
                    module.instances.append(instance)
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ValueError(f"{path}: unparsed statement in {module.name}: {statement[:120]}")
            instance = Instance(found.group(1), found.group(2))
            body = found.group(3)
            starts = list(PIN.finditer(body))
            for number, pin in enumerate(starts):
                end = starts[number + 1].start() if number + 1 < len(starts) else len(body)
                text = body[pin.end():end].rstrip().rstrip(",").rstrip()
                if not text.endswith(")"):
                    raise ValueError(f"{path}: unparsed pin {pin.group(1)} of {instance.name}")
                bits = module.expand(text[:-1])
                if len(bits) == 1:
                    instance.pins[pin.group(1)] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        instance.pins[f"{pin.group(1)}[{len(bits) - 1 - position}]"] = bit
            module.instances.append(instance)
        modules[module.name] = module

    # port directions of the modules themselves
    for module in modules.values():
        outputs.setdefault(module.name, {n for n, k in module.ports.items() if k == "output"})
    for module in modules.values():
        for instance in module.instances:
            cell_outputs = {"Y"} if instance.cell == "assign" else outputs.get(instance.cell)
            if cell_outputs is None:
                raise ValueError(f"{path}: no model for cell {instance.cell}")
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell_outputs:
                    module.drivers[net] = (instance, pin)
                else:
                    module.sinks[net].append((instance, pin))
    return modules


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|assign)")
INVERTING = re.compile(r"^(INV|CKINV)")


class Chain:
    def __init__(self, name):
        self.name = name
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.problems = []

    @property
    def parity(self):
        return (len(self.flops) + self.inversions) % 2


def clock_root(module, net, depth=0):
    """The input port behind a clock net, through buffers and clock gates."""
    while depth < 64:
        if module.ports.get(net.split("[")[0]) == "input":
            return net
        driver = module.drivers.get(net)
        if driver is None:
            return None
        instance, _ = driver
        if instance.cell.startswith("ICG"):
            net = instance.pins.get("CLK")
        elif PASS_THROUGH.match(instance.cell):
            net = instance.pins.get("A")
        else:
            return None
        depth += 1
    return None


def chain_steps(module, net, out_ports, blocks):
    """The chain elements that a net reaches through buffers and inverters:
    (kind, instance, pin, inversions) for scan inputs, block inputs and ports."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            found.append(("port", None, current, inversions))
        for instance, pin in module.sinks.get(current, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif instance.cell in blocks and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inversions))
            elif PASS_THROUGH.match(instance.cell) and pin == "A":
                extra = 1 if INVERTING.match(instance.cell) else 0
                frontier.append((instance.pins.get("Y"), inversions + extra))
    return found


def trace_chain(module, index, blocks, limit):
    """Follows scan_in[index] along SI and QN to scan_out[index]. Blocks
    maps a hardened block's cell name to its own traced chains."""
    chain = Chain(f"{module.name} chain {index}")
    high, low = module.widths.get("scan_out", (0, 0))
    out_ports = {f"scan_out[{i}]" for i in range(min(high, low), max(high, low) + 1)}
    target = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        steps = chain_steps(module, net, out_ports, blocks)
        if not steps:
            chain.problems.append(f"chain {index} ends at net {net} after {len(chain.flops)} flops")
            return chain
        if len(steps) > 1:
            names = ", ".join(s[2] if s[0] == "port" else f"{s[1].name}/{s[2]}" for s in steps[:3])
            chain.problems.append(f"chain {index} forks at net {net} into {names}")
            return chain
        kind, instance, pin, inversions = steps[0]
        chain.inversions += inversions
        if kind == "port":
            if pin != target:
                chain.problems.append(f"chain {index} leaves at {pin}, not {target}")
            return chain
        if instance.name in visited:
            chain.problems.append(f"chain {index} loops at {instance.name}")
            return chain
        visited.add(instance.name)
        if kind == "flop":
            chain.flops.append(instance.name)
            root = clock_root(module, instance.pins.get("CLK"))
            chain.clocks.add(root)
            net = instance.pins.get("QN")
        else:
            inner = blocks[instance.cell][int(pin[len("scan_in["):-1])]
            chain.flops += [f"{instance.name}/{name}" for name in inner.flops]
            chain.inversions += inner.inversions
            chain.problems += [f"{instance.name}: {problem}" for problem in inner.problems]
            for root in inner.clocks:
                if root is None:
                    chain.clocks.add(None)
                else:
                    chain.clocks.add(clock_root(module, instance.pins.get(root)))
            net = instance.pins.get(f"scan_out[{pin[len('scan_in['):-1]}]")
            if inner.problems:
                return chain
        if net is None:
            chain.problems.append(f"chain {index} stops at {instance.name}, output unconnected")
            return chain
        if len(chain.flops) > 4 * limit:
            chain.problems.append(f"chain {index} runs past {4 * limit} flops")
            return chain
