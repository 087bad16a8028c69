# ==============================================================================
# gate_netlist.py : Liberty functions and structural netlist reader
# ==============================================================================

import gzip
import re


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The group name begins each pattern, which keeps the search fast. A match
# inside a longer word (test_cell, pg_pin) is dropped by whole_word.
CELL_HEADER = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
PIN_HEADER = re.compile(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"(?<![\w])direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"\s*;")
FLIP_FLOP = re.compile(r"(?<![\w])ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")
LATCH = re.compile(r"(?<![\w])latch\s*\(")
STATETABLE = re.compile(r"(?<![\w])statetable\s*\(")
GATING = re.compile(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;")
GATE_PIN_ROLE = re.compile(r"(clock_gate_(?:clock|enable|test|out)_pin)\s*:\s*true\s*;")
GROUP_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"([^\"]*)\"\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flip_flop = None
        self.gating = None
        self.gate_pins = {}
        self.has_latch = False
        self.has_statetable = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def whole_word(matches, text):
    kept = []
    for match in matches:
        before = text[match.start() - 1] if match.start() > 0 else " "
        if not (before.isalnum() or before == "_"):
            kept.append(match)
    return kept


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, only those in wanted when it is given."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        headers = whole_word(CELL_HEADER.finditer(text), text)
        if not headers:
            raise NetlistError(f"{path}: no cell groups")
        for index, header in enumerate(headers):
            name = header.group(1)
            if (wanted is not None and name not in wanted) or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = parse_cell(name, text[header.end():end])
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    pins = whole_word(PIN_HEADER.finditer(body), body)
    for index, header in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        pin_text = body[header.end():end]
        direction = DIRECTION.search(pin_text)
        if direction is None:
            raise NetlistError(f"{name}: pin {header.group(1)} has no direction")
        pin = header.group(1)
        cell.pins[pin] = direction.group(1)
        function = FUNCTION.search(pin_text)
        if function and direction.group(1) == "output":
            cell.functions[pin] = function.group(1)
        role = GATE_PIN_ROLE.search(pin_text)
        if role:
            cell.gate_pins[role.group(1)] = pin

    flip_flop = FLIP_FLOP.search(body)
    if flip_flop:
        attributes = dict(GROUP_ATTRIBUTE.findall(flip_flop.group(3)))
        cell.flip_flop = (flip_flop.group(1), flip_flop.group(2), attributes)
    gating = GATING.search(body)
    if gating:
        cell.gating = gating.group(1)
    cell.has_latch = LATCH.search(body) is not None
    cell.has_statetable = STATETABLE.search(body) is not None
    return cell


# ------------------------------------------------------------------------------
# Liberty function expressions
# ------------------------------------------------------------------------------

# Inversion binds first, then XOR, then AND (also by juxtaposition), then OR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text.strip()):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        elif match.group(3):
            tokens.append(("operator", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                take()
            elif kind in ("name", "constant") or value in ("!", "("):
                pass
            else:
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("operator", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("name", value)
        if kind == "constant":
            return ("constant", value)
        if (kind, value) == ("operator", "("):
            node = parse_or()
            if take() != ("operator", ")"):
                raise NetlistError(f"unbalanced function: {text}")
            return node
        raise NetlistError(f"cannot read function: {text}")

    tree = parse_or()
    if position[0] != len(tokens):
        raise NetlistError(f"cannot read function: {text}")
    return tree


def to_verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "constant":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        if tree[1] not in values:
            raise NetlistError(f"function names {tree[1]}, which has no value")
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

class Instance:
    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.instances = {}
        self.assigns = []


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_HEAD = re.compile(r"\s*(" + IDENTIFIER + r")")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.DOTALL)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.DOTALL)
NET = re.compile(r"^(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*\])?$")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")
ASSIGN = re.compile(r"^assign\s+(.*?)\s*=\s*(.*)$", re.DOTALL)


def net_name(text):
    """Canonical name of one bit: escaped names keep their backslash."""
    text = text.strip()
    constant = CONSTANT.match(text)
    if constant:
        return f"1'b{constant.group(1)}"
    match = NET.match(text)
    if not match:
        raise NetlistError(f"cannot read net '{text}'")
    name = match.group(1)
    return f"{name}[{match.group(2)}]" if match.group(2) is not None else name


STATEMENT_MARK = re.compile(r"\\\S+|;")
NESTING_MARK = re.compile(r"\\\S+|[(){},]")


def split_statements(text):
    """Statements of the module, split at semicolons outside escaped names."""
    statements = []
    start = 0
    for mark in STATEMENT_MARK.finditer(text):
        if mark.group() == ";":
            statements.append(text[start:mark.start()].strip())
            start = mark.end()
    return statements, text[start:].strip()


def split_top_level(text):
    """Comma-separated parts outside parentheses, braces and escaped names."""
    parts = []
    depth = 0
    start = 0
    for mark in NESTING_MARK.finditer(text):
        character = mark.group()
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:mark.start()])
            start = mark.end()
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def parse_connection(text):
    text = text.strip()
    if text == "":
        return None
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"cannot read concatenation '{text[:60]}'")
        return [net_name(part) for part in split_top_level(text[1:-1])]
    return net_name(text)


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = list(re.finditer(r"(?<![\w$\\])module\s+(" + IDENTIFIER + r")", text))
    if not modules:
        raise NetlistError(f"{path}: no module")
    chosen = [match for match in modules if top is None or match.group(1) == top]
    if len(chosen) != 1:
        raise NetlistError(f"{path}: expected one module {top or ''}, found {len(chosen)}")
    begin = chosen[0].end()
    finish = text.find("endmodule", begin)
    if finish < 0:
        raise NetlistError(f"{path}: module {chosen[0].group(1)} has no endmodule")

    netlist = Netlist(chosen[0].group(1))
    statements, rest = split_statements(text[begin:finish])
    if rest:
        raise NetlistError(f"{path}: text after the last statement: '{rest[:60]}'")
    header, statements = statements[0], statements[1:]
    if not header.startswith("("):
        raise NetlistError(f"{path}: cannot read the port list")

    for statement in statements:
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in split_top_level(names):
                if high is None:
                    netlist.ports[name] = kind
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    netlist.ports[f"{name}[{bit}]"] = kind
            continue
        alias = ASSIGN.match(statement)
        if alias:
            target, source = net_name(alias.group(1)), net_name(alias.group(2))
            netlist.assigns.append((target, source))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: cannot read statement '{statement[:80]}'")
        master, name, body = instance.groups()
        connections = {}
        for part in split_top_level(body):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.DOTALL)
            if not pin:
                raise NetlistError(f"{path}: {name}: cannot read connection '{part[:60]}'")
            connections[pin.group(1)] = parse_connection(pin.group(2))
        netlist.instances[name] = Instance(name, master, connections)
    return netlist
