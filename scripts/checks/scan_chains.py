#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIXES = ("R", "L", "SL")


# NETLIST READING
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")
    return pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(items, position, module):
    """One connection: a net, a bit, a part select, a constant or a concatenation; returns bits MSB first."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = parse_expression(items, position, module)
            bits.extend(more)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", item):
        width, value = item.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]))[2:]
        return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]], position + 1
    name = item[1:] if item.startswith("\\") else item
    position += 1
    if position < len(items) and items[position] == "[":
        msb = int(items[position + 1])
        if items[position + 2] == ":":
            lsb = int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    if name in module.ports:
        return module.port_bits(name), position
    return [name], position


def read_netlist(path):
    items = tokens(Path(path).read_text())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        item = items[position]
        if item == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            position = items.index(";", position) + 1
        elif item == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise ValueError(f"{path}: text outside a module near token {position}: {item}")
        elif item in ("input", "output", "inout", "wire"):
            end = items.index(";", position)
            words = items[position + 1:end]
            msb = lsb = None
            if words and words[0] == "[":
                msb, lsb = int(words[1]), int(words[3])
                words = words[5:]
            names = [word[1:] if word.startswith("\\") else word for word in words if word != ","]
            if item != "wire":
                for name in names:
                    module.ports[name] = (item, msb, lsb)
            position = end + 1
        elif item == "assign":
            left, position = parse_expression(items, position + 1, module)
            if items[position] != "=":
                raise ValueError(f"{path}: unparsed assign near token {position}")
            right, position = parse_expression(items, position + 1, module)
            if items[position] != ";" or len(left) != len(right):
                raise ValueError(f"{path}: unparsed assign near token {position}")
            module.assigns.extend(zip(left, right))
            position += 1
        else:
            cell = item
            name = items[position + 1]
            name = name[1:] if name.startswith("\\") else name
            if items[position + 2] != "(":
                raise ValueError(f"{path}: unparsed statement {cell} {name}")
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] != "." or items[position + 2] != "(":
                    raise ValueError(f"{path}: unparsed connection of {name} near token {position}")
                pin = items[position + 1]
                if items[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    pins[pin], position = parse_expression(items, position + 3, module)
                    if items[position] != ")":
                        raise ValueError(f"{path}: unparsed connection {name}.{pin}")
                    position += 1
                if items[position] == ",":
                    position += 1
            if items[position + 1] != ";":
                raise ValueError(f"{path}: instance {name} does not end with ';'")
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# CELL DIRECTIONS
def cell_outputs(model_files):
    """Output pins of every kit cell, for each threshold-voltage suffix."""
    outputs = {}
    for path in model_files:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+)?([^;]+);", body):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            base = re.sub(r"_ASAP7_75t_R$", "", name)
            for suffix in VT_SUFFIXES:
                outputs[f"{base}_ASAP7_75t_{suffix}"] = pins
    return outputs


# CHAIN TRACING
class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        alias = {}
        for left, right in module.assigns:
            alias[left] = right
        self.alias = alias
        for cell, name, pins in module.instances:
            if cell in blocks:
                directions = {pin: blocks[cell].module.ports[pin][0] for pin in pins}
            elif cell in outputs:
                directions = {pin: "output" if pin in outputs[cell] else "input" for pin in pins}
            else:
                continue
            for pin, bits in pins.items():
                if directions[pin] != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.root(bit), []).append((cell, name, pin, index, len(bits)))
        self.pins = {name: pins for cell, name, pins in module.instances}

    def root(self, bit):
        seen = 0
        while bit in self.alias and seen < 64:
            bit = self.alias[bit]
            seen += 1
        return bit

    def port_net(self, bit):
        """The net that a port bit stands on; an output port assigned from a net is that net."""
        for left, right in self.module.assigns:
            if left == bit:
                return self.root(right)
        return bit

    def trace(self, chain):
        """Flops, inversions and the path of one chain, from scan_in[chain] to scan_out[chain]."""
        width = len(self.module.port_bits("scan_in"))
        start = self.module.port_bits("scan_in")[width - 1 - chain]
        end = self.port_net(self.module.port_bits("scan_out")[width - 1 - chain])
        net = self.root(start)
        flops = 0
        inversions = 0
        names = []
        for _ in range(200000):
            if net == end:
                return flops, inversions % 2, names
            sinks = []
            frontier = [(net, 0)]
            for depth in range(16):
                further = []
                for hop, parity in frontier:
                    if hop == end and hop != net:
                        sinks.append(("port", None, hop, parity))
                    for cell, name, pin, index, width_of_pin in self.loads.get(hop, []):
                        if SCAN_FLOP.match(cell) and pin == "SI":
                            sinks.append(("flop", name, self.root(self.pins[name]["QN"][0]), parity + 1))
                        elif cell in self.blocks and pin == "scan_in":
                            inner = width_of_pin - 1 - index
                            block_flops, block_parity, _ = self.blocks[cell].trace(inner)
                            out_bits = self.pins[name]["scan_out"]
                            sinks.append(("block", (name, block_flops),
                                          self.root(out_bits[len(out_bits) - 1 - inner]), parity + block_parity))
                        elif BUFFER.match(cell) or INVERTER.match(cell):
                            step = 1 if INVERTER.match(cell) else 0
                            for output_bit in self.pins[name].get("Y", []):
                                further.append((self.root(output_bit), parity + step))
                frontier = further
                if sinks or not frontier:
                    break
            if len(sinks) != 1:
                what = "ends nowhere" if not sinks else f"forks to {[sink[1] for sink in sinks]}"
                raise ValueError(f"{self.module.name} chain {chain} {what} after {flops} flops, at net {net}")
            kind, name, net, parity = sinks[0]
            inversions += parity
            if kind == "flop":
                flops += 1
                names.append(name)
            elif kind == "block":
                flops += name[1]
                names.append(f"{name[0]}/")
        raise ValueError(f"{self.module.name} chain {chain} does not end")


# FAULTS FOR THE BAD CASE
def apply_faults(path, faults, design, target):
    """Tie the scan enable of chosen flops low in a copy of the netlist."""
    text = Path(path).read_text()
    for line in faults:
        words = dict(word.split("=") for word in line.split()[1:])
        if line.split()[0] != "tie_scan_enable":
            raise ValueError(f"unknown fault: {line}")
        chain, position = int(words["chain"]), int(words["position"])
        _, _, names = design.trace(chain)
        if position > len(names) or names[position - 1].endswith("/"):
            raise ValueError(f"fault: chain {chain} has no flop of its own at position {position}")
        name = names[position - 1]
        escaped = re.escape("\\" + name) if not re.match(r"^[A-Za-z_]\w*$", name) else re.escape(name)
        pattern = re.compile(r"(" + escaped + r"\s*\((?:(?!\);).)*?\.SE\()([^)]*)(\))", flags=re.S)
        text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
        if count != 1:
            raise ValueError(f"fault: SE of {name} not found")
        print(f"fault: SE of {name} (chain {chain}, flop {position}) tied low")
    Path(target).write_text(text)


# KIT MODELS FOR THE SIMULATOR
def write_cell_models(model_files, target):
    """Copies of the kit's cell models for every suffix, with a delay on flop outputs.

    A flop output changes one time unit after its edge, so that a flop behind
    more zero-delay clock buffers than its neighbour cannot take the value
    that the neighbour took at the same edge."""
    Path(target).mkdir(parents=True, exist_ok=True)
    files = []
    flops = 0
    for path in model_files:
        text = Path(path).read_text()
        text, delayed = re.subn(r"\bbuf\s*\((QN?|QN\d?),\s*(int_fwire_IQN?)\)", r"buf #1 (\1, \2)", text)
        flops += delayed
        for suffix in VT_SUFFIXES:
            copy = text if suffix == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            out = Path(target) / f"{Path(path).stem}_{suffix}.v"
            out.write_text(copy)
            files.append(str(out))
    if flops == 0:
        raise ValueError("no flop output found to delay in the cell models")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", action="append", default=[], help="netlists of hardened blocks")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--chains", type=int, required=True, help="scan chains the level must have")
    parser.add_argument("--faults", help="fault list for the bad case")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    outputs = cell_outputs(arguments.models)
    blocks = {}
    for path in arguments.block_netlist:
        for name, module in read_netlist(path).items():
            blocks[name] = Design(module, outputs, {})
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise ValueError(f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    design = Design(module, outputs, blocks)

    chains = len(module.port_bits("scan_in"))
    if chains != arguments.chains or len(module.port_bits("scan_out")) != chains:
        raise ValueError(f"{arguments.top} has {chains} scan inputs, wanted {arguments.chains}")
    table = []
    for chain in range(chains):
        flops, parity, names = design.trace(chain)
        if flops == 0:
            raise ValueError(f"chain {chain} holds no flop")
        table.append((chain, flops, parity, names[0], names[-1]))

    # RESULTS
    with open(out / "chains.txt", "w") as listing:
        for chain, flops, parity, first, last in table:
            line = f"chain {chain:2d}: {flops:5d} flops, {'inverts' if parity else 'keeps polarity'}, {first} to {last}"
            listing.write(line + "\n")
            print(line)
    with open(out / "chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row[1]) for row in table) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(row[2]) for row in table) + "};\n")

    netlist = arguments.netlist
    if arguments.faults:
        lines = [line.strip() for line in Path(arguments.faults).read_text().splitlines()
                 if line.strip() and not line.startswith("#")]
        netlist = str(out / "faulted.v")
        apply_faults(arguments.netlist, lines, design, netlist)
    models = write_cell_models(arguments.models, out / "cells")
    with open(out / "files.f", "w") as files:
        for path in models + arguments.block_netlist + [netlist]:
            files.write(str(Path(path).resolve()) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError, OSError) as error:
        print(f"scan_chains: could not run: {error}", file=sys.stderr)
        sys.exit(1)
