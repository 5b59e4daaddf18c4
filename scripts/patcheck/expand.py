import re

from stil import COMPARE_EVENTS, DRIVE_EVENTS, StilError, assignments


class Step:
    __slots__ = ("kind", "data", "label", "owner", "procedure", "vector", "shift")

    def __init__(self, kind, data, label, owner, procedure, vector, shift):
        self.kind = kind
        self.data = data
        self.label = label
        self.owner = owner
        self.procedure = procedure
        self.vector = vector
        self.shift = shift


def pattern_number(label):
    match = re.fullmatch(r"pattern (\d+)", label or "")
    return int(match.group(1)) if match else None


# The steps are tester cycles (V), and for a scan call that is not shifted a direct unload (U), the load
# value (F), one clock cycle with the load muxes selected, and their release (R).
class Expander:
    def __init__(self, stil, serial, last_pattern=None):
        self.stil = stil
        self.serial = serial
        self.last_pattern = last_pattern
        self.inputs = [name for name in stil.signal_order if stil.signals[name] == "In"]
        self.outputs = [name for name in stil.signal_order if stil.signals[name] == "Out"]
        for name in stil.signal_order:
            if stil.signals[name] == "InOut":
                raise StilError(f"bidirectional signal {name} is not supported")
        self.table_index = {name: index for index, name in enumerate(stil.tables)}
        self.slot_text = {}
        for table in stil.tables.values():
            self.slot_text[table.name] = self.table_characters(table)
        self.steps = []
        self.wfc = {}
        self.table = None
        self.label = None
        self.last_call_owner = None
        self.current_owner = None
        self.direct = False
        self.captures = 0
        self.capture_labels = []
        self.stopped = False

    # per signal and waveform character, one character a time slot
    def table_characters(self, table):
        result = {}
        for signal, characters in table.waveforms.items():
            result[signal] = {}
            for character, events in characters.items():
                slots = ["."] * len(table.times)
                for time, event in events:
                    slot = table.times.index(time)
                    if self.stil.signals[signal] == "In":
                        slots[slot] = DRIVE_EVENTS[event]
                    else:
                        slots[slot] = COMPARE_EVENTS[event]
                result[signal][character] = slots
        return result

    # vectors
    def vector_text(self, line, quiet=()):
        if self.table is None:
            raise StilError(f"line {line}: a vector before any waveform table")
        table = self.stil.tables[self.table]
        lookup = self.slot_text[self.table]
        parts = []
        for slot in range(len(table.times)):
            characters = []
            for signal in self.inputs + self.outputs:
                character = self.wfc.get(signal)
                if character is None:
                    characters.append(".")
                    continue
                slots = lookup.get(signal, {}).get(character)
                if slots is None:
                    raise StilError(f"line {line}: waveform character {character} of {signal} is not defined "
                                    f"in table {self.table}")
                value = slots[slot]
                if signal in quiet and value in "LH":
                    value = "."
                characters.append(value)
            parts.append("".join(characters))
        return f"{self.table_index[self.table]} {''.join(parts)}"

    def emit(self, kind, data, procedure=None, vector=-1, shift=-1, owner=None):
        self.steps.append(Step(kind, data, self.label, owner, procedure, vector, shift))

    def assign(self, name, data, line, parameters, cursor):
        members = self.stil.members(name, line)
        if data == "#":
            if name in parameters:
                data = self.take(name, len(members), parameters, cursor, line)
            else:
                data = "".join(self.take(member, 1, parameters, cursor, line) for member in members)
        elif "#" in data or "%" in data:
            raise StilError(f"line {line}: mixed parameter data {data[:20]!r} is not supported")
        if len(data) != len(members):
            raise StilError(f"line {line}: {len(data)} characters for {name}, which has {len(members)} signals")
        for member, character in zip(members, data):
            self.wfc[member] = character

    def take(self, name, count, parameters, cursor, line):
        if name not in parameters:
            raise StilError(f"line {line}: the call gives no data for {name}")
        start = cursor.get(name, 0)
        if start + count > len(parameters[name]):
            raise StilError(f"line {line}: the data of {name} runs out")
        cursor[name] = start + count
        return parameters[name][start:start + count]

    # statements
    def run(self):
        for name in self.stil.burst:
            self.block(self.stil.patterns[name], {}, None)
            if self.stopped:
                break

    def block(self, items, parameters, procedure, cursor=None):
        cursor = {} if cursor is None else cursor
        vector = 0
        for item in items:
            if self.stopped:
                return
            if item.label is not None and procedure is None:
                self.label = item.label
            head = item.head()
            if head == "W" and len(item.words) == 2:
                self.table = item.words[1].value()
                if self.table not in self.stil.tables:
                    raise StilError(f"line {item.line}: unknown waveform table {self.table}")
            elif head in ("V", "C") and len(item.words) == 1:
                for name, data, line in assignments(item.block, head):
                    self.assign(name, data, line, parameters, cursor)
                if head == "V":
                    self.emit("V", self.vector_text(item.line), procedure, vector)
                    vector += 1
            elif head == "Shift" and len(item.words) == 1 and procedure is not None:
                vector = self.shift(item, parameters, procedure, cursor, vector)
            elif head == "Call" and len(item.words) == 2:
                self.call(item)
            elif head == "Macro" and len(item.words) == 2:
                name = item.words[1].value()
                if name not in self.stil.macros:
                    raise StilError(f"line {item.line}: unknown macro {name}")
                arguments = {name: data for name, data, _ in assignments(item.block, "Macro")}
                self.block(self.stil.macros[name], arguments, procedure or name, {})
            elif head == "Loop" and len(item.words) == 2 and item.block is not None:
                for _ in range(int(item.words[1].value())):
                    self.block(item.block, parameters, procedure, cursor)
            elif head == "Ann":
                continue
            else:
                raise StilError(f"line {item.line}: unparsed statement: {item.describe()}")

    def call(self, item):
        name = item.words[1].value()
        if name not in self.stil.procedures:
            raise StilError(f"line {item.line}: unknown procedure {name}")
        body = self.stil.procedures[name]
        parameters = {}
        for signal, data, line in assignments(item.block, "Call"):
            self.stil.members(signal, line)
            parameters[signal] = data
        saved_table = self.table
        if any(entry.head() == "Shift" for entry in body):
            # the unload belongs to the call before, a capture or the chain test
            owner = self.last_call_owner
            self.current_owner = owner
            self.direct = not self.serial(self)
            self.block(body, parameters, name, {})
            self.last_call_owner = self.label
            if pattern_number(owner) is not None and pattern_number(owner) == self.last_pattern:
                self.stopped = True
        else:
            self.captures += 1
            self.capture_labels.append(self.label)
            self.block(body, parameters, name, {})
            self.last_call_owner = self.label
        self.table = saved_table

    def shift(self, item, parameters, procedure, cursor, vector):
        if len(item.block) != 1 or item.block[0].head() != "V":
            raise StilError(f"line {item.line}: a Shift block must hold one vector")
        body = assignments(item.block[0].block, "Shift")
        counts = set()
        for name, data, line in body:
            if data != "#":
                continue
            members = self.stil.members(name, line)
            if name in parameters:
                counts.add((len(parameters[name]) - cursor.get(name, 0)) // len(members))
            else:
                for member in members:
                    if member not in parameters:
                        raise StilError(f"line {line}: the call gives no data for {member}")
                    counts.add(len(parameters[member]) - cursor.get(member, 0))
        if len(counts) != 1:
            raise StilError(f"line {item.line}: the scan data of one call differ in length: {sorted(counts)}")
        count = counts.pop()
        owner = self.current_owner
        if not self.direct:
            for shift in range(count):
                for name, data, line in body:
                    self.assign(name, data, line, parameters, cursor)
                self.emit("V", self.vector_text(item.line), procedure, vector, shift, owner)
                vector += 1
            return vector
        self.emit("U", self.unload_text(parameters, count, item.line), procedure, vector, owner=owner)
        self.emit("F", self.load_text(parameters, count, item.line), procedure, vector)
        held = []
        for name, data, line in body:
            if data != "#":
                self.assign(name, data, line, {}, {})
            else:
                held.extend(self.stil.members(name, line))
        self.emit("V", self.vector_text(item.line, quiet=set(held)), procedure, vector)
        self.emit("R", "", procedure, vector)
        for name, data, _ in body:
            if data == "#":
                for member in ([name] if name in parameters else self.stil.members(name)):
                    cursor[member] = len(parameters[member])
        return vector + 1

    def chain_data(self, parameters, signal, count, line):
        if signal not in parameters:
            raise StilError(f"line {line}: the call gives no scan data for {signal}")
        data = parameters[signal]
        if len(data) != count:
            raise StilError(f"line {line}: scan data of {signal} has {len(data)} characters, not {count}")
        return data

    def unload_text(self, parameters, count, line):
        characters = []
        for chain in self.stil.chains:
            data = self.chain_data(parameters, chain.scan_out, count, line)
            if chain.length > count:
                raise StilError(f"line {line}: chain {chain.name} is longer than its scan data")
            for position in range(chain.length):
                character = data[chain.length - 1 - position]
                if character not in "LHX":
                    raise StilError(f"line {line}: unload character {character} is not L, H or X")
                characters.append(character)
        return "".join(characters)

    def load_text(self, parameters, count, line):
        characters = []
        for chain in self.stil.chains:
            data = self.chain_data(parameters, chain.scan_in, count, line)
            for position in range(chain.length):
                character = data[count - 1 - position]
                if character not in "01XN":
                    raise StilError(f"line {line}: load character {character} is not 0, 1 or X")
                characters.append("X" if character == "N" else character)
        return "".join(characters)
