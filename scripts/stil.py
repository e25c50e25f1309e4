"""Reader for the part of IEEE 1450 STIL that the scan definitions use.

Anything outside that part is an error rather than skipped, so that a file is never half read.
"""

import re


class StilError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<repeat>\\r\d+)
  | (?P<word>[A-Za-z0-9_#%./\-]+)
  | (?P<symbol>[{};=:])
""", re.VERBOSE | re.DOTALL)

UNITS = {"ns": 1.0, "ps": 1e-3, "us": 1e3}


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"line {line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "ann":
            found.append(("ann", value[value.index("{*") + 2:-2].strip(), line))
        elif kind == "string":
            found.append(("name", value[1:-1], line))
        elif kind == "expression":
            found.append(("expression", value[1:-1], line))
        elif kind == "repeat":
            found.append(("repeat", int(value[2:]), line))
        elif kind != "space":
            found.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return found


class Statement:
    """Words up to ';' or a block, with the block's own statements."""

    def __init__(self, words, block, line):
        self.words = words
        self.block = block
        self.line = line

    @property
    def keyword(self):
        return self.words[0][1] if self.words else ""


def parse_block(stream, index, closing):
    statements = []
    words = []
    while index < len(stream):
        kind, value, line = stream[index]
        if kind == "ann" and not words:
            statements.append(Statement([("ann", value)], None, line))
            index += 1
        elif kind == "symbol" and value == ";":
            if words:
                statements.append(Statement(words, None, words[0][2]))
            words = []
            index += 1
        elif kind == "symbol" and value == "{":
            block, index = parse_block(stream, index + 1, True)
            statements.append(Statement(words, block, words[0][2] if words else line))
            words = []
        elif kind == "symbol" and value == "}":
            if not closing:
                raise StilError(f"line {line}: '}}' without a block")
            if words:
                raise StilError(f"line {line}: statement without ';' before '}}'")
            return statements, index + 1
        elif kind == "symbol" and value == ":" and len(words) == 1:
            # a label, such as "pulse": V { ... }
            words = []
            index += 1
        else:
            words.append((kind, value, line))
            index += 1
    if closing:
        raise StilError("file ends inside a block")
    if words:
        raise StilError(f"line {words[0][2]}: file ends inside a statement")
    return statements, index


def time_ns(text, line):
    match = re.fullmatch(r"\s*(-?[0-9.]+)\s*(ns|ps|us)\s*", text)
    if not match:
        raise StilError(f"line {line}: time {text!r} not understood (a number and ns, ps or us)")
    return float(match.group(1)) * UNITS[match.group(2)]


def signal_list(text, line):
    names = []
    for part in text.split("+"):
        part = part.strip()
        match = re.fullmatch(r'"([^"]+)"|([A-Za-z_][A-Za-z0-9_]*)', part)
        if not match:
            raise StilError(f"line {line}: signal expression {text!r} not understood")
        names.append(match.group(1) or match.group(2))
    return names


class Chain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.master_clock = None
        self.inversion = 0
        self.cells = []
        self.notes = []


class Definitions:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}

    def members(self, name, line=0):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"line {line}: {name} is neither a signal nor a group")


def expand_data(words, line):
    """Data of one assignment, with \\rN repeats expanded, as a string of wave characters."""
    data = []
    index = 0
    while index < len(words):
        kind, value, _ = words[index]
        if kind == "repeat":
            if index + 1 >= len(words) or words[index + 1][0] != "word":
                raise StilError(f"line {line}: repeat without data")
            data.append(words[index + 1][1] * value)
            index += 2
        elif kind == "word":
            data.append(value)
            index += 1
        else:
            raise StilError(f"line {line}: vector data {value!r} not understood")
    return "".join(data)


def read_assignments(definitions, statements, what):
    """Assignments of a V, C or F block: {signal: wave character}, in the order written."""
    found = {}
    for statement in statements:
        if statement.keyword == "Ann" or statement.words[0][0] == "ann":
            continue
        words = statement.words
        if statement.block is not None or len(words) < 3 or words[1][1] != "=":
            raise StilError(f"line {statement.line}: {what} holds something other than assignments")
        target = words[0][1]
        members = definitions.members(target, statement.line)
        data = expand_data(words[2:], statement.line)
        if len(data) != len(members):
            raise StilError(f"line {statement.line}: {target} has {len(members)} signals and {len(data)} "
                            f"characters of data")
        for signal, character in zip(members, data):
            found[signal] = character
    return found


