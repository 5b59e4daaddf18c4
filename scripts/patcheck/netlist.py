import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "begin", "end",
            "initial", "always", "function", "endfunction", "task", "endtask", "generate", "endgenerate",
            "genvar", "primitive", "table", "endtable", "endprimitive", "integer", "real", "time", "logic"}
# reserved words of IEEE 1364-2005, which the simulator applies to a netlist
RESERVED = set("""
    always and assign automatic begin buf bufif0 bufif1 case casex casez cell cmos config deassign default defparam
    design disable edge else end endcase endconfig endfunction endgenerate endmodule endprimitive endspecify
    endtable endtask event for force forever fork function generate genvar highz0 highz1 if ifnone incdir include
    initial inout input instance integer join large liblist library localparam macromodule medium module nand
    negedge nmos nor noshowcancelled not notif0 notif1 or output parameter pmos posedge primitive pull0 pull1
    pulldown pullup pulsestyle_ondetect pulsestyle_onevent rcmos real realtime reg release repeat rnmos rpmos rtran
    rtranif0 rtranif1 scalared showcancelled signed small specify specparam strong0 strong1 supply0 supply1 table
    task time tran tranif0 tranif1 tri tri0 tri1 triand trior trireg unsigned use uwire vectored wait wand weak0
    weak1 while wire wor xnor xor""".split())
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"(?m)^[ \t]*([A-Za-z_][\w$]*)[ \t\n]+(?:#\s*\([^;]*?\)\s*)?({IDENTIFIER})\s*\(")
DECLARATION = re.compile(rf"\b(input|output|inout|wire)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?"
                         rf"({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)\s*[;,)]")


class NetlistError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    """a name as Verilog text: escaped identifiers end in a space"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)


def read_cell_pins(paths):
    """pin directions and widths of every module in the cell model files"""
    cells = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in DECLARATION.finditer(body):
                direction = declaration.group(1)
                if direction == "wire":
                    continue
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for pin in declaration.group(5).split(","):
                    pins[unescape(pin)] = (direction, width)
            cells[name] = pins
    return cells


def matching(text, start):
    """index of the parenthesis that closes the one at start, stepping over escaped identifiers"""
    depth = 0
    index = start
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise NetlistError("unbalanced parentheses")


def split_top(text, separator=","):
    """parts of a concatenation body, split at the separators outside braces and parentheses"""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append((start, index))
            start = index + 1
        index += 1
    parts.append((start, len(text)))
    return parts


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.text = open(path).read()
        modules = [(unescape(match.group(1)), match.start())
                   for match in re.finditer(r"(?m)^\s*module\s+(\\\S+|\w+)", self.text)]
        if not modules:
            raise NetlistError(f"{path}: no module")
        if top is None:
            if len(modules) != 1:
                raise NetlistError(f"{path}: {len(modules)} modules, give the top")
            top = modules[0][0]
        starts = [start for name, start in modules if name == top]
        if len(starts) != 1:
            raise NetlistError(f"{path}: no single module {top}")
        self.top = top
        self.start = starts[0]
        end = re.compile(r"\bendmodule\b").search(self.text, self.start)
        if not end:
            raise NetlistError(f"{path}: module {top} has no end")
        self.end = end.start()
        self.read_ports()
        self.instances = {}
        body = self.text[self.start:self.end]
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), unescape(match.group(2))
            if cell in KEYWORDS:
                continue
            self.instances[name] = (cell, self.start + match.end() - 1)

    def read_ports(self):
        header_open = self.text.index("(", self.start)
        header_close = matching(self.text, header_open)
        self.body_start = self.text.index(";", header_close) + 1
        header = strip_comments(self.text[header_open + 1:header_close])
        body = strip_comments(self.text[header_close:self.end])
        self.port_order = []
        for part_start, part_end in split_top(header):
            words = header[part_start:part_end].split()
            if words:
                self.port_order.append(unescape(words[-1]))
        self.ports = {}
        self.vectors = {}
        for source in (header, body):
            for declaration in DECLARATION.finditer(source):
                direction = declaration.group(1)
                names = [unescape(name) for name in declaration.group(5).split(",")]
                bounds = None
                if declaration.group(2):
                    bounds = (int(declaration.group(3)), int(declaration.group(4)))
                for name in names:
                    if direction == "wire":
                        if bounds:
                            self.vectors[name] = bounds
                        continue
                    self.ports[name] = (direction, bounds)
                    if bounds:
                        self.vectors[name] = bounds
        missing = [name for name in self.port_order if name not in self.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {', '.join(missing[:5])}")

    def simulation_text(self, text=None):
        """the netlist text, or an edit of it, with a top module named by a reserved word escaped"""
        text = self.text if text is None else text
        if self.top not in RESERVED:
            return text
        header = re.compile(rf"module\s+{self.top}\b").search(text, self.start)
        return text[:header.start()] + f"module \\{self.top} " + text[header.end():]

    def port_bit(self, signal):
        """the port and bit of a pattern signal, the bit None for a scalar port"""
        if signal in self.ports and self.ports[signal][1] is None:
            return signal, None
        match = re.fullmatch(r"(.+)\[(\d+)\]", signal)
        if match and match.group(1) in self.ports and self.ports[match.group(1)][1] is not None:
            high, low = self.ports[match.group(1)][1]
            bit = int(match.group(2))
            if min(high, low) <= bit <= max(high, low):
                return match.group(1), bit
        raise NetlistError(f"signal {signal} is no port of {self.top}")

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            port_direction, bounds = self.ports[name]
            if port_direction != direction:
                continue
            if bounds is None:
                bits.append(name)
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        return bits

    def connection(self, instance, pin):
        """start and end of the expression at a pin of an instance"""
        if instance not in self.instances:
            raise NetlistError(f"no instance {instance}")
        open_at = self.instances[instance][1]
        close_at = matching(self.text, open_at)
        body = self.text[open_at:close_at]
        for match in re.finditer(rf"\.\s*{re.escape(pin)}\s*\(", body):
            before = body[:match.start()].rstrip()
            if before and not before.endswith((",", "(")):
                continue
            start = open_at + match.end() - 1
            end = matching(self.text, start)
            return start + 1, end
        raise NetlistError(f"instance {instance} has no pin {pin} connected by name")
