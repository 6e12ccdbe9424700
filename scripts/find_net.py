#!/usr/bin/env python3
# Find a net by its function

import argparse
import difflib
import glob
import gzip
import os
import random
import re
import sys
import time

PLATFORM_LIBS = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VOLTAGE_FLAVOURS = ["R", "L", "SL"]
MACROS = ["fakeram7_2048x39", "fakeregfile_128x64", "fakeregfile_64x64"]
REGISTER_SUFFIX = re.compile(r"^(?P<register>.+?)\$_[A-Z][A-Z0-9_]*$")
PROVE_LIMIT = 20
WORD_BITS = 64


class InputError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Boolean expressions

LIBERTY_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])\b|(?P<op>[!'*&+|^()]))")
TARGET_TOKEN = re.compile(
    r"\s*(?:(?P<name>\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])*(?:\.[A-Za-z_][\w$]*(?:\[\d+\])*)*)"
    r"|(?P<const>1'b[01]|[01])(?![\w])|(?P<op>[~!&|^()]))")

# Liberty binds XOR tighter than AND, while the target follows Verilog, where AND binds tighter.
LIBERTY_LEVELS = [("or", {"+", "|"}), ("and", {"*", "&", ""}), ("xor", {"^"})]
TARGET_LEVELS = [("or", {"|"}), ("xor", {"^"}), ("and", {"&"})]


def tokenize(text, pattern):
    tokens = []
    position = 0
    text = text.replace("\\\n", " ")
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if not match:
            raise InputError(f"cannot read expression {text!r} at {text[position:position + 20]!r}")
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const")[-1])))
        else:
            tokens.append(("op", match.group("op")))
        position = match.end()
    return tokens


class ExpressionParser:
    def __init__(self, text, liberty):
        self.text = text
        self.liberty = liberty
        self.tokens = tokenize(text, LIBERTY_TOKEN if liberty else TARGET_TOKEN)
        self.position = 0
        self.levels = LIBERTY_LEVELS if liberty else TARGET_LEVELS

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse(self):
        tree = self.level(0)
        if self.position != len(self.tokens):
            raise InputError(f"cannot read expression {self.text!r}: unexpected {self.peek()[1]!r}")
        return tree

    def starts_operand(self):
        kind, value = self.peek()
        return kind in ("name", "const") or value in ("(", "!", "~")

    def level(self, depth):
        if depth == len(self.levels):
            return self.unary()
        kind, operators = self.levels[depth]
        tree = self.level(depth + 1)
        while True:
            token_kind, value = self.peek()
            if token_kind == "op" and value in operators:
                self.position += 1
            elif "" in operators and self.starts_operand():
                pass
            else:
                return tree
            tree = (kind, tree, self.level(depth + 1))

    def unary(self):
        kind, value = self.peek()
        if kind == "op" and value in ("!", "~"):
            self.position += 1
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == ("op", "'"):
            self.position += 1
            tree = ("not", tree)
        return tree

    def primary(self):
        kind, value = self.peek()
        self.position += 1
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if value == "(":
            tree = self.level(0)
            if self.peek() != ("op", ")"):
                raise InputError(f"cannot read expression {self.text!r}: missing ')'")
            self.position += 1
            return tree
        raise InputError(f"cannot read expression {self.text!r}: unexpected {value!r}")


def parse_expression(text, liberty=False):
    return ExpressionParser(text, liberty).parse()


def names_in(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(branch) for branch in tree[1:]))


def to_python(tree, lookup):
    """Return Python source for the tree on unbounded ints, with 1 as -1 (all ones)."""
    kind = tree[0]
    if kind == "var":
        return lookup(tree[1])
    if kind == "const":
        return "-1" if tree[1] else "0"
    if kind == "not":
        return f"~{to_python(tree[1], lookup)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_python(tree[1], lookup)} {symbol} {to_python(tree[2], lookup)})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return -1 if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Liberty cells

GROUP_OPEN = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|\b(direction|function|next_state|data_in)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")
CELL_START = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.functions = {}
        self.state = None
        self.memory = False
        self.statetable = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def default_liberty_files():
    files = []
    for flavour in VOLTAGE_FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(PLATFORM_LIBS, f"asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise InputError(f"expected one {group} {flavour}VT SS Liberty file in {PLATFORM_LIBS}, found {len(found)}")
            files.append(found[0])
    files += [os.path.join(PLATFORM_LIBS, f"{macro}.lib") for macro in MACROS]
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error}")


def parse_cell(name, text, source):
    cell = Cell(name, source)
    stack = []
    for match in GROUP_OPEN.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "memory":
                cell.memory = True
            elif match.group(1) == "statetable":
                cell.statetable = True
            elif match.group(1) in ("ff", "latch"):
                states = [part.strip() for part in match.group(2).split(",")]
                cell.state = {"kind": match.group(1), "names": states, "data": None}
            continue
        if match.group(3):
            if not stack:
                break
            stack.pop()
            if not stack:
                break
            continue
        attribute, value = match.group(4), match.group(5).strip().strip('"')
        if not stack:
            continue
        group, argument = stack[-1]
        if group in ("pin", "bus") and len(stack) == 2:
            if attribute == "direction":
                cell.directions[argument] = value
            elif attribute == "function":
                cell.functions[argument] = value
        elif group in ("ff", "latch") and attribute in ("next_state", "data_in"):
            cell.state["data"] = value
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        started = time.time()
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        used = 0
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = parse_cell(name, text[start:end], path)
            if name in cells and (cells[name].functions != cell.functions or cells[name].directions != cell.directions):
                raise InputError(f"cell {name} differs between {cells[name].source} and {path}")
            cells[name] = cell
            used += 1
        progress(f"  {os.path.basename(path)}: {len(starts)} cells, {used} in use ({time.time() - started:.1f} s)")
    return cells


def flop_polarity(cell):
    """Return {output pin: inverted} for a flop or latch, where False means the pin carries the stored D."""
    state = cell.state
    if not state["data"]:
        raise InputError(f"cell {cell.name}: {state['kind']} group has no next_state or data_in")
    data = parse_expression(state["data"], liberty=True)
    inputs = sorted(names_in(data))
    if "D" not in inputs:
        raise InputError(f"cell {cell.name}: next state {state['data']!r} does not use pin D")
    others = [pin for pin in inputs if pin != "D"]
    signs = set()
    for assignment in range(1 << len(others)):
        values = {pin: -1 if assignment >> bit & 1 else 0 for bit, pin in enumerate(others)}
        low = evaluate(data, {**values, "D": 0}) & 1
        high = evaluate(data, {**values, "D": -1}) & 1
        if low != high:
            signs.add(high == 0)
    if len(signs) != 1:
        raise InputError(f"cell {cell.name}: next state {state['data']!r} is not unate in D")
    stored_inverted = signs.pop()
    names = state["names"]
    result = {}
    for pin in cell.outputs():
        function = cell.functions.get(pin)
        if function is None:
            raise InputError(f"cell {cell.name}: output {pin} has no function")
        tree = parse_expression(function, liberty=True)
        if tree[0] == "var" and tree[1] in names:
            inverted = names.index(tree[1]) == 1
        elif tree[0] == "not" and tree[1][0] == "var" and tree[1][1] in names:
            inverted = names.index(tree[1][1]) == 0
        else:
            raise InputError(f"cell {cell.name}: output {pin} function {function!r} is not a plain state output")
        result[pin] = inverted != stored_inverted
    return result


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")


def verilog_tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return VERILOG_TOKEN.findall(text)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, tokens, position):
        """Read one net expression at position; return (bit names, next position)."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                more, position = self.bits(tokens, position)
                bits += more
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{number >> bit & 1}" for bit in reversed(range(int(width)))], position + 1
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{token}[{high}]"], position + 3
        if token in self.ranges:
            high, low = self.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position
        return [token], position


def read_netlist(path):
    tokens = verilog_tokens(path)
    netlist = Netlist()
    position = 0
    count = len(tokens)
    modules = 0
    while position < count:
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module, the netlist must be flat")
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if width:
                        netlist.ranges[name] = width
                    if kind != "wire":
                        netlist.ports[name] = (kind, width)
                position += 1
            position += 1
            continue
        if token == "assign":
            left, position = netlist.bits(tokens, position + 1)
            if tokens[position] != "=":
                raise InputError(f"{path}: cannot read assign near {' '.join(tokens[position - 3:position + 3])}")
            right, position = netlist.bits(tokens, position + 1)
            if len(left) != len(right):
                raise InputError(f"{path}: assign widths differ near {left[0]}")
            netlist.assigns += list(zip(left, right))
            position += 1
            continue
        cell, instance = token, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise InputError(f"{path}: cannot read statement near {' '.join(tokens[position:position + 4])}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise InputError(f"{path}: instance {instance} uses ordered ports, only named ports are read")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                pins[pin] = []
            else:
                pins[pin], position = netlist.bits(tokens, position)
            position += 1
        netlist.instances.append((cell, instance, pins))
        position += 2
    return netlist


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


# Circuit model

class Circuit:
    def __init__(self, netlist, cells):
        self.net_index = {}
        self.net_names = []
        self.driver = {}
        self.gates = []
        self.variables = []
        self.variable_nets = []
        self.registers = {}
        self.undriven = []
        self.build(netlist, cells)

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def drive(self, net, source):
        if net in self.driver:
            raise InputError(f"net {self.net_names[net]} has two drivers")
        self.driver[net] = source

    def variable(self, name, kind, outputs):
        index = len(self.variables)
        self.variables.append((name, kind))
        self.variable_nets.append(outputs)
        for net, inverted in outputs:
            self.drive(net, ("variable", index, inverted))
        return index

    def build(self, netlist, cells):
        self.net("1'b0")
        self.net("1'b1")
        self.constants = {0: self.net_index["1'b0"], 1: self.net_index["1'b1"]}
        for name, (kind, width) in netlist.ports.items():
            if kind != "input":
                continue
            bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
            for bit in bits:
                self.variable(bit, "port", [(self.net(bit), False)])

        polarity_cache = {}
        for cell_name, instance, pins in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise InputError(f"instance {instance_name(instance)}: cell {cell_name} is in no Liberty file read")
            for pin in pins:
                if pin not in cell.directions:
                    raise InputError(f"instance {instance_name(instance)}: cell {cell_name} has no pin {pin}")
            outputs = [pin for pin in cell.outputs() if pins.get(pin)]
            if not outputs:
                continue

            # give each register one variable for its stored value
            if cell.state:
                if cell_name not in polarity_cache:
                    polarity_cache[cell_name] = flop_polarity(cell)
                polarity = polarity_cache[cell_name]
                name = instance_name(instance)
                match = REGISTER_SUFFIX.match(name)
                register = match.group("register") if match else name
                index = self.variable(name, cell.state["kind"],
                                      [(self.net(pins[pin][0]), polarity[pin]) for pin in outputs])
                self.registers.setdefault(register, []).append(index)
                continue

            # free every output bit of macros and clock gates
            if cell.memory or cell.statetable:
                for pin in outputs:
                    for bit, net in enumerate(reversed(pins[pin])):
                        label = f"{instance_name(instance)}/{pin}[{bit}]" if len(pins[pin]) > 1 else f"{instance_name(instance)}/{pin}"
                        self.variable(label, "macro" if cell.memory else "clock gate", [(self.net(net), False)])
                continue

            # model the combinational cells
            for pin in outputs:
                function = cell.functions.get(pin)
                if function is None:
                    raise InputError(f"cell {cell_name}: output {pin} has no function attribute")
                tree = parse_expression(function, liberty=True)
                unknown = names_in(tree) - set(cell.directions)
                if unknown:
                    raise InputError(f"cell {cell_name}: function of {pin} uses unknown pins {sorted(unknown)}")
                inputs = {}
                for name in names_in(tree):
                    if not pins.get(name):
                        raise InputError(f"instance {instance_name(instance)}: input {name} of {cell_name} is not connected")
                    inputs[name] = self.net(pins[name][0])
                net = self.net(pins[pin][0])
                self.drive(net, ("gate", len(self.gates)))
                self.gates.append((net, tree, inputs, instance_name(instance), cell_name))

        for left, right in netlist.assigns:
            net = self.net(left)
            self.drive(net, ("gate", len(self.gates)))
            self.gates.append((net, ("var", "A"), {"A": self.net(right)}, "assign", "assign"))

        for net in range(len(self.net_names)):
            if net not in self.driver and net not in self.constants.values():
                self.undriven.append(net)
                self.variable(self.net_names[net], "undriven", [(net, False)])

        self.order = self.sort_gates()

    def sort_gates(self):
        """Return gate indices in evaluation order, failing on a combinational loop."""
        state = [0] * len(self.gates)
        order = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, iter(self.gates[start][2].values()))]
            state[start] = 1
            while stack:
                gate, inputs = stack[-1]
                advanced = False
                for net in inputs:
                    source = self.driver.get(net)
                    if source and source[0] == "gate":
                        following = source[1]
                        if state[following] == 1:
                            raise InputError(f"combinational loop through net {self.net_names[net]}")
                        if state[following] == 0:
                            state[following] = 1
                            stack.append((following, iter(self.gates[following][2].values())))
                            advanced = True
                            break
                if not advanced:
                    state[gate] = 2
                    order.append(gate)
                    stack.pop()
        return order

    def compile(self, gates):
        lines = ["def run(n):"]
        for gate in gates:
            net, tree, inputs, _, _ = self.gates[gate]
            lines.append(f" n[{net}] = {to_python(tree, lambda pin: f'n[{inputs[pin]}]')}")
        lines.append(" return n")
        scope = {}
        exec(compile("\n".join(lines), "<netlist>", "exec"), scope)
        return scope["run"]

    def simulate(self, gates, values, size):
        nets = [0] * len(self.net_names)
        nets[self.constants[1]] = -1
        for variable, value in values.items():
            for net, inverted in self.variable_nets[variable]:
                nets[net] = ~value if inverted else value
        return self.compile(gates)(nets)

    def cone(self, nets):
        """Return (variables, gates in evaluation order) of the fan-in of the nets."""
        seen = set()
        variables = set()
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "variable":
                variables.add(source[1])
            else:
                gates.add(source[1])
                stack.extend(self.gates[source[1]][2].values())
        return variables, [gate for gate in self.order if gate in gates]


# Name look-up

def resolve_register(circuit, name):
    """Map an RTL register name (or an input port bit) to a variable."""
    if name in circuit.registers:
        found = circuit.registers[name]
        if len(found) > 1:
            instances = ", ".join(circuit.variables[index][0] for index in found)
            raise InputError(f"register {name} is ambiguous, it maps to {len(found)} flops: {instances}")
        return found[0]
    ports = [index for index, (variable, kind) in enumerate(circuit.variables) if kind == "port" and variable == name]
    if ports:
        return ports[0]
    hint = difflib.get_close_matches(name, list(circuit.registers), n=4, cutoff=0.6)
    prefix = sorted(register for register in circuit.registers if register.startswith(name + "["))
    if prefix:
        hint = prefix[:4]
    message = f"register {name} is not in the netlist (names are instance paths, for example u_intake.in_tile)"
    if hint:
        message += f". Close names: {', '.join(hint)}"
    raise InputError(message)


def resolve_net(circuit, name):
    for candidate in (name, "\\" + name):
        if candidate in circuit.net_index:
            return circuit.net_index[candidate]
    raise InputError(f"net {name} is not in the netlist")


def variable_label(circuit, variable):
    name, kind = circuit.variables[variable]
    match = REGISTER_SUFFIX.match(name) if kind in ("ff", "latch") else None
    if match and len(circuit.registers.get(match.group("register"), [])) == 1:
        return match.group("register")
    return name


def driver_text(circuit, net):
    source = circuit.driver.get(net)
    if source is None:
        return "-"
    if source[0] == "variable":
        name, kind = circuit.variables[source[1]]
        return f"{kind} {name}"
    _, _, _, instance, cell = circuit.gates[source[1]]
    return f"{instance} ({cell})"


# Exact check

def truth_table_patterns(count):
    """Return one int per variable that together list every assignment of count variables."""
    size = 1 << count
    patterns = []
    for bit in range(count):
        period = 1 << bit
        chunk = ((1 << period) - 1) << period
        filled = period * 2
        while filled < size:
            chunk |= chunk << filled
            filled *= 2
        patterns.append(chunk & ((1 << size) - 1))
    return patterns


def exact_compare(circuit, net_tree, net_lookup, target_tree, target_variables, limit):
    """Compare over every assignment of the joint support; return (verdict, support, counterexample)."""
    nets = [net_lookup[name] for name in names_in(net_tree)]
    variables, gates = circuit.cone(nets)
    support = sorted(variables | set(target_variables.values()))
    if len(support) > limit:
        return None, support, None
    size = 1 << len(support)
    mask = (1 << size) - 1
    patterns = truth_table_patterns(len(support))
    values = dict(zip(support, patterns))
    nets_value = circuit.simulate(gates, values, size)
    value = evaluate(net_tree, {name: nets_value[net] for name, net in net_lookup.items()}) & mask
    target = evaluate(target_tree, {name: values[variable] for name, variable in target_variables.items()}) & mask
    if value == target:
        return "equal", support, None
    if value == target ^ mask:
        return "complement", support, None
    difference = value ^ target
    position = (difference & -difference).bit_length() - 1
    example = {variable: position >> bit & 1 for bit, variable in enumerate(support)}
    return "different", support, (example, value >> position & 1, target >> position & 1)


def counterexample_lines(circuit, example, net_value, target_value, label):
    lines = [f"  counterexample: {label} = {net_value}, target = {target_value}, with"]
    for variable, bit in example.items():
        lines.append(f"    {variable_label(circuit, variable)} = {bit}")
    return lines


# Main

def main():
    parser = argparse.ArgumentParser(
        description="Find the nets of a flat gate-level netlist that compute a given function of the registers.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("target", help="Boolean expression over RTL register names and input ports (~ & ^ | and parentheses)")
    parser.add_argument("--net", help="check this net, or an expression over nets, against the target instead of searching")
    parser.add_argument("--liberty", action="append", help="Liberty file to read (repeatable; default: the SS libraries of all three VTs and the macros)")
    parser.add_argument("--words", type=int, default=128, help=f"random words of {WORD_BITS} vectors (default 128)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove-limit", type=int, default=PROVE_LIMIT, help=f"largest support checked exhaustively (default {PROVE_LIMIT})")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # read the target and the netlist
        target_tree = parse_expression(arguments.target)
        net_tree = parse_expression(arguments.net) if arguments.net else None
        progress(f"find_net: reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist)
        wanted = {cell for cell, _, _ in netlist.instances}
        progress(f"find_net: {len(netlist.instances)} instances of {len(wanted)} cells, {len(netlist.assigns)} assigns")

        # read the cell functions
        progress("find_net: reading Liberty")
        paths = arguments.liberty or default_liberty_files()
        cells = read_liberty(paths, wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise InputError(f"cells in no Liberty file read: {', '.join(missing[:10])}" + (" ..." if len(missing) > 10 else ""))

        # build the combinational model
        circuit = Circuit(netlist, cells)
        kinds = {}
        for _, kind in circuit.variables:
            kinds[kind] = kinds.get(kind, 0) + 1
        progress(f"find_net: {len(circuit.gates)} gates, {len(circuit.net_names)} nets, free variables: "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        if circuit.undriven:
            progress(f"find_net: {len(circuit.undriven)} undriven nets are free variables, for example "
                     + ", ".join(circuit.net_names[net] for net in circuit.undriven[:5]))

        # map the target names
        target_variables = {}
        for name in sorted(names_in(target_tree)):
            variable = resolve_register(circuit, name)
            target_variables[name] = variable
            outputs = ", ".join(f"{'~' if inverted else ''}{circuit.net_names[net]}"
                                for net, inverted in circuit.variable_nets[variable])
            progress(f"  {name} -> {circuit.variables[variable][1]} {circuit.variables[variable][0]} (outputs {outputs})")
        net_lookup = {}
        if net_tree:
            for name in sorted(names_in(net_tree)):
                net_lookup[name] = resolve_net(circuit, name)
                progress(f"  net {name} driven by {driver_text(circuit, net_lookup[name])}")
    except InputError as error:
        print(f"find_net: error: {error}", file=sys.stderr)
        return 2

    # simulate random vectors
    size = arguments.words * WORD_BITS
    mask = (1 << size) - 1
    generator = random.Random(arguments.seed)
    values = {variable: generator.getrandbits(size) for variable in range(len(circuit.variables))}
    simulated = time.time()
    if net_tree:
        _, gates = circuit.cone(list(net_lookup.values()))
    else:
        gates = circuit.order
    nets = circuit.simulate(gates, values, size)
    target = evaluate(target_tree, {name: values[variable] for name, variable in target_variables.items()}) & mask
    ones = bin(target).count("1")
    progress(f"find_net: simulated {size} random vectors ({arguments.words} words of {WORD_BITS}) "
             f"in {time.time() - simulated:.1f} s, target is 1 on {ones}")
    if ones in (0, size):
        progress("find_net: warning: the target was constant on every vector")

    # check one net
    if net_tree:
        label = arguments.net
        value = evaluate(net_tree, {name: nets[net] for name, net in net_lookup.items()}) & mask
        if value == target:
            verdict = "equal"
        elif value == target ^ mask:
            verdict = "complement"
        else:
            difference = value ^ target
            position = (difference & -difference).bit_length() - 1
            support, _ = circuit.cone(list(net_lookup.values()))
            support = sorted(support | set(target_variables.values()))
            example = {variable: values[variable] >> position & 1 for variable in support}
            print(f"{label}: different from the target (random vector {position})")
            for line in counterexample_lines(circuit, example, value >> position & 1, target >> position & 1, label):
                print(line)
            progress(f"find_net: finished in {time.time() - started:.1f} s")
            return 1
        exact, support, example = exact_compare(circuit, net_tree, net_lookup, target_tree, target_variables, arguments.prove_limit)
        if exact is None:
            print(f"{label}: {verdict} to the target on {size} random vectors, not proved (support {len(support)})")
        elif exact == verdict:
            print(f"{label}: {verdict} to the target, PROVED over all {1 << len(support)} assignments of {len(support)} variables")
        else:
            print(f"{label}: different from the target (exhaustive check over {len(support)} variables)")
            for line in counterexample_lines(circuit, *example, label):
                print(line)
            progress(f"find_net: finished in {time.time() - started:.1f} s")
            return 1
        progress(f"find_net: finished in {time.time() - started:.1f} s")
        return 0

    # search every net
    complement = target ^ mask
    candidates = []
    for net, value in enumerate(nets):
        if net in circuit.constants.values() or not circuit.driver.get(net):
            continue
        value &= mask
        if value == target:
            candidates.append((net, "equal"))
        elif value == complement:
            candidates.append((net, "complement"))
    progress(f"find_net: {len(candidates)} nets match on every random vector, checking each exactly")

    rows = []
    found = 0
    for net, polarity in candidates:
        name = circuit.net_names[net]
        exact, support, example = exact_compare(circuit, ("var", name), {name: net}, target_tree, target_variables,
                                                arguments.prove_limit)
        if exact is None:
            result = f"equal on {size} random vectors, not proved"
            found += 1
        elif exact == polarity:
            result = "PROVED"
            found += 1
        else:
            result = "rejected, differs on an exhaustive check"
        rows.append((instance_name(name), polarity, driver_text(circuit, net), str(len(support)), result))

    # print the table
    if not rows:
        progress("find_net: no net matches the target or its complement")
        return 1
    header = ("net", "polarity", "driver", "support", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    progress(f"find_net: {found} candidate nets, finished in {time.time() - started:.1f} s")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