def read_steps(definitions, statements):
    """Statements of a procedure or macro, as (kind, content) pairs."""
    steps = []
    for statement in statements:
        kind = statement.words[0][0]
        keyword = statement.keyword
        if kind == "ann":
            steps.append(("Ann", statement.words[0][1]))
        elif keyword == "W" and len(statement.words) == 2 and statement.block is None:
            table = statement.words[1][1]
            if table not in definitions.tables:
                raise StilError(f"line {statement.line}: no WaveformTable {table}")
            steps.append(("W", table))
        elif keyword in ("V", "C", "F") and statement.block is not None and len(statement.words) == 1:
            steps.append((keyword, read_assignments(definitions, statement.block, keyword)))
        elif keyword == "Shift" and statement.block is not None and len(statement.words) == 1:
            inner = read_steps(definitions, statement.block)
            if any(step[0] not in ("V", "Ann") for step in inner):
                raise StilError(f"line {statement.line}: a Shift may hold only vectors")
            steps.append(("Shift", inner))
        elif keyword == "Loop" and statement.block is not None and len(statement.words) == 2 \
                and statement.words[1][1].isdigit():
            steps.append(("Loop", (int(statement.words[1][1]), read_steps(definitions, statement.block))))
        else:
            raise StilError(f"line {statement.line}: statement {keyword or statement.words[0][1]!r} "
                            f"not understood in a procedure")
    return steps


def read_waveforms(definitions, statements, table_name):
    waves = {}
    for statement in statements:
        if statement.words[0][0] == "ann":
            continue
        if statement.block is None or len(statement.words) != 1:
            raise StilError(f"line {statement.line}: Waveforms of {table_name} not understood")
        target = statement.words[0][1]
        for entry in statement.block:
            if entry.block is None or len(entry.words) != 1:
                raise StilError(f"line {entry.line}: waveform of {target} not understood")
            characters = entry.words[0][1]
            events = {character: [] for character in characters}
            for event in entry.block:
                if len(event.words) != 2 or event.words[0][0] != "expression" or event.block is not None:
                    raise StilError(f"line {event.line}: event of {target} not understood")
                at = time_ns(event.words[0][1], event.line)
                codes = event.words[1][1].split("/")
                if len(codes) != len(characters):
                    raise StilError(f"line {event.line}: {len(characters)} wave characters and "
                                    f"{len(codes)} events")
                for character, code in zip(characters, codes):
                    if code not in ("D", "U", "N", "Z", "L", "H", "X", "T"):
                        raise StilError(f"line {event.line}: event {code} not understood")
                    events[character].append((at, code))
            for signal in definitions.members(target, entry.line):
                for character, sequence in events.items():
                    known = waves.setdefault(signal, {})
                    if character in known and known[character] != sequence:
                        raise StilError(f"line {entry.line}: {signal} has two waveforms for {character}")
                    known[character] = sequence
    return waves


def read_chain(statement):
    if len(statement.words) != 2 or statement.block is None:
        raise StilError(f"line {statement.line}: ScanChain not understood")
    chain = Chain(statement.words[1][1])
    for entry in statement.block:
        words = entry.words
        keyword = entry.keyword
        if words[0][0] == "ann":
            chain.notes.append(words[0][1])
        elif keyword == "ScanLength" and len(words) == 2 and words[1][1].isdigit():
            chain.length = int(words[1][1])
        elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock") and len(words) == 2:
            setattr(chain, {"ScanIn": "scan_in", "ScanOut": "scan_out",
                            "ScanMasterClock": "master_clock"}[keyword], words[1][1])
        elif keyword == "ScanInversion" and len(words) == 2 and words[1][1] in ("0", "1"):
            chain.inversion = int(words[1][1])
        elif keyword == "ScanCells":
            for kind, value, line in words[1:]:
                if kind != "name" or value.startswith("!"):
                    raise StilError(f"line {line}: scan cell {value!r} not understood")
                chain.cells.append(value)
        else:
            raise StilError(f"line {entry.line}: {keyword!r} not understood in ScanChain {chain.name}")
    for field in ("length", "scan_in", "scan_out"):
        if getattr(chain, field) is None:
            raise StilError(f"ScanChain {chain.name} has no {field}")
    return chain


