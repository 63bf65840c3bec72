#!/usr/bin/env python3
# =============================================================================
# cell_list.py
# Cell-list report of the final netlist, as reStructuredText
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

CELL_ROW    = re.compile(r'^(PASS|FAIL) (\S+)\s+(\d+)\s+([\d.]+)  (.+)$')
CHECK_ROW   = re.compile(r'^(PASS|FAIL) (every .*|netlist and layout .*)$')
CLASS_ROW   = re.compile(r'^(\S+(?: \S+)?)\s+(\d+)\s+([\d.]+)$')
CLOSING_ROW = re.compile(r'^cells: (\d+) passed, (\d+) failed$')


def fail(text):
    print(f'cell_list: {text}')
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'missing or empty report {path}')
    cells, checks, classes = [], [], []
    closing = None
    with open(path, encoding='utf-8') as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if closing is not None:
            fail(f'{path}:{number}: text after the closing line')
        if not line.strip() or re.match(r'^\s+cell\s+count\s+area_um2\s+rule$', line) \
                or re.match(r'^class\s+count\s+area_um2$', line):
            continue
        match = CELL_ROW.match(line)
        if match and not CHECK_ROW.match(line):
            cells.append((match.group(2), int(match.group(3)), float(match.group(4)), match.group(5).strip(),
                          match.group(1) == 'PASS'))
            continue
        match = CHECK_ROW.match(line)
        if match:
            checks.append((match.group(2), match.group(1) == 'PASS'))
            continue
        match = CLASS_ROW.match(line)
        if match:
            classes.append((match.group(1), int(match.group(2)), float(match.group(3))))
            continue
        match = CLOSING_ROW.match(line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
            continue
        fail(f'{path}:{number}: unparsed line: {line}')
    if closing is None:
        fail(f'{path}: no closing line, so the cell check did not finish')
    if not cells or not classes:
        fail(f'{path}: no cell rows or no class rows')
    if closing != (sum(ok for *_, ok in cells) + sum(ok for _, ok in checks),
                   sum(not ok for *_, ok in cells) + sum(not ok for _, ok in checks)):
        fail(f'{path}: the closing line does not count the rows read')
    return cells, checks, classes


def digest(path):
    if not os.path.isfile(path):
        fail(f'missing database {path}')
    hasher = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 24), b''):
            hasher.update(block)
    return hasher.hexdigest()


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), os.getcwd())
    return relative if not relative.startswith('..') else path


def table(header, rows, widths):
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(f'{text:<{width}}' for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(f'{text:<{width}}' for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return ['   ' + line if line else '' for line in lines]


def main():
    parser = argparse.ArgumentParser(description='Write the cell-list report from the output of layout_report.py cells.')
    parser.add_argument('--report', required=True, help='output of layout_report.py cells')
    parser.add_argument('--database', required=True, help='routed database that the layout was written from')
    parser.add_argument('--def', dest='def_file', required=True, help='layout that the cell check read')
    parser.add_argument('--run', required=True, help='name of the run that built the database')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells, checks, classes = read_report(args.report)
    outside = [cell for cell in cells if not cell[4]]
    standard = [cell for cell in cells if cell[3] != 'macro']
    instances = sum(count for _, count, *_ in cells)

    title = 'Cell list of the final netlist'
    text = ['=' * len(title), title, '=' * len(title), '',
            f'This file is written by ``scripts/cell_list.py`` (``make cells-report``). It lists the layout '
            f'``{shown_path(args.def_file)}`` of the run {args.run}, written from the routed database '
            f'``{shown_path(args.database)}`` (SHA-256 ``{digest(args.database)[:16]}``). The approval of each cell '
            'is that of ``scripts/layout_report.py cells`` against the approved list that '
            '``scripts/approved_cells.py`` builds from the kit library.', '',
            '1 Summary', '=========', '',
            f'The layout holds {instances:,} instances of {len(cells)} cell types, of which {len(standard)} are '
            f'standard cells and {len(cells) - len(standard)} are SRAM macros. '
            + (f'{len(outside)} cell types are outside the approved list ({", ".join(name for name, *_ in outside)}).'
               if outside else 'No cell type is outside the approved list.'), '',
            'The table gives the instances by class.', '',
            '.. table:: Instances by class', '']
    text += table(('Class', 'Count', 'Area (um2)'),
                  [(name, f'{count:,}', f'{area:,.1f}') for name, count, area in classes], (16, 9, 13))
    text += ['', 'The netlist was compared with the layout as follows.', '',
             '.. table:: Netlist against layout', '']
    text += table(('Result', 'Comparison'), [('pass' if ok else 'fail', name) for name, ok in checks], (6, 72))
    text += ['', '2 Cell types', '============', '',
             'The table gives every cell type of the layout, its count and its approval.', '',
             '.. table:: Cell types', '']
    text += table(('Cell', 'Count', 'Area (um2)', 'Approval'),
                  [(name, f'{count:,}', f'{area:,.1f}', rule if ok else f'{rule} (fails)')
                   for name, count, area, rule, ok in cells], (36, 8, 13, 40))

    with open(args.out, 'w', encoding='utf-8') as handle:
        handle.write('\n'.join(text) + '\n')
    print(f'cell_list: {len(cells)} cell types, {instances} instances, {len(outside)} outside the approved list, '
          f'written to {args.out}')
    failed = [name for name, ok in checks if not ok]
    return 1 if outside or failed else 0


if __name__ == '__main__':
    sys.exit(main())
