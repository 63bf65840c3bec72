#!/usr/bin/env python3
# =============================================================================
# approved_cells.py
# Yield-approved cell subset and its don't-use list
# =============================================================================

import argparse
import re
import sys

import liberty

PREFIX = 'sky130_fd_sc_hd__'

SIMPLE_GATE = re.compile(r'^(and|or|nand|nor)(\d)(b*)$')
COMPLEX_GATE = re.compile(r'^([ao])(\d+(?:bb\d+)?b?)(o|a|oi|ai)$')
DELAY_CELL = re.compile(r'^(dlygate|dlymetal|clkdlybuf)')
DRIVE = re.compile(r'_(\d+)$')


# -----------------------------------------------------------------------------
# Expected functions from cell names
# -----------------------------------------------------------------------------

def literal(pin):
    inverted = pin.endswith('_N')
    return lambda values: values[pin] != inverted


def simple_function(match, inputs):
    kind = match.group(1)
    literals = [literal(pin) for pin in inputs]
    if kind in ('and', 'nand'):
        base = lambda values: all(term(values) for term in literals)
    else:
        base = lambda values: any(term(values) for term in literals)
    if kind.startswith('n'):
        return lambda values: not base(values)
    return base


def complex_terms(match, inputs):
    """Term sizes in name order, checked against the pin letters."""
    sizes = [int(digit) for digit in match.group(2).replace('b', '')]
    groups = {}
    for pin in inputs:
        groups.setdefault(pin[0], []).append(pin)
    letters = sorted(groups)
    if [len(groups[letter]) for letter in letters] != sizes:
        raise ValueError(f'pins {inputs} do not match terms {sizes}')
    return [groups[letter] for letter in letters]


def complex_function(match, terms):
    inner_and = match.group(1) == 'a'
    inverted = match.group(3).endswith('i')
    term_functions = []
    for pins in terms:
        literals = [literal(pin) for pin in pins]
        if inner_and:
            term_functions.append(lambda values, literals=literals: all(term(values) for term in literals))
        else:
            term_functions.append(lambda values, literals=literals: any(term(values) for term in literals))
    if inner_and:
        base = lambda values: any(term(values) for term in term_functions)
    else:
        base = lambda values: all(term(values) for term in term_functions)
    if inverted:
        return lambda values: not base(values)
    return base


def mux4_function(values):
    select = values['S0'] + 2 * values['S1']
    return values[f'A{select}']


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def single_wide_term(tree):
    """A lone AND or OR of four or more literals, under any name."""
    while tree[0] == 'not':
        tree = tree[1][0]
    if tree[0] not in ('and', 'or'):
        return False
    leaves = [node[1][0] if node[0] == 'not' else node for node in tree[1]]
    return len(leaves) >= 4 and all(node[0] == 'var' for node in leaves)


def classify(cell):
    """Return (rule, reason) for a banned cell, None for an approved one."""
    base = cell.name[len(PREFIX):]
    family = DRIVE.sub('', base)
    logic_outputs = {pin: function for pin, function in cell.outputs.items() if function}
    if not logic_outputs:
        return None
    trees = {pin: liberty.parse_function(function) for pin, function in logic_outputs.items()}

    def check(expected):
        (pin, tree), = trees.items()
        inputs = sorted(liberty.variables(tree) | set(cell.inputs))
        actual = liberty.truth_table(lambda values: liberty.evaluate(tree, values), inputs)
        if actual != liberty.truth_table(expected, inputs):
            raise ValueError(f'{cell.name}: function "{logic_outputs[pin]}" does not match its name')

    verdict = None
    simple = SIMPLE_GATE.match(family)
    complex_gate = COMPLEX_GATE.match(family)
    if simple:
        check(simple_function(simple, cell.inputs))
        if int(simple.group(2)) >= 4:
            verdict = ('1', f'four-input {simple.group(1).upper()}')
    elif complex_gate:
        terms = complex_terms(complex_gate, cell.inputs)
        check(complex_function(complex_gate, terms))
        sizes = [len(term) for term in terms]
        if max(sizes) >= 4:
            verdict = ('2', f'{max(sizes)}-input inner term')
        elif len(sizes) >= 4:
            verdict = ('2', f'{len(sizes)}-input outer term')
    elif family == 'mux4':
        check(mux4_function)
        verdict = ('3', '4:1 mux')
    else:
        for pin, tree in trees.items():
            if not cell.sequential and single_wide_term(tree):
                raise ValueError(f'{cell.name}: four-input gate under an unexpected name')

    if verdict is None and DELAY_CELL.match(family):
        verdict = ('4', 'delay cell')
    drive = DRIVE.search(base)
    if verdict is None and drive and not 1 <= int(drive.group(1)) <= 8:
        verdict = ('5', f'drive strength {drive.group(1)}')
    return verdict


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty')
    parser.add_argument('--dont-use', required=True, help='banned cells, one a line')
    parser.add_argument('--approved', required=True, help='approved cells, one a line')
    parser.add_argument('--report', help='banned cells with their rule')
    args = parser.parse_args()

    cells = liberty.read_cells(args.liberty)
    foreign = [name for name in cells if not name.startswith(PREFIX)]
    if foreign:
        sys.exit(f'error: cells outside {PREFIX}*: {" ".join(foreign[:5])}')

    banned = {}
    errors = []
    for name in sorted(cells):
        try:
            verdict = classify(cells[name])
        except ValueError as error:
            errors.append(str(error))
            continue
        if verdict:
            banned[name] = verdict
    if errors:
        for error in errors:
            print(f'error: {error}', file=sys.stderr)
        sys.exit(1)

    with open(args.dont_use, 'w') as handle:
        handle.writelines(f'{name}\n' for name in banned)
    with open(args.approved, 'w') as handle:
        handle.writelines(f'{name}\n' for name in sorted(cells) if name not in banned)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(f'# {"cell":<40} rule  reason\n')
            for name, (rule, reason) in banned.items():
                handle.write(f'{name:<42} {rule:<5} {reason}\n')

    counts = {}
    for rule, _ in banned.values():
        counts[rule] = counts.get(rule, 0) + 1
    summary = ', '.join(f'rule {rule}: {counts[rule]}' for rule in sorted(counts))
    print(f'approved_cells: {len(cells)} cells, {len(banned)} banned ({summary}), '
          f'{len(cells) - len(banned)} approved')


if __name__ == '__main__':
    main()
