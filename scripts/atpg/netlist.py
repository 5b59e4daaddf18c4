"""Flat gate-level netlist and Liberty cell functions for the pattern generator."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]#=]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = tokens.index("module") + 1
        self.name = net_name(tokens[position])
        while tokens[position] != ";":
            position += 1
        position += 1

        def bus_range(position):
            if tokens[position] != "[":
                return None, position
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            return (high, low), position + 5

        while True:
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                width, position = bus_range(position + 1)
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(net_name(tokens[position]))
                    position += 1
                position += 1
                if word == "wire":
                    continue
                if word == "inout":
                    raise ValueError("inout port in the netlist: %s" % names)
                for name in names:
                    if width is None:
                        bits = [name]
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        bits = ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] + step, step)]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            if word == "assign":
                raise ValueError("assign statements are not read")
            cell = word
            name = net_name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise ValueError("unparsed statement at %s %s" % (cell, name))
            position += 3
            instance = Instance(cell, name)
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError("unparsed connection in %s" % name)
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                if tokens[position] == "{":
                    bits = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            bits.append(net_name(tokens[position]))
                        position += 1
                    position += 1
                    count = len(bits)
                    for index, bit in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, count - 1 - index)] = bit
                else:
                    instance.pins[pin] = net_name(tokens[position])
                    position += 1
                if tokens[position] != ")":
                    raise ValueError("unparsed connection %s of %s" % (pin, name))
                position += 1
            if tokens[position + 1] != ";":
                raise ValueError("unparsed end of %s" % name)
            position += 2
            self.instances.append(instance)


# liberty

def liberty_groups(text):
    """Yield (cell name, body text) for every cell group."""
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        depth, position = 1, match.end()
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), text[match.end():position - 1]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.clock_gate = False
        self.pad = False


def subgroups(body, keyword):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, body):
        depth, position = 1, match.end()
        while depth:
            brace = body.find("{", position)
            close = body.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), body[match.end():position - 1], match.start()


def read_liberty(paths, wanted=None):
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        for name, body in liberty_groups(text):
            if wanted is not None and name not in wanted:
                continue
            cell = Cell(name)
            cell.pad = "pad_cell" in body[:400]
            inner = body
            for pin, pin_body, _ in subgroups(body, "pin"):
                top = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", top):
                    top = re.sub(r"\{[^{}]*\}", "", top)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
                direction = direction.group(1) if direction else None
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.append(pin)
                    function = re.search(r'function\s*:\s*"([^"]+)"', top)
                    if function:
                        cell.functions[pin] = function.group(1)
                elif direction == "inout":
                    cell.inputs.append(pin)
            for _, ff_body, _ in subgroups(inner, "ff"):
                fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]+)"', ff_body))
                if cell.flop is None:
                    cell.flop = fields
            if "clock_gating_integrated_cell" in body:
                cell.clock_gate = True
            cells[name] = cell
    return cells


# boolean functions of the Liberty

class Expression:
    __slots__ = ("op", "args")

    def __init__(self, op, args):
        self.op = op
        self.args = args


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = Expression("not", [primary()])
        elif token == "(":
            node = expr_or()
            assert take() == ")"
        elif token in ("0", "1"):
            node = Expression("const", [int(token)])
        else:
            node = Expression("var", [token])
        while peek() == "'":
            take()
            node = Expression("not", [node])
        return node

    def expr_and():
        node = primary()
        args = [node]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            args.append(primary())
        return args[0] if len(args) == 1 else Expression("and", args)

    def expr_xor():
        args = [expr_and()]
        while peek() == "^":
            take()
            args.append(expr_and())
        node = args[0]
        for arg in args[1:]:
            node = Expression("xor", [node, arg])
        return node

    def expr_or():
        args = [expr_xor()]
        while peek() in ("+", "|"):
            take()
            args.append(expr_xor())
        return args[0] if len(args) == 1 else Expression("or", args)

    result = expr_or()
    if position[0] != len(tokens):
        raise ValueError("unparsed function %r" % text)
    return result
