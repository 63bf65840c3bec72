# =============================================================================
# liberty.py
# Liberty cell reader and Boolean function evaluator
# =============================================================================

import itertools
import re

# -----------------------------------------------------------------------------
# Group reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?)'
    r'|(?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;)',
    re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return text.replace('\\\n', ' ')


def read_groups(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = strip_comments(handle.read())
    root = Group('root', '')
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = Group(match.group('group'), match.group('args').strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group('close'):
            if len(stack) == 1:
                raise ValueError(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('attr'):
            stack[-1].attrs[match.group('key')] = match.group('value').strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f'{path}: unterminated group {stack[-1].kind} {stack[-1].args}')
    return root


class Cell:
    def __init__(self, name, area, inputs, outputs, sequential):
        self.name = name
        self.area = area
        self.inputs = inputs
        self.outputs = outputs
        self.sequential = sequential


def read_cells(path):
    root = read_groups(path)
    libraries = root.find('library')
    if not libraries:
        raise ValueError(f'{path}: no library group')
    cells = {}
    for group in libraries[0].find('cell'):
        inputs = []
        outputs = {}
        for pin in group.find('pin'):
            direction = pin.attrs.get('direction', '')
            if direction == 'input':
                inputs.append(pin.args)
            elif direction == 'output':
                outputs[pin.args] = pin.attrs.get('function')
        for bus in group.find('bus'):
            for pin in bus.find('pin'):
                if bus.attrs.get('direction') == 'input':
                    inputs.append(pin.args)
        sequential = bool(group.find('ff') or group.find('latch') or group.find('statetable'))
        area = float(group.attrs.get('area', '0') or 0)
        cells[group.args] = Cell(group.args, area, inputs, outputs, sequential)
    return cells


# -----------------------------------------------------------------------------
# Function parser
# -----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r'\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!()&*|+^\']))')


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f'cannot parse function "{text}" at {position}')
        position = match.end()
        if match.group('name'):
            tokens.append(('name', match.group('name')))
        elif match.group('const'):
            tokens.append(('const', match.group('const') == '1'))
        else:
            tokens.append(('op', match.group('op')))
    parser = _Parser(tokens)
    tree = parser.parse_or()
    if parser.index != len(tokens):
        raise ValueError(f'trailing tokens in function "{text}"')
    return tree


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (('op', '|'), ('op', '+')):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ('or', terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ('op', '^'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ('xor', terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (('op', '&'), ('op', '*')):
                self.take()
                terms.append(self.parse_not())
            elif kind in ('name', 'const') or (kind, value) in (('op', '('), ('op', '!')):
                terms.append(self.parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else ('and', terms)

    def parse_not(self):
        if self.peek() == ('op', '!'):
            self.take()
            return ('not', [self.parse_not()])
        node = self.parse_atom()
        while self.peek() == ('op', "'"):
            self.take()
            node = ('not', [node])
        return node

    def parse_atom(self):
        kind, value = self.take()
        if kind == 'name':
            return ('var', value)
        if kind == 'const':
            return ('const', value)
        if (kind, value) == ('op', '('):
            node = self.parse_or()
            if self.take() != ('op', ')'):
                raise ValueError('missing )')
            return node
        raise ValueError(f'unexpected token {value}')


def evaluate(tree, values):
    kind, body = tree
    if kind == 'var':
        return values[body]
    if kind == 'const':
        return body
    if kind == 'not':
        return not evaluate(body[0], values)
    results = [evaluate(node, values) for node in body]
    if kind == 'and':
        return all(results)
    if kind == 'or':
        return any(results)
    if kind == 'xor':
        return sum(results) % 2 == 1
    raise ValueError(kind)


def truth_table(function, inputs):
    table = []
    for bits in itertools.product((False, True), repeat=len(inputs)):
        table.append(function(dict(zip(inputs, bits))))
    return table


def variables(tree):
    kind, body = tree
    if kind == 'var':
        return {body}
    if kind == 'const':
        return set()
    found = set()
    for node in body:
        found |= variables(node)
    return found
