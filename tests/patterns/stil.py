"""STIL procedure reader"""

import re

TOKEN = re.compile(r"""\{\*.*?\*\}|//[^\n]*|/\*.*?\*/|"[^"]*"|'[^']*'|[{};=]|[^\s{};="']+""", re.S)
TIME = re.compile(r"^'\s*([0-9.]+)\s*(ns|ps)\s*'$")
PULSE = "pulse"


class StilError(Exception):
    pass


def tokens(text):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise StilError(f"cannot read '{gap.strip()[:40]}'")
        position = match.end()
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        result.append(token)
    if text[position:].strip():
        raise StilError(f"cannot read '{text[position:].strip()[:40]}'")
    return result


def statements(items, position=0, depth=0):
    """Return a list of (words, block) statements and the position after them"""
    result = []
    words = []
    while position < len(items):
        token = items[position]
        if token == "}":
            if depth == 0:
                raise StilError("unmatched '}'")
            if words:
                raise StilError(f"statement '{' '.join(words)}' has no ';'")
            return result, position + 1
        if token == "{":
            block, position = statements(items, position + 1, depth + 1)
            result.append((words, block))
            words = []
            continue
        position += 1
        if token == ";":
            result.append((words, None))
            words = []
        elif token.startswith("{*"):
            result.append((words + [token], None))
            words = []
        else:
            words.append(token[1:-1] if token.startswith('"') else token)
    if depth:
        raise StilError("a block is not closed")
    if words:
        raise StilError(f"statement '{' '.join(words)}' has no ';'")
    return result, position


def time_ns(word):
    match = TIME.match(word)
    if not match:
        raise StilError(f"time {word} is not a plain ns or ps value")
    value = float(match.group(1))
    return value / 1000 if match.group(2) == "ps" else value


def expand(data):
    """Expand repeats (\\rN chars) in a run of wave characters"""
    result = ""
    position = 0
    while position < len(data):
        word = data[position]
        if word.startswith("\\r"):
            if position + 1 >= len(data) or not word[2:].isdigit():
                raise StilError(f"repeat '{word}' without a count or characters")
            result += data[position + 1] * int(word[2:])
            position += 2
        else:
            result += word
            position += 1
    return result