def read(path):
    with open(path) as handle:
        text = handle.read()
    statements, _ = parse_block(tokens(text), 0, False)
    if not statements or statement_words(statements[0]) != ["STIL", "1.0"]:
        raise StilError(f"{path}: does not begin with 'STIL 1.0;'")
    definitions = Definitions()
    for statement in statements[1:]:
        keyword = statement.keyword
        if statement.words[0][0] == "ann":
            continue
        if statement.block is None:
            raise StilError(f"line {statement.line}: top-level statement {keyword!r} not understood")
        if keyword == "Header":
            continue
        if keyword == "Signals":
            for entry in statement.block:
                words = entry.words
                if len(words) != 2 or words[1][1] not in ("In", "Out", "InOut"):
                    raise StilError(f"line {entry.line}: signal not understood")
                definitions.signals[words[0][1]] = words[1][1]
        elif keyword == "SignalGroups":
            for entry in statement.block:
                words = entry.words
                if len(words) != 3 or words[1][1] != "=" or words[2][0] != "expression":
                    raise StilError(f"line {entry.line}: signal group not understood")
                members = signal_list(words[2][1], entry.line)
                unknown = [name for name in members if name not in definitions.signals]
                if unknown:
                    raise StilError(f"line {entry.line}: group {words[0][1]} names unknown signals {unknown[:3]}")
                definitions.groups[words[0][1]] = members
        elif keyword == "Timing":
            for table in statement.block:
                if table.keyword != "WaveformTable" or len(table.words) != 2 or table.block is None:
                    raise StilError(f"line {table.line}: Timing holds something other than a WaveformTable")
                name = table.words[1][1]
                period = None
                waves = None
                for entry in table.block:
                    if entry.keyword == "Period" and len(entry.words) == 2:
                        period = time_ns(entry.words[1][1], entry.line)
                    elif entry.keyword == "Waveforms" and entry.block is not None:
                        waves = read_waveforms(definitions, entry.block, name)
                    elif entry.words[0][0] != "ann":
                        raise StilError(f"line {entry.line}: {entry.keyword!r} not understood in {name}")
                if period is None or waves is None:
                    raise StilError(f"WaveformTable {name} needs a Period and Waveforms")
                for signal, characters in waves.items():
                    for character, events in characters.items():
                        if any(not 0 <= at < period for at, _ in events):
                            raise StilError(f"{name}: an event of {signal} {character} lies outside the period")
                definitions.tables[name] = {"period": period, "waves": waves}
        elif keyword == "ScanStructures":
            for entry in statement.block:
                if entry.words[0][0] == "ann":
                    continue
                if entry.keyword != "ScanChain":
                    raise StilError(f"line {entry.line}: ScanStructures holds {entry.keyword!r}")
                definitions.chains.append(read_chain(entry))
        elif keyword in ("Procedures", "MacroDefs"):
            target = definitions.procedures if keyword == "Procedures" else definitions.macros
            for entry in statement.block:
                if entry.words[0][0] == "ann":
                    continue
                if len(entry.words) != 1 or entry.block is None:
                    raise StilError(f"line {entry.line}: {keyword} entry not understood")
                target[entry.words[0][1]] = read_steps(definitions, entry.block)
        else:
            raise StilError(f"line {statement.line}: block {keyword!r} not understood")
    return definitions


def statement_words(statement):
    return [value for _, value, _ in statement.words]


# Annotations of a scan chain: its segments and lockup latches

SEGMENT = re.compile(r"segment (\S+) cells (\d+)-(\d+) clock (\S+) slot (\d+)\b")
LOCKUP = re.compile(r"lockup (\S+) after cell (\d+), open while (\S+) is low")


def chain_layout(chain):
    """Segments (name, first, last, clock, slot) and lockups (latch, after, clock), cells counted from 1."""
    segments = []
    lockups = []
    for note in chain.notes:
        match = SEGMENT.match(note)
        if match:
            segments.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4),
                             int(match.group(5))))
            continue
        match = LOCKUP.match(note)
        if match:
            lockups.append((match.group(1), int(match.group(2)), match.group(3)))
    return segments, lockups
