import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<quoted>'[^']*')
  | (?P<punct>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.S | re.X)

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
DRIVE_EVENTS = {"D": "0", "U": "1", "N": "X", "Z": "Z"}
COMPARE_EVENTS = {"L": "L", "H": "H", "X": "X"}


class StilError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def value(self):
        return self.text[1:-1] if self.kind in ("string", "quoted") else self.text


class Item:
    """one statement: its words, an optional label and an optional block of items"""

    __slots__ = ("label", "words", "block", "line")

    def __init__(self, label, words, block, line):
        self.label = label
        self.words = words
        self.block = block
        self.line = line

    def head(self):
        return self.words[0].value() if self.words else ""

    def describe(self):
        return " ".join(word.text for word in self.words)[:80]


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        kind = match.lastgroup
        if kind != "space":
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    if position != len(text):
        raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
    return tokens


def parse_block(tokens, index, closing):
    items = []
    while index < len(tokens):
        token = tokens[index]
        if token.text == "}" and token.kind == "punct":
            if not closing:
                raise StilError(f"line {token.line}: unbalanced closing brace")
            return items, index + 1
        if token.text == ";" and token.kind == "punct":
            index += 1
            continue
        label = None
        if (index + 1 < len(tokens) and tokens[index + 1].text == ":" and tokens[index + 1].kind == "punct"
                and token.kind in ("string", "word")):
            label = token.value()
            index += 2
        words = []
        line = tokens[index].line if index < len(tokens) else token.line
        while index < len(tokens):
            token = tokens[index]
            if token.kind == "annotation":
                if [word.text for word in words] != ["Ann"] or label:
                    raise StilError(f"line {token.line}: annotation outside an Ann statement")
                index += 1
                break
            if token.kind == "punct" and token.text == ";":
                items.append(Item(label, words, None, line))
                index += 1
                break
            if token.kind == "punct" and token.text == "{":
                block, index = parse_block(tokens, index + 1, True)
                items.append(Item(label, words, block, line))
                break
            if token.kind == "punct" and token.text == "}":
                if words or label:
                    raise StilError(f"line {token.line}: statement without a semicolon")
                break
            words.append(token)
            index += 1
        else:
            raise StilError(f"line {line}: file ends inside a statement")
    if closing:
        raise StilError("file ends inside a block")
    return items, index


def parse_time(text, line):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*(fs|ps|ns|us|ms|s)\s*", text)
    if not match:
        raise StilError(f"line {line}: time {text!r} is not a number with a unit")
    return round(float(match.group(1)) * TIME_UNITS[match.group(2)])


def expand_data(words, line):
    """vector data of an assignment, with the \\rN repeat form"""
    data = []
    index = 0
    while index < len(words):
        text = words[index].value()
        repeat = re.fullmatch(r"\\r(\d+)", text)
        if repeat:
            if index + 1 >= len(words):
                raise StilError(f"line {line}: repeat without data")
            data.append(words[index + 1].value() * int(repeat.group(1)))
            index += 2
            continue
        if "\\" in text:
            raise StilError(f"line {line}: vector data {text[:20]!r} is not supported")
        data.append(text)
        index += 1
    return "".join(data)


def assignments(block, what):
    """the "name"=data items of a V, C or Call block"""
    result = []
    for item in block or []:
        if item.label is not None or len(item.words) < 2 or item.words[1].text != "=":
            raise StilError(f"line {item.line}: unparsed statement in {what}: {item.describe()}")
        if item.block is not None:
            raise StilError(f"line {item.line}: unexpected block in {what}")
        result.append((item.words[0].value(), expand_data(item.words[2:], item.line), item.line))
    return result


class WaveformTable:
    def __init__(self, name, period):
        self.name = name
        self.period = period
        self.waveforms = {}  # signal -> {character: [(time, event)]}
        self.times = []


class ScanChain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = 0
        self.cells = []
        self.clock = None