class Stil:
    """Signals, groups, waveform tables, procedures and macros of one STIL file"""

    def __init__(self, text):
        top, _ = statements(tokens(text))
        if not top or top[0][0][:1] != ["STIL"] or top[0][1] is not None:
            raise StilError("the file does not start with a STIL statement")
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.chains = {}
        for words, block in top[1:]:
            head = words[0] if words else ""
            if head == "Signals":
                self.read_signals(block)
            elif head == "SignalGroups":
                self.read_groups(block)
            elif head == "Timing":
                self.read_timing(block)
            elif head == "Procedures":
                self.procedures.update(self.named_blocks(block, "procedure"))
            elif head == "MacroDefs":
                self.macros.update(self.named_blocks(block, "macro"))
            elif head == "ScanStructures":
                self.read_chains(block)
            elif head in ("Header", "PatternBurst", "PatternExec", "Pattern", "Ann", "UserKeywords"):
                continue
            else:
                raise StilError(f"unknown block '{' '.join(words)}'")
        if not self.signals:
            raise StilError("no Signals block")

    def read_signals(self, block):
        for words, _ in block or []:
            if len(words) != 2 or words[1] not in ("In", "Out", "InOut"):
                raise StilError(f"cannot read the signal '{' '.join(words)}'")
            self.signals[words[0]] = words[1]

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"'{name}' is neither a signal nor a group")

    def read_groups(self, block):
        for words, _ in block or []:
            if len(words) != 3 or words[1] != "=" or not words[2].startswith("'"):
                raise StilError(f"cannot read the group '{' '.join(words)}'")
            names = [part.strip().strip('"') for part in words[2][1:-1].split("+")]
            for name in names:
                if name not in self.signals:
                    raise StilError(f"group {words[0]}: '{name}' is not a signal")
            self.groups[words[0]] = names

    def read_timing(self, block):
        for words, table in block or []:
            if words[:1] == ["Ann"]:
                continue
            if len(words) != 2 or words[0] != "WaveformTable" or table is None:
                raise StilError(f"cannot read '{' '.join(words)}' in Timing")
            period = None
            waves = {}
            for inner, content in table:
                if inner[:1] == ["Period"] and len(inner) == 2:
                    period = time_ns(inner[1])
                elif inner == ["Waveforms"]:
                    for target, characters in content or []:
                        if len(target) != 1 or characters is None:
                            raise StilError(f"cannot read the waveforms of '{' '.join(target)}'")
                        for signal in self.members(target[0]):
                            waves.setdefault(signal, {}).update(self.read_waves(characters))
                elif inner[:1] != ["Ann"]:
                    raise StilError(f"cannot read '{' '.join(inner)}' in table {words[1]}")
            if period is None:
                raise StilError(f"table {words[1]} has no Period")
            self.tables[words[1]] = {"period": period, "waves": waves}

    @staticmethod
    def read_waves(block):
        """Return the events of each wave character, as (time, event) lists"""
        result = {}
        for characters, events in block:
            if len(characters) != 1 or events is None:
                raise StilError(f"cannot read the wave characters '{' '.join(characters)}'")
            lists = {character: [] for character in characters[0]}
            for event in events:
                words = event[0]
                if len(words) != 2:
                    raise StilError(f"cannot read the event '{' '.join(words)}'")
                choices = words[1].split("/")
                if len(choices) == 1:
                    choices = choices * len(characters[0])
                if len(choices) != len(characters[0]):
                    raise StilError(f"events {words[1]} do not match the characters {characters[0]}")
                for character, choice in zip(characters[0], choices):
                    lists[character].append((time_ns(words[0]), choice))
            result.update(lists)
        return result

    @staticmethod
    def named_blocks(block, kind):
        result = {}
        for words, content in block or []:
            if words[:1] == ["Ann"]:
                continue
            if len(words) != 1 or content is None:
                raise StilError(f"cannot read the {kind} '{' '.join(words)}'")
            result[words[0]] = content
        return result

    def read_chains(self, block):
        for words, content in block or []:
            if words[:1] == ["Ann"]:
                continue
            if len(words) != 2 or words[0] != "ScanChain" or content is None:
                raise StilError(f"cannot read '{' '.join(words)}' in ScanStructures")
            chain = {}
            for inner, _ in content:
                if inner:
                    chain[inner[0]] = inner[1:]
            self.chains[words[1]] = chain

    def assign(self, state, words):
        if len(words) < 3 or words[1] != "=":
            raise StilError(f"cannot read the assignment '{' '.join(words)}'")
        names = self.members(words[0])
        data = expand(words[2:])
        if len(data) != len(names):
            raise StilError(f"'{words[0]}' has {len(names)} signals and {len(data)} characters")
        state.update(zip(names, data))

    def run(self, name):
        """Follow a procedure or macro; return its vectors, each a dict of wave characters and whether it shifts"""
        body = self.procedures.get(name, self.macros.get(name))
        if body is None:
            raise StilError(f"no procedure or macro '{name}'")
        state = {}
        table = None
        vectors = []

        def step(items, shifting):
            nonlocal table
            for words, content in items:
                head = words[0] if words else ""
                if head == "W" and len(words) == 2:
                    if words[1] not in self.tables:
                        raise StilError(f"{name}: no waveform table {words[1]}")
                    table = words[1]
                elif head == "Ann":
                    continue
                elif head in ("C", "F", "V") and len(words) == 1 and content is not None:
                    for assignment, _ in content:
                        self.assign(state, assignment)
                    if head == "V":
                        if table is None:
                            raise StilError(f"{name}: a vector before any waveform table")
                        vectors.append({"table": table, "values": dict(state), "shift": shifting})
                elif head == "Shift" and len(words) == 1 and content is not None:
                    step(content, True)
                else:
                    raise StilError(f"{name}: cannot follow '{' '.join(words)}'")

        step(body, False)
        return vectors

    def level(self, vector, signal):
        """Return 0, 1, 'X', PULSE or '#' for an input in a vector"""
        character = vector["values"].get(signal)
        if character is None:
            raise StilError(f"{signal} has no value in the vector")
        if character == "#":
            return "#"
        events = self.tables[vector["table"]]["waves"].get(signal, {}).get(character)
        if events is None:
            raise StilError(f"{signal}: wave character {character} is not in table {vector['table']}")
        drives = [event for _, event in sorted(events) if event in ("D", "U", "N")]
        if not drives:
            raise StilError(f"{signal}: wave character {character} drives nothing")
        if "U" in drives and drives[-1] == "D" and drives.index("U") > 0:
            return PULSE
        return {"D": 0, "U": 1, "N": "X"}[drives[-1]]

    def times(self, vector, signal):
        character = vector["values"][signal]
        return sorted(self.tables[vector["table"]]["waves"][signal][character])
