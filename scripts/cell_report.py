#!/usr/bin/env python3
# =============================================================================
# cell_report.py
# Cell counts of a netlist against the approved list
# =============================================================================

import argparse
import collections
import re
import sys

import liberty

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1',
            'parameter', 'localparam', 'always', 'initial', 'tri', 'logic'}
INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(', re.S)
MODULE = re.compile(r'^\s*module\s+(\\\S+|[\w$]+)')


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------

def statements(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    for statement in text.split(';'):
        statement = statement.strip()
        if statement:
            yield statement


def read_netlist(path):
    """Instances per module: {module: [(cell type, instance name)]}."""
    modules = collections.OrderedDict()
    current = None
    for statement in statements(path):
        for part in re.split(r'\bendmodule\b', statement):
            part = part.strip()
            module = MODULE.match(part)
            if module:
                current = module.group(1).lstrip('\\')
                modules[current] = []
                continue
            instance = INSTANCE.match(part)
            if current is None or not instance or instance.group(1) in KEYWORDS:
                continue
            modules[current].append((instance.group(1).lstrip('\\'), instance.group(2).lstrip('\\')))
    if not modules:
        raise ValueError(f'{path}: no module found')
    return modules


def unit_of(name):
    """Top-level unit of a flat name: up to the first u_ component."""
    parts = name.split('.')
    if len(parts) == 1:
        return '(top)'
    for index, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:index + 1])
    return parts[0]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--approved', required=True, help='approved cells, one a line')
    parser.add_argument('--macro', action='append', default=[], help='macro cell allowed besides the list')
    parser.add_argument('--liberty', help='Liberty for cell areas')
    parser.add_argument('--top', help='top module (default: the last one)')
    parser.add_argument('--units', action='store_true', help='also count cells per top-level unit')
    args = parser.parse_args()

    with open(args.approved) as handle:
        approved = {line.strip() for line in handle if line.strip() and not line.startswith('#')}
    if not approved:
        sys.exit(f'error: {args.approved} is empty')
    areas = {}
    if args.liberty:
        areas = {name: cell.area for name, cell in liberty.read_cells(args.liberty).items()}

    modules = read_netlist(args.netlist)
    top = args.top or next(reversed(modules))
    if top not in modules:
        sys.exit(f'error: module {top} not in {args.netlist}')

    # Flatten any hierarchy below the top
    cells = []
    pending = [(top, '')]
    while pending:
        module, prefix = pending.pop()
        for cell_type, name in modules[module]:
            if cell_type in modules:
                pending.append((cell_type, f'{prefix}{name}.'))
            else:
                cells.append((cell_type, prefix + name))

    by_type = collections.Counter(cell_type for cell_type, _ in cells)
    failing = sorted(cell_type for cell_type in by_type
                     if cell_type not in approved and cell_type not in args.macro)

    print(f'{"cell":<44} {"count":>7} {"area_um2":>12}')
    for cell_type, count in sorted(by_type.items()):
        mark = '  NOT APPROVED' if cell_type in failing else ''
        print(f'{cell_type:<44} {count:>7} {count * areas.get(cell_type, 0.0):>12.1f}{mark}')
    total_area = sum(areas.get(cell_type, 0.0) for cell_type, _ in cells)
    print(f'{"total":<44} {len(cells):>7} {total_area:>12.1f}')

    if args.units:
        counts = collections.Counter()
        unit_areas = collections.Counter()
        for cell_type, name in cells:
            unit = unit_of(name)
            counts[unit] += 1
            unit_areas[unit] += areas.get(cell_type, 0.0)
        print()
        print(f'{"unit":<44} {"cells":>7} {"area_um2":>12}')
        for unit in sorted(counts):
            print(f'{unit:<44} {counts[unit]:>7} {unit_areas[unit]:>12.1f}')

    if failing:
        print()
        for cell_type in failing:
            print(f'FAIL cell outside the approved list: {cell_type} ({by_type[cell_type]})')
        sys.exit(1)
    print('PASS every cell is approved')


if __name__ == '__main__':
    main()
