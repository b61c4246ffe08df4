"""Reading the groups, attributes and tables of a Liberty timing view."""

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, key, default=None):
        for name, value in self.attributes:
            if name == key:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _unquote(word):
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1].replace('\\\n', '').replace('\\', '')
    return word


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        word = match.group(2) or match.group(3) or match.group(5)
        yield word, match.start(match.lastindex)


def parse(text):
    """The library group, each group with its text offsets."""
    stream = list(tokens(text))
    root = Group("root", [], 0)
    stack = [root]
    index = 0
    count = len(stream)
    while index < count:
        word, offset = stream[index]
        if word == "}":
            group = stack.pop()
            group.end = offset + 1
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 < count and stream[index + 1][0] == ":":
            value_words = []
            index += 2
            while index < count and stream[index][0] not in (";", "}"):
                value_words.append(_unquote(stream[index][0]))
                index += 1
            stack[-1].attributes.append((word, " ".join(value_words)))
            continue
        if index + 1 < count and stream[index + 1][0] == "(":
            args = []
            index += 2
            while stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(_unquote(stream[index][0]))
                index += 1
            index += 1
            if index < count and stream[index][0] == "{":
                group = Group(word, args, offset)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.append((word, args))
            continue
        raise ValueError(f"unexpected Liberty word {word!r} at offset {offset}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(values):
    if isinstance(values, list):
        values = ",".join(values)
    return [float(value) for value in re.split(r"[,\s]+", values.strip()) if value]


def cells(library):
    return library.children("cell")


def pins(cell, library):
    """{name: pin group} of every pin, bus members included, and the buses with their ranges."""
    found = {}
    buses = []
    types = {group.name(): group for group in library.children("type") + cell.children("type")}
    for group in cell.groups:
        if group.kind == "pin":
            found[group.name()] = group
        elif group.kind == "bus":
            bus_type = types.get(group.attribute("bus_type"))
            if bus_type is None:
                raise ValueError(f"bus {group.name()} has no type")
            first = int(bus_type.attribute("bit_from"))
            last = int(bus_type.attribute("bit_to"))
            buses.append((group.name(), first, last, group.attribute("direction")))
            for member in group.children("pin"):
                found[member.name()] = member
    return found, buses


def table(group, library):
    """(index_1, values) of a one-dimensional table group."""
    template = group.name()
    values = numbers(group.attribute("values"))
    index = group.attribute("index_1")
    if index is None:
        for candidate in library.children("lu_table_template"):
            if candidate.name() == template:
                index = candidate.attribute("index_1")
    if index is None:
        raise ValueError(f"table {template} has no index")
    index = numbers(index)
    if len(index) != len(values):
        raise ValueError(f"table {template} is not one-dimensional")
    return index, values


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    for position in range(1, len(index)):
        if point <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            share = (point - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    raise ValueError("empty table")
