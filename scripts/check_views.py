#!/usr/bin/env python3
# =============================================================================
# check_views.py
# Hand-off views against the routed database
# =============================================================================

import argparse
import functools
import hashlib
import json
import os
import re
import sys

SIGNAL_LAYERS  = ('met1', 'met2', 'met3', 'met4')
OBSTRUCTED     = ('li1', 'met1', 'met2', 'met3', 'met4')
SUPPLIES       = {'VDD': 'POWER', 'VSS': 'GROUND'}
TIMED_PORTS    = re.compile(r'^(row_|pat_|rb_)')
PORT_GROUPS    = (('row', r'^row_'), ('pattern', r'^pat_'), ('readback', r'^rb_'))
CORNER_NAME    = re.compile(r'^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)$')
CORNER_ORDER   = ('ss', 'tt', 'ff')
GEOMETRY_GRAIN = 0.0015


class CannotRun(Exception):
    pass


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.passes = 0

    def item(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures += 1
        print(f'{"PASS" if condition else "FAIL"} {text}')
        return condition

    def cannot(self, text):
        self.item(False, text)

    def note(self, text):
        print(f'note: {text}')

    def finish(self):
        print(f'{self.name}: {self.passes} passed, {self.failures} failed')
        return 1 if self.failures or not self.passes else 0


def read_lines(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f'missing file {path}')
    if os.path.getsize(path) == 0:
        raise CannotRun(f'empty file {path}')
    with open(path, encoding='utf-8', errors='replace') as handle:
        return handle.read().splitlines()


def near(first, second, grain=GEOMETRY_GRAIN):
    return abs(first - second) <= grain


def same_rect(first, second):
    return all(near(a, b) for a, b in zip(first, second))


def side_of(rect, die):
    x0, y0, x1, y1 = rect
    sides = []
    if near(y1, die[3]):
        sides.append('north')
    if near(y0, die[1]):
        sides.append('south')
    if near(x0, die[0]):
        sides.append('west')
    if near(x1, die[2]):
        sides.append('east')
    return sides[0] if len(sides) == 1 else None


def shown(rect):
    return '(' + ' '.join(f'{value:.3f}' for value in rect) + ')'


def bus_key(name):
    match = re.match(r'^(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# -----------------------------------------------------------------------------
# Routed database (DEF)
# -----------------------------------------------------------------------------

DEF_POINT = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)'
DEF_STRIPE = re.compile(rf'^\s*(?:\+\s*ROUTED|NEW)\s+met5\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+{DEF_POINT}\s+{DEF_POINT}\s*;?\s*$')
DEF_VIA = re.compile(rf'^\s*(?:\+\s*ROUTED|NEW)\s+met5\s+\d+\s+\+\s+SHAPE\s+\w+\s+{DEF_POINT}\s+\S+\s*;?\s*$')


def read_def(path, macros):
    if not os.path.isfile(path):
        raise CannotRun(f'missing file {path}')
    design = {'die': None, 'rows_y': [], 'pins': {}, 'straps': {}, 'macros': dict.fromkeys(macros, 0)}
    section = None
    complete = set()
    units = None
    pin = None
    pending = []
    net = None
    with open(path, encoding='utf-8', errors='replace') as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = float(text.split()[3])
                elif text.startswith('DIEAREA'):
                    values = [float(value) for value in re.findall(r'-?\d+', text)]
                    if len(values) != 4 or units is None:
                        raise CannotRun(f'{path}:{number}: unparsed DIEAREA')
                    design['die'] = tuple(value / units for value in values)
                elif text.startswith('ROW '):
                    design['rows_y'].append(float(text.split()[4]) / units)
                elif re.match(r'^(COMPONENTS|PINS|SPECIALNETS) \d+ ;$', text):
                    section = text.split()[0]
                continue
            if text == f'END {section}':
                if section == 'PINS' and pin is not None and pending:
                    raise CannotRun(f'{path}:{number}: pin {pin} has shapes without a location')
                complete.add(section)
                section = None
                pin = None
                if complete >= {'COMPONENTS', 'PINS', 'SPECIALNETS'}:
                    break
                continue
            if section == 'COMPONENTS':
                match = re.match(r'^-\s+(\S+)\s+(\S+)', text)
                if match and match.group(2) in design['macros']:
                    design['macros'][match.group(2)] += 1
            elif section == 'PINS':
                match = re.match(r'^-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$', text)
                if match:
                    if pending:
                        raise CannotRun(f'{path}:{number}: pin {pin} has shapes without a location')
                    pin = match.group(1).replace('\\', '')
                    attributes = match.group(2)
                    direction = re.search(r'\+\s+DIRECTION\s+(\w+)', attributes)
                    use = re.search(r'\+\s+USE\s+(\w+)', attributes)
                    design['pins'][pin] = {'direction': direction.group(1) if direction else None,
                                           'use': use.group(1) if use else 'SIGNAL', 'rects': []}
                    continue
                match = re.match(r'^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$', text)
                if match:
                    pending.append((match.group(1), [float(value) / units for value in match.groups()[1:]]))
                    continue
                match = re.match(r'^\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;?$', text)
                if match:
                    if match.group(4) != 'N':
                        raise CannotRun(f'{path}:{number}: pin {pin} in orientation {match.group(4)}, only N is read')
                    x, y = float(match.group(2)) / units, float(match.group(3)) / units
                    for layer, (x0, y0, x1, y1) in pending:
                        design['pins'][pin]['rects'].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                    pending = []
                    continue
                if text in ('+ PORT', ';') or re.match(r'^\+\s+SPECIAL$', text):
                    continue
                raise CannotRun(f'{path}:{number}: unparsed line in PINS: {text}')
            elif section == 'SPECIALNETS':
                match = re.match(r'^-\s+(\S+)', text)
                if match:
                    net = match.group(1)
                    continue
                if ' met5 ' not in f' {text} ':
                    continue
                match = DEF_STRIPE.match(text)
                if match:
                    width = float(match.group(1)) / units
                    x0, y0, x1, y1 = match.groups()[1:]
                    x1 = x0 if x1 == '*' else x1
                    y1 = y0 if y1 == '*' else y1
                    x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
                    if y0 != y1:
                        raise CannotRun(f'{path}:{number}: met5 wire of {net} is not horizontal')
                    rect = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                    design['straps'].setdefault(net, []).append(rect)
                elif not DEF_VIA.match(text):
                    raise CannotRun(f'{path}:{number}: unparsed met5 line in SPECIALNETS: {text}')
    for needed in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        if needed not in complete:
            raise CannotRun(f'{path}: no complete {needed} section')
    if design['die'] is None or not design['rows_y']:
        raise CannotRun(f'{path}: no DIEAREA or no ROW')
    return design


# -----------------------------------------------------------------------------
# Pin plan and supply grid settings
# -----------------------------------------------------------------------------

PLACE_PIN = re.compile(r'^place_pin\s+-pin_name\s+\{([^}]+)\}\s+-layer\s+(\S+)\s+-location\s+\{(\S+)\s+(\S+)\}.*$')


def read_pin_plan(path, die):
    plan = {}
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        match = PLACE_PIN.match(text)
        if not match:
            raise CannotRun(f'{path}:{number}: unparsed line: {text}')
        x, y = float(match.group(3)), float(match.group(4))
        plan[match.group(1)] = (side_of((x, y, x, y), die), match.group(2))
    if not plan:
        raise CannotRun(f'{path}: no place_pin line')
    return plan


def read_met5_settings(path):
    settings = {}
    for line in read_lines(path):
        match = re.match(r'^\s*set\s+met5_(width|pitch|offset)\s+([\d.]+)\s*$', line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    if set(settings) != {'width', 'pitch', 'offset'}:
        raise CannotRun(f'{path}: met5_width, met5_pitch and met5_offset not all set')
    return settings


def read_output_load(path):
    loads = [float(match.group(1)) for line in read_lines(path)
             for match in [re.match(r'^\s*set_load\s+([\d.]+)\s+\[all_outputs\]', line)] if match]
    if len(loads) != 1:
        raise CannotRun(f'{path}: expected one set_load on all outputs, found {len(loads)}')
    return loads[0]


# -----------------------------------------------------------------------------
# LEF abstract
# -----------------------------------------------------------------------------

LEF_HEADER = re.compile(r'^(VERSION \S+ ;|BUSBITCHARS "\S+" ;|DIVIDERCHAR "\S+" ;|UNITS|DATABASE MICRONS \d+ ;|'
                        r'END UNITS|END LIBRARY)$')
LEF_RECT = re.compile(r'^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;$')


def read_lef(path):
    macro = {'size': None, 'class': None, 'foreign': None, 'pins': {}, 'obstructions': {}, 'ended': False}
    state = 'top'
    pin = None
    layer = None
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if not text or text.startswith('#'):
            continue
        where = f'{path}:{number}'
        if state == 'top':
            if LEF_HEADER.match(text):
                continue
            match = re.match(r'^MACRO (\S+)$', text)
            if match and macro['foreign'] is None and match.group(1) == 'stim':
                state = 'macro'
                continue
        elif state == 'macro':
            match = re.match(r'^(CLASS|FOREIGN|ORIGIN|SYMMETRY|SITE)\s+(.*?)\s*;$', text)
            if match:
                macro[match.group(1).lower()] = match.group(2)
                continue
            match = re.match(r'^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$', text)
            if match:
                macro['size'] = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r'^PIN (\S+)$', text)
            if match:
                pin = match.group(1)
                if pin in macro['pins']:
                    raise CannotRun(f'{where}: pin {pin} given twice')
                macro['pins'][pin] = {'direction': None, 'use': None, 'rects': []}
                state = 'pin'
                continue
            if text == 'OBS':
                state = 'obs'
                layer = None
                continue
            if text == 'END stim':
                macro['ended'] = True
                state = 'top'
                continue
        elif state == 'pin':
            match = re.match(r'^(DIRECTION|USE|SHAPE)\s+(\w+)\s*;$', text)
            if match:
                macro['pins'][pin][match.group(1).lower()] = match.group(2)
                continue
            if text == 'PORT':
                state = 'port'
                layer = None
                continue
            if text == f'END {pin}':
                state = 'macro'
                continue
        elif state in ('port', 'obs'):
            match = re.match(r'^LAYER\s+(\S+)\s*;$', text)
            if match:
                layer = match.group(1)
                continue
            match = LEF_RECT.match(text)
            if match and layer:
                rect = tuple(float(value) for value in match.groups())
                if state == 'port':
                    macro['pins'][pin]['rects'].append((layer, rect))
                else:
                    macro['obstructions'].setdefault(layer, []).append(rect)
                continue
            if text == 'END':
                state = 'pin' if state == 'port' else 'macro'
                continue
        raise CannotRun(f'{where}: unparsed line: {text}')
    if macro['foreign'] is None or not macro['ended']:
        raise CannotRun(f'{path}: no complete MACRO stim')
    if macro['size'] is None:
        raise CannotRun(f'{path}: MACRO stim has no SIZE')
    return macro


# -----------------------------------------------------------------------------
# Liberty model
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(?P<space>\s+|/\*.*?\*/|\\\n)'
    r'|(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n)))'
    r'|(?P<complex>(?P<ckey>\w+)\s*\((?P<cargs>(?:[^()"]|"[^"]*")*)\)\s*;)',
    re.S)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attrs = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    text = '\n'.join(read_lines(path))
    root = Group('root', '')
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise CannotRun(f'{path}:{line}: unparsed text: {text[position:position + 40].splitlines()[0]}')
        position = match.end()
        if match.group('open'):
            group = Group(match.group('group'), match.group('args').strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group('close'):
            if len(stack) == 1:
                raise CannotRun(f'{path}: unbalanced braces')
            stack.pop()
        elif match.group('simple'):
            stack[-1].attrs[match.group('key')] = match.group('value').strip().strip('"')
        elif match.group('complex'):
            stack[-1].complex.setdefault(match.group('ckey'), []).append(match.group('cargs'))
    if len(stack) != 1:
        raise CannotRun(f'{path}: unterminated group {stack[-1].kind} {stack[-1].name}')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise CannotRun(f'{path}: {len(libraries)} library groups')
    cells = [cell for cell in libraries[0].find('cell') if cell.name == 'stim']
    if len(cells) != 1:
        raise CannotRun(f'{path}: no cell stim')
    pins = {}
    for pin in cells[0].find('pin'):
        pins[pin.name] = pin
    for bus in cells[0].find('bus'):
        for pin in bus.find('pin'):
            pins[pin.name] = pin
    return libraries[0], pins


def numbers(text):
    return [float(value) for value in re.findall(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?', text)]


def table_value(path, pin, table, load, templates=None):
    """Scalar, or linear in load between the two nearest points as the tools read it."""
    values = [numbers(entry) for entry in table.complex.get('values', [])]
    values = [value for row in values for value in row]
    indexes = table.complex.get('index_1') or (templates or {}).get(table.name, [])
    if table.name == 'scalar' and len(values) == 1 and not indexes:
        return values[0]
    if len(indexes) != 1 or 'index_2' in table.complex:
        raise CannotRun(f'{path}: {pin} table {table.kind} is neither scalar nor indexed by load alone')
    index = numbers(indexes[0])
    if len(index) != len(values) or len(index) < 2:
        raise CannotRun(f'{path}: {pin} table {table.kind} has {len(index)} indexes and {len(values)} values')
    segment = max(0, min(len(index) - 2, sum(1 for point in index if point <= load) - 1))
    low, high = index[segment], index[segment + 1]
    share = (load - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def arc_values(path, name, pin, timing_type, load, templates):
    arcs = [timing for timing in pin.find('timing')
            if timing.attrs.get('timing_type') == timing_type and timing.attrs.get('related_pin') == 'clk']
    if not arcs:
        return None
    if len(arcs) > 1:
        raise CannotRun(f'{path}: {name} has {len(arcs)} {timing_type} arcs from clk')
    kinds = ('rise_constraint', 'fall_constraint') if timing_type.startswith('setup') else ('cell_rise', 'cell_fall')
    found = {}
    for edge, kind in zip(('rise', 'fall'), kinds):
        tables = arcs[0].find(kind)
        if len(tables) != 1:
            raise CannotRun(f'{path}: {name} {timing_type} has {len(tables)} {kind} tables')
        found[edge] = table_value(path, name, tables[0], load, templates)
    return found


# -----------------------------------------------------------------------------
# Port timing of the views session
# -----------------------------------------------------------------------------

def read_timing(path):
    lines = read_lines(path)
    header = {}
    rows = {}
    ended = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if ended is not None:
            raise CannotRun(f'{path}:{number}: text after the end line')
        if len(fields) == 2 and fields[0] in ('corner', 'parasitics') and number <= 2:
            header[fields[0]] = fields[1]
        elif len(fields) == 5 and fields[0] in ('setup', 'output') and fields[2] in ('rise', 'fall') \
                and fields[3] in ('model', 'derated'):
            try:
                value = None if fields[4] == 'none' else float(fields[4])
            except ValueError:
                raise CannotRun(f'{path}:{number}: unparsed value: {line}')
            rows[(fields[0], fields[1], fields[2], fields[3])] = value
        elif len(fields) == 2 and fields[0] == 'end' and fields[1].isdigit():
            ended = int(fields[1])
        else:
            raise CannotRun(f'{path}:{number}: unparsed line: {line}')
    if set(header) != {'corner', 'parasitics'}:
        raise CannotRun(f'{path}: no corner and parasitics header')
    if ended is None:
        raise CannotRun(f'{path}: no end line, so the report is cut short')
    if ended != len(rows):
        raise CannotRun(f'{path}: end line counts {ended} rows, {len(rows)} read')
    return header, rows


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_abstract(check, args, design, plan):
    lef = read_lef(args.lef)
    die = design['die']
    width, height = die[2] - die[0], die[3] - die[1]
    check.item(near(lef['size'][0], width) and near(lef['size'][1], height),
               f'outline: SIZE {lef["size"][0]} BY {lef["size"][1]} um, database die {width} x {height} um')
    check.item(lef['class'] == 'BLOCK' and lef['foreign'].split()[0] == 'stim',
               f'outline: CLASS {lef["class"]}, FOREIGN {lef["foreign"]}')

    signals = {name: pin for name, pin in design['pins'].items() if name not in SUPPLIES}
    lef_signals = {name: pin for name, pin in lef['pins'].items() if name not in SUPPLIES}
    missing = sorted(set(signals) - set(lef_signals))
    extra = sorted(set(lef_signals) - set(signals))
    check.item(not missing and not extra,
               f'signal pins: {len(lef_signals)} in the LEF, {len(signals)} in the database'
               + (f', missing {" ".join(missing[:8])}' if missing else '')
               + (f', not in the database {" ".join(extra[:8])}' if extra else ''))
    unplanned = sorted(set(signals) ^ set(plan))
    check.item(not unplanned, f'signal pins: {len(plan)} in the pin plan'
               + (f', differing {" ".join(unplanned[:8])}' if unplanned else ''))

    wrong = []
    sides = {}
    for name in sorted(set(signals) & set(lef_signals), key=bus_key):
        database, abstract = signals[name], lef_signals[name]
        if len(abstract['rects']) != 1 or len(database['rects']) != 1:
            wrong.append(f'{name} has {len(abstract["rects"])} LEF and {len(database["rects"])} database shapes')
            continue
        (lef_layer, lef_rect), (def_layer, def_rect) = abstract['rects'][0], database['rects'][0]
        lef_side, def_side = side_of(lef_rect, die), side_of(def_rect, die)
        planned_side, planned_layer = plan.get(name, (None, None))
        sides.setdefault(lef_side, []).append(name)
        if lef_layer != def_layer or not same_rect(lef_rect, def_rect):
            wrong.append(f'{name} LEF {lef_layer} {shown(lef_rect)} {lef_side}, '
                         f'database {def_layer} {shown(def_rect)} {def_side}')
        elif lef_side != planned_side or lef_layer != planned_layer:
            wrong.append(f'{name} on {lef_side} {lef_layer}, planned {planned_side} {planned_layer}')
        elif lef_layer not in SIGNAL_LAYERS:
            wrong.append(f'{name} on {lef_layer}')
        elif abstract['direction'] != database['direction']:
            wrong.append(f'{name} {abstract["direction"]} in the LEF, {database["direction"]} in the database')
    check.item(not wrong, f'signal pins: shape, layer, side and direction agree for '
               f'{len(signals) - len(wrong)} of {len(signals)}' + ''.join(f'\n     {text}' for text in wrong[:20]))
    check.note('pins by side: ' + ', '.join(f'{side} {len(names)}' for side, names in sorted(
        sides.items(), key=lambda item: str(item[0]))))

    check_supply_pins(check, args, design, lef)

    layers = sorted(lef['obstructions'])
    full = [layer for layer in layers
            if any(same_rect(rect, die) for rect in lef['obstructions'][layer])]
    check.item(tuple(layers) == OBSTRUCTED and tuple(full) == OBSTRUCTED,
               f'obstructions on {" ".join(layers) or "no layer"}, over the whole outline on '
               f'{" ".join(full) or "none"}; expected {" ".join(OBSTRUCTED)}')


def check_supply_pins(check, args, design, lef):
    grid = read_met5_settings(args.pdn)
    die = design['die']
    core_y0 = min(design['rows_y'])
    centers = {}
    for net, use in SUPPLIES.items():
        pin = lef['pins'].get(net)
        if not check.item(pin is not None and pin['use'] == use,
                          f'{net}: LEF pin with USE {pin["use"] if pin else "none"}, expected {use}'):
            continue
        other = [rect for layer, rect in pin['rects'] if layer != 'met5']
        straps = sorted(rect for layer, rect in pin['rects']
                        if layer == 'met5' and near(rect[0], die[0]) and near(rect[2], die[2]))
        database = sorted(design['straps'].get(net, []))
        matched = len(straps) == len(database) and all(same_rect(a, b) for a, b in zip(straps, database))
        check.item(matched and not other and len(straps) > 1,
                   f'{net}: {len(straps)} met5 straps across the outline in the LEF, {len(database)} met5 '
                   f'stripes in the database' + (f', {len(other)} shapes on other layers' if other else ''))
        widths = sorted({round(rect[3] - rect[1], 3) for rect in straps})
        steps = sorted({round(b[1] - a[1], 3) for a, b in zip(straps, straps[1:])})
        check.item(widths == [grid['width']] and steps == [grid['pitch']],
                   f'{net}: strap width {" ".join(map(str, widths))} um, pitch {" ".join(map(str, steps))} um; '
                   f'grid {grid["width"]} um at {grid["pitch"]} um')
        if straps:
            centers[net] = round((straps[0][1] + straps[0][3]) / 2, 3)
    if len(centers) == 2:
        first, second = sorted(centers, key=centers.get)
        expected = round(core_y0 + grid['offset'], 3)
        check.item(near(centers[first], expected) and near(centers[second] - centers[first], grid['pitch'] / 2),
                   f'straps: first {first} centre at y = {centers[first]} um (core {core_y0} + offset '
                   f'{grid["offset"]}), first {second} at {centers[second]} um, half a pitch above')


def check_gds(check, args, design):
    try:
        import klayout.db as kdb
    except ImportError:
        check.cannot('gds cannot run: the klayout Python module is missing')
        return
    if not os.path.isfile(args.gds):
        check.cannot(f'gds cannot run: missing file {args.gds}')
        return
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        check.cannot(f'gds cannot run: {args.gds} unreadable: {str(error).splitlines()[0]}')
        return
    tops = [cell.name for cell in layout.top_cells()]
    if not check.item(tops == ['stim'], f'gds: top cells {" ".join(tops) or "none"}, expected stim'):
        return
    top = layout.top_cell()
    box = top.dbbox()
    die = design['die']
    check.item(same_rect((box.left, box.bottom, box.right, box.top), die),
               f'gds: stim spans {box.left} {box.bottom} {box.right} {box.top} um, die {" ".join(map(str, die))}')
    for macro, count in design['macros'].items():
        cell = layout.cell(macro)
        shapes = 0
        placed = 0
        if cell is not None:
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        check.item(shapes > 0 and placed == count,
                   f'gds: {macro} merged, {shapes} shapes at its top and {len(list(cell.each_child_cell())) if cell else 0} '
                   f'child cells, placed {placed} times, {count} in the database')


def check_liberty(check, args, design, corner, liberty_path, timing_path, load):
    try:
        header, rows = read_timing(timing_path)
        library, pins = read_liberty(liberty_path)
    except CannotRun as error:
        check.cannot(f'{corner} cannot run: {error}')
        return None
    name = os.path.basename(liberty_path)
    check.item(header['corner'] == corner, f'{name}: port report of corner {header["corner"]}')
    match = CORNER_NAME.match(corner)
    if match:
        temperature = float(match.group(3)) * (-1 if match.group(2) else 1)
        voltage = float(f'{match.group(4)}.{match.group(5)}')
        found = (float(library.attrs.get('nom_temperature', 'nan')), float(library.attrs.get('nom_voltage', 'nan')))
        check.item(found == (temperature, voltage),
                   f'{name}: nominal {found[0]} C, {found[1]} V, corner {temperature} C, {voltage} V')
    else:
        check.cannot(f'{name}: corner name {corner} not read')

    templates = {template.name: template.complex.get('index_1', []) for template in library.find('lu_table_template')}
    signals = {pin for pin in design['pins'] if pin not in SUPPLIES}
    supplies = {pin for pin in design['pins'] if pin in SUPPLIES}
    missing = sorted((signals | supplies) - set(pins))
    extra = sorted(set(pins) - signals - supplies)
    timed_supplies = sorted(pin for pin in supplies & set(pins) if pins[pin].find('timing'))
    check.item(not missing and not extra and not timed_supplies,
               f'{name}: {len(pins)} pins, {len(signals)} signal and {len(supplies)} supply pins in the database'
               + (f', missing {" ".join(missing[:8])}' if missing else '')
               + (f', not in the database {" ".join(extra[:8])}' if extra else '')
               + (f', supply pins with arcs {" ".join(timed_supplies)}' if timed_supplies else ''))

    check_parasitics(check, args, corner, header['parasitics'])

    ports = sorted({port for (_, port, _, _) in rows} , key=bus_key)
    expected = sorted((pin for pin in signals if TIMED_PORTS.match(pin)), key=bus_key)
    check.item(ports == expected, f'{name}: report covers {len(ports)} of {len(expected)} row, pattern and readback ports')

    worst = {}
    earliest = {}
    margins = {}
    largest = {}
    largest_derated = {}
    one_sided = []
    compared = 0
    for port in ports:
        pin = pins.get(port)
        if pin is None:
            continue
        kind = 'setup' if pin.attrs.get('direction') == 'input' else 'output'
        timing_type = 'setup_rising' if kind == 'setup' else 'rising_edge'
        pin_load = load + float(pin.attrs.get('capacitance', '0'))
        try:
            arcs = arc_values(liberty_path, port, pin, timing_type, pin_load, templates)
        except CannotRun as error:
            check.cannot(f'{name} cannot run: {error}')
            return None
        key = (kind, next(label for label, pattern in PORT_GROUPS if re.match(pattern, port)))
        for edge in ('rise', 'fall'):
            if (kind, port, edge, 'model') not in rows or (kind, port, edge, 'derated') not in rows:
                check.cannot(f'{name}: {port} {kind} {edge} missing from the port report')
                return None
            model = rows[(kind, port, edge, 'model')]
            derated = rows[(kind, port, edge, 'derated')]
            value = None if arcs is None else arcs[edge]
            if model is None or value is None:
                if model is not None or value is not None:
                    one_sided.append(f'{port} {edge}')
                continue
            compared += 1
            worst[key] = max(worst.get(key, (float('-inf'), '')), (value - model, f'{port} {edge}'))
            earliest[key] = min(earliest.get(key, (float('inf'), '')), (value - model, f'{port} {edge}'))
            margins[key] = max(margins.get(key, (float('-inf'), '')), (derated - model, f'{port} {edge}'))
            largest[key] = max(largest.get(key, (float('-inf'), '')), (value, f'{port} {edge}'))
            largest_derated[key] = max(largest_derated.get(key, (float('-inf'), '')), (derated, f'{port} {edge}'))

    check.item(not one_sided, f'{name}: {compared} arcs compared, {len(one_sided)} in only one of model and report'
               + (f' ({" ".join(one_sided[:8])})' if one_sided else ''))
    check.item(compared > 0, f'{name}: arcs found for the row, pattern and readback ports')
    # The model lumps each output's port net onto its last driver, so its
    # clock-to-output arcs run later than the routed net, never earlier.
    for (kind, group), (latest, late_port) in sorted(worst.items()):
        lowest, early_port = earliest[(kind, group)]
        if kind == 'setup':
            check.item(max(latest, -lowest) <= args.setup_tolerance,
                       f'{name}: {group} setup arcs against the report, {lowest * 1000:+.1f} ps ({early_port}) to '
                       f'{latest * 1000:+.1f} ps ({late_port}), tolerance {args.setup_tolerance * 1000:.0f} ps')
        else:
            check.item(-lowest <= args.setup_tolerance and latest <= args.output_excess,
                       f'{name}: {group} clock-to-output arcs against the report, {lowest * 1000:+.1f} ps '
                       f'({early_port}) to {latest * 1000:+.1f} ps ({late_port}), tolerance '
                       f'{-args.setup_tolerance * 1000:.0f} to {args.output_excess * 1000:+.0f} ps')
    for key, (margin, where) in sorted(margins.items()):
        label = f'{key[1]} {"setup" if key[0] == "setup" else "clock to output"}'
        check.note(f'{name}: {label} largest {largest[key][0]:.3f} ns ({largest[key][1]}), with the derates '
                   f'{largest_derated[key][0]:.3f} ns ({largest_derated[key][1]}); the derates add up to '
                   f'{margin:.3f} ns ({where}), which the model leaves out')

    clock = pins.get('clk')
    latency = {}
    for timing in clock.find('timing') if clock else []:
        kind = timing.attrs.get('timing_type', '')
        tables = timing.find('cell_rise')
        if kind in ('min_clock_tree_path', 'max_clock_tree_path') and len(tables) == 1:
            latency[kind[:3]] = table_value(liberty_path, 'clk', tables[0], 0.0)
    if check.item(set(latency) == {'min', 'max'}, f'{name}: clk tree path arcs {" ".join(sorted(latency)) or "none"}'):
        check.note(f'{name}: clk latency {latency["min"]:.3f} to {latency["max"]:.3f} ns, '
                   f'spread {latency["max"] - latency["min"]:.3f} ns (rising edge, no derates)')
        return latency['max']
    return None


def check_parasitics(check, args, corner, parasitics):
    signoff_folder = os.path.dirname(os.path.realpath(args.signoff_report)) if args.signoff_report else None
    if not signoff_folder or not os.path.realpath(parasitics).startswith(signoff_folder + os.sep):
        check.note(f'{corner}: timed with {parasitics}, not the sign-off extraction')
        check.item(os.path.isfile(parasitics), f'{corner}: parasitics file {parasitics}')
        return
    try:
        with open(args.signoff_report, encoding='utf-8') as handle:
            inputs = json.load(handle).get('inputs', {})
    except (OSError, ValueError) as error:
        check.cannot(f'{corner} cannot run: sign-off report {args.signoff_report} unreadable: {error}')
        return
    recorded = [digest for path, digest in inputs.items() if path.endswith('.odb')]
    same = recorded == [file_digest(args.odb)]
    check.item(same, f'{corner}: timed with the sign-off extraction {os.path.basename(parasitics)}, whose run read '
               f'{"this database" if same else "another database"}')


@functools.lru_cache(maxsize=None)
def file_digest(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f'missing file {path}')
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 24), b''):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Check the hand-off views against the routed database.')
    parser.add_argument('--def', dest='def_file', required=True, help='routed database as DEF')
    parser.add_argument('--pins', required=True, help='pin plan (place_pin commands)')
    parser.add_argument('--pdn', required=True, help='grid script that sets met5_width, met5_pitch, met5_offset')
    parser.add_argument('--constraints', required=True, help='SDC with the output load')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--macro', action='append', default=[], help='macro master merged into the GDS')
    parser.add_argument('--liberty', action='append', default=[], help='CORNER=LIB=PORT_REPORT')
    parser.add_argument('--odb', help='routed database, for the sign-off extraction')
    parser.add_argument('--signoff-report', help='report.json of the sign-off run whose extraction is used')
    parser.add_argument('--setup-tolerance', type=float, default=0.020, help='ns')
    parser.add_argument('--output-excess', type=float, default=0.120,
                        help='ns by which a clock-to-output arc may exceed the report')
    args = parser.parse_args()

    check = Checker('check-views')
    try:
        design = read_def(args.def_file, args.macro)
        plan = read_pin_plan(args.pins, design['die'])
        load = read_output_load(args.constraints)
    except CannotRun as error:
        check.cannot(f'check-views cannot run: {error}')
        return check.finish()

    try:
        check_abstract(check, args, design, plan)
    except CannotRun as error:
        check.cannot(f'abstract cannot run: {error}')
    check_gds(check, args, design)

    if not args.liberty:
        check.cannot('liberty cannot run: no view given')
    latencies = {}
    for entry in args.liberty:
        fields = entry.split('=')
        if len(fields) != 3:
            check.cannot(f'liberty cannot run: {entry} is not CORNER=LIB=PORT_REPORT')
            continue
        corner, liberty_path, timing_path = fields
        try:
            latencies[corner] = check_liberty(check, args, design, corner, liberty_path, timing_path, load)
        except CannotRun as error:
            check.cannot(f'{corner} cannot run: {error}')
            latencies[corner] = None
    ranked = sorted((corner for corner in latencies if corner[:2] in CORNER_ORDER),
                    key=lambda corner: CORNER_ORDER.index(corner[:2]))
    values = [latencies[corner] for corner in ranked]
    if len(values) > 1:
        check.item(None not in values and values == sorted(values, reverse=True) and len(set(values)) == len(values),
                   'corners: clk latency falls from ' + ', '.join(
                       f'{corner} {value:.3f} ns' if value is not None else f'{corner} unknown'
                       for corner, value in zip(ranked, values)))
    return check.finish()


if __name__ == '__main__':
    sys.exit(main())
