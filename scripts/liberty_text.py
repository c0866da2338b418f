"""Liberty reader for the block's own timing views: groups, attributes and values."""

import re

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ''

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f'line {line}: cannot read {text[position:position + 20]!r}')
        word = match.group(0)
        if not (word.isspace() or word.startswith('/*') or word.startswith('//') or word == '\\\n'):
            yield word, line
        line += word.count('\n')
        position = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(text):
    """The library group of a Liberty text; LibertyError on anything it cannot read."""
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise LibertyError(f'unexpected end of file, expected {expected or "more"}')
        word, line = stream[position]
        if expected is not None and word != expected:
            raise LibertyError(f'line {line}: expected {expected!r}, found {word!r}')
        position += 1
        return word, line

    def peek():
        if position >= len(stream):
            raise LibertyError('unexpected end of file')
        return stream[position][0]

    def statement(parent):
        name, line = take()
        word, _ = take()
        if word == ':':
            values = []
            while peek() != ';':
                values.append(unquote(take()[0]))
            take(';')
            parent.attributes[name] = ' '.join(values)
            return
        if word != '(':
            raise LibertyError(f'line {line}: expected ":" or "(" after {name!r}, found {word!r}')
        args = []
        while peek() != ')':
            item = take()[0]
            if item != ',':
                args.append(unquote(item))
        take(')')
        word, _ = take()
        if word == ';':
            parent.complex.setdefault(name, []).append(args)
            return
        if word != '{':
            raise LibertyError(f'line {line}: expected "{{" or ";" after {name}(...), found {word!r}')
        group = Group(name, args, line)
        while peek() != '}':
            statement(group)
        take('}')
        parent.groups.append(group)

    root = Group('file', [], 0)
    while position < len(stream):
        statement(root)
    libraries = root.find('library')
    if len(libraries) != 1:
        raise LibertyError(f'{len(libraries)} library groups')
    return libraries[0]


def values(group):
    """The numbers of a table group, values("1, 2", "3, 4") read row by row."""
    rows = group.complex.get('values')
    if not rows:
        raise LibertyError(f'line {group.line}: {group.kind} has no values')
    try:
        return [float(item) for row in rows for cell in row for item in cell.replace(',', ' ').split()]
    except ValueError as error:
        raise LibertyError(f'line {group.line}: {error}')


def expand_pins(cell):
    """{pin name: pin group}, bus members listed under their bit names."""
    pins = {}
    for pin in cell.find('pin'):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.find('bus'):
        for pin in bus.find('pin'):
            for name in pin.args:
                pins[name] = pin
    return pins
