#!/usr/bin/env python3
# ============================================================================
# check_scan_ports.py : top scan ports to tile scan pins, buffers only
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\](){},.;:=#]")
BUFFER = re.compile(r"^(BUFx|HB\d)")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise NetlistError(f"module {name} not found")
    return match.group(1)


def statements(body):
    tokens = TOKEN.findall(body)
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                rest = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(n.strip() for n in rest.split(",") if n.strip())
            outputs[bare(match.group(1))] = names
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        for tokens in statements(module_text(strip_comments(open(path).read()), top)):
            head = tokens[0]
            if head in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif head == "assign":
                self.assign(tokens)
            elif head != "(":
                self.instance(tokens)

    def declare(self, tokens):
        position = 1
        bits = None
        if tokens[position] == "[":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            bits = list(range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))
            position += 5
        for name in tokens[position:]:
            if name == ",":
                continue
            self.widths[bare(name)] = bits
            if tokens[0] != "wire":
                self.ports[bare(name)] = tokens[0]

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError("unclosed concatenation: " + " ".join(tokens))
            bits, part, depth = [], [], 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "["
                depth -= token == "]"
                part.append(token)
            return bits + self.expression(part)
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", tokens[0])
        if constant and len(tokens) == 1:
            return ["'" + value for value in constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")]
        name = bare(tokens[0])
        if len(tokens) == 1:
            bits = self.widths.get(name)
            return [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            msb, lsb = int(tokens[2]), int(tokens[4])
            order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
            return [f"{name}[{bit}]" for bit in order]
        raise NetlistError("expression not understood: " + " ".join(tokens))

    def assign(self, tokens):
        split = tokens.index("=")
        left, right = self.expression(tokens[1:split]), self.expression(tokens[split + 1:])
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths: " + " ".join(tokens))
        for target, source in zip(left, right):
            self.assigns[target] = source

    def instance(self, tokens):
        cell, name = tokens[0], bare(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("statement not understood: " + " ".join(tokens[:8]))
        pins, body, position = {}, tokens[3:-1], 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"pin list of {name} not understood")
            pin, depth, end = body[position + 1], 0, position + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            bits = self.expression(body[position + 3:end])
            pins[pin] = bits
            for net in bits:
                self.loads.setdefault(net, []).append((name, pin))
            position = end + 1
        self.cells[name] = cell
        self.pins[name] = pins


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def cell_outputs(cell, outputs):
    model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if model not in outputs:
        raise NetlistError(f"no model gives the pin directions of {cell}")
    return outputs[model]


def driver(netlist, net, outputs):
    if net in netlist.assigns:
        return ("assign", None, netlist.assigns[net])
    port = re.sub(r"\[\d+\]$", "", net)
    found = []
    if netlist.ports.get(port) == "input":
        found.append(("port", None, net))
    for name, pin in netlist.loads.get(net, []):
        if pin in cell_outputs(netlist.cells[name], outputs):
            found.append((name, pin, None))
    if len(found) != 1:
        raise NetlistError(f"net {net} has {len(found)} drivers")
    return found[0]


# Walks from a net back to its source through buffers and assigns, and
# returns the source with the buffers passed on the way.
def trace_back(netlist, net, outputs, depth_limit=64):
    buffers = []
    for _ in range(depth_limit):
        name, pin, source = driver(netlist, net, outputs)
        if name == "assign":
            net = source
        elif name != "port" and BUFFER.match(netlist.cells[name]):
            buffers.append(name)
            net = netlist.pins[name]["A"][0]
        else:
            return (name, pin, net), buffers
    raise NetlistError(f"more than {depth_limit} buffers before {net}")


def source(netlist, name, pin, net):
    if name == "port":
        return f"port {net}"
    return f"{netlist.cells[name]} {name} pin {pin}"


def pin_bit(netlist, instance, pin, bit):
    bits = netlist.pins[instance].get(pin)
    if bits is None:
        raise NetlistError(f"{instance}.{pin} not connected")
    return bits[len(bits) - 1 - bit]


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="top scan ports to tile scan pins")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tmc_top")
    parser.add_argument("--tile", default="tmc_tile")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog files that give pin directions")
    args = parser.parse_args()

    try:
        outputs = output_pins(args.cells)
        netlist = Netlist(args.netlist, args.top)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan ports: cannot read the netlist: {error}")
        return 2

    failed = 0
    for tile in range(args.tiles):
        instance = f"u_tile_{tile}"
        for chain in (0, 1):
            port = 2 * tile + chain
            try:
                if netlist.cells.get(instance) != args.tile:
                    raise NetlistError(f"{instance} is not a {args.tile}")
                (name, pin, net), into = trace_back(netlist, pin_bit(netlist, instance, "scan_in", chain), outputs)
                problems = []
                if name != "port" or net != f"scan_in[{port}]":
                    problems.append(f"{instance}.scan_in[{chain}] comes from {source(netlist, name, pin, net)}")
                (name, pin, net), out_of = trace_back(netlist, f"scan_out[{port}]", outputs)
                if name != instance or pin != "scan_out" or net != pin_bit(netlist, instance, "scan_out", chain):
                    problems.append(f"scan_out[{port}] comes from {source(netlist, name, pin, net)}")
            except NetlistError as error:
                problems = [str(error)]
                into, out_of = [], []
            verdict = "FAIL" if problems else "PASS"
            print(f"chain {port:2d}  {instance:10s} chain {chain}  in {len(into)} buffers, "
                  f"out {len(out_of)} buffers  {verdict}")
            for problem in problems:
                print(f"    {problem}")
            failed += bool(problems)

    print(f"{2 * args.tiles - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