class Stil:
    def __init__(self, text):
        self.signals = {}  # name -> In / Out / InOut
        self.signal_order = []
        self.groups = {}
        self.group_roles = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.burst = []
        self.exec_burst = None
        items, _ = parse_block(tokenize(text), 0, False)
        if not items or items[0].head() != "STIL":
            raise StilError("the file does not start with a STIL statement")
        for item in items[1:]:
            self.read_top(item)
        self.check()

    def read_top(self, item):
        head = item.head()
        if head in ("Header", "Ann", "UserKeywords"):
            return
        if head == "Signals":
            for entry in item.block:
                if len(entry.words) != 2 or entry.words[1].text not in ("In", "Out", "InOut"):
                    raise StilError(f"line {entry.line}: unparsed signal: {entry.describe()}")
                name = entry.words[0].value()
                self.signals[name] = entry.words[1].text
                self.signal_order.append(name)
            return
        if head == "SignalGroups":
            for entry in item.block:
                if len(entry.words) != 3 or entry.words[1].text != "=" or entry.words[2].kind != "quoted":
                    raise StilError(f"line {entry.line}: unparsed signal group: {entry.describe()}")
                name = entry.words[0].value()
                members = [part.strip().strip('"') for part in entry.words[2].value().split("+")]
                for member in members:
                    if member not in self.signals:
                        raise StilError(f"line {entry.line}: group {name} names unknown signal {member}")
                self.groups[name] = members
                roles = set()
                for role in entry.block or []:
                    if role.head() not in ("ScanIn", "ScanOut") or len(role.words) > 2:
                        raise StilError(f"line {role.line}: unparsed group attribute: {role.describe()}")
                    roles.add(role.head())
                self.group_roles[name] = roles
            return
        if head == "Timing":
            for entry in item.block:
                if entry.head() != "WaveformTable" or len(entry.words) != 2:
                    raise StilError(f"line {entry.line}: unparsed timing statement: {entry.describe()}")
                self.read_table(entry)
            return
        if head == "ScanStructures":
            for entry in item.block:
                if entry.head() != "ScanChain" or len(entry.words) != 2:
                    raise StilError(f"line {entry.line}: unparsed scan structure: {entry.describe()}")
                self.read_chain(entry)
            return
        if head == "PatternBurst":
            for entry in item.block:
                if entry.head() != "PatList":
                    raise StilError(f"line {entry.line}: unparsed burst statement: {entry.describe()}")
                for pattern in entry.block:
                    if len(pattern.words) != 1 or pattern.block:
                        raise StilError(f"line {pattern.line}: unparsed pattern list entry")
                    self.burst.append(pattern.words[0].value())
            return
        if head == "PatternExec":
            for entry in item.block:
                if entry.head() != "PatternBurst" or len(entry.words) != 2:
                    raise StilError(f"line {entry.line}: unparsed exec statement: {entry.describe()}")
                self.exec_burst = entry.words[1].value()
            return
        if head in ("Procedures", "MacroDefs"):
            target = self.procedures if head == "Procedures" else self.macros
            for entry in item.block:
                if len(entry.words) != 1 or entry.block is None:
                    raise StilError(f"line {entry.line}: unparsed {head} entry: {entry.describe()}")
                target[entry.words[0].value()] = entry.block
            return
        if head == "Pattern":
            if len(item.words) != 2 or item.block is None:
                raise StilError(f"line {item.line}: unparsed pattern: {item.describe()}")
            self.patterns[item.words[1].value()] = item.block
            return
        raise StilError(f"line {item.line}: unparsed statement: {item.describe()}")

    def members(self, name, line=0):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"line {line}: unknown signal or group {name}")

    def read_table(self, entry):
        period = None
        table = WaveformTable(entry.words[1].value(), 0)
        for part in entry.block:
            if part.head() == "Period" and len(part.words) == 2 and part.words[1].kind == "quoted":
                period = parse_time(part.words[1].value(), part.line)
            elif part.head() == "Waveforms" and part.block is not None:
                for waveform in part.block:
                    if len(waveform.words) != 1 or waveform.block is None:
                        raise StilError(f"line {waveform.line}: unparsed waveform: {waveform.describe()}")
                    signals = self.members(waveform.words[0].value(), waveform.line)
                    for definition in waveform.block:
                        self.read_waveform(table, signals, definition)
            else:
                raise StilError(f"line {part.line}: unparsed waveform table statement: {part.describe()}")
        if period is None:
            raise StilError(f"line {entry.line}: waveform table {table.name} has no period")
        table.period = period
        times = set()
        for characters in table.waveforms.values():
            for events in characters.values():
                for time, _ in events:
                    if time >= period:
                        raise StilError(f"waveform table {table.name}: an event at or after the period")
                    times.add(time)
        table.times = sorted(times)
        self.tables[table.name] = table

    def read_waveform(self, table, signals, definition):
        if len(definition.words) != 1 or definition.block is None:
            raise StilError(f"line {definition.line}: unparsed waveform: {definition.describe()}")
        characters = definition.words[0].value()
        per_character = [[] for _ in characters]
        for event in definition.block:
            if len(event.words) != 2 or event.words[0].kind != "quoted":
                raise StilError(f"line {event.line}: unparsed event: {event.describe()}")
            time = parse_time(event.words[0].value(), event.line)
            choices = event.words[1].value().split("/")
            if len(choices) == 1:
                choices = choices * len(characters)
            if len(choices) != len(characters):
                raise StilError(f"line {event.line}: {len(choices)} events for {len(characters)} characters")
            for index, choice in enumerate(choices):
                if choice not in DRIVE_EVENTS and choice not in COMPARE_EVENTS:
                    raise StilError(f"line {event.line}: event {choice} is not supported")
                per_character[index].append((time, choice))
        for signal in signals:
            direction = self.signals[signal]
            for character, events in zip(characters, per_character):
                for _, choice in events:
                    if direction == "In" and choice not in DRIVE_EVENTS:
                        raise StilError(f"line {definition.line}: compare event {choice} on input {signal}")
                    if direction == "Out" and choice not in COMPARE_EVENTS:
                        raise StilError(f"line {definition.line}: drive event {choice} on output {signal}")
                table.waveforms.setdefault(signal, {})[character] = events

    def read_chain(self, entry):
        chain = ScanChain(entry.words[1].value())
        for part in entry.block:
            head = part.head()
            values = [word.value() for word in part.words[1:]]
            if head == "ScanLength" and len(values) == 1:
                chain.length = int(values[0])
            elif head == "ScanIn" and len(values) == 1:
                chain.scan_in = values[0]
            elif head == "ScanOut" and len(values) == 1:
                chain.scan_out = values[0]
            elif head == "ScanInversion" and len(values) == 1:
                chain.inversion = int(values[0])
            elif head == "ScanCells":
                chain.cells.extend(value for value in values if value != "!")
                if "!" in values:
                    raise StilError(f"line {part.line}: inverted scan cells are not supported")
            elif head == "ScanMasterClock" and len(values) == 1:
                chain.clock = values[0]
            else:
                raise StilError(f"line {part.line}: unparsed scan chain statement: {part.describe()}")
        if chain.length is None or chain.length != len(chain.cells):
            raise StilError(f"scan chain {chain.name}: length {chain.length} with {len(chain.cells)} cells")
        if chain.inversion:
            raise StilError(f"scan chain {chain.name}: scan inversion is not supported")
        for pin, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out")):
            if self.signals.get(pin) != direction:
                raise StilError(f"scan chain {chain.name}: {pin} is not an {direction.lower()}put signal")
        self.chains.append(chain)

    def check(self):
        if not self.tables:
            raise StilError("no waveform table")
        if not self.chains:
            raise StilError("no scan chain")
        if self.exec_burst is None:
            raise StilError("no PatternExec")
        if not self.burst:
            raise StilError("no pattern burst")
        for name in self.burst:
            if name not in self.patterns:
                raise StilError(f"pattern {name} of the burst is not defined")
        cells = [cell for chain in self.chains for cell in chain.cells]
        if len(set(cells)) != len(cells):
            raise StilError("a scan cell is listed twice")
