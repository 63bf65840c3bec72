#!/usr/bin/env python3
# =============================================================================
# layout_report.py
# Own checks of the final layout and its views
# =============================================================================

import argparse
import collections
import os
import re
import sys

import liberty

HOLD_SHARE_MAX        = 0.08
START_UTILIZATION     = 0.46
START_TOLERANCE       = 0.005
# Flat sky130hd blocks with signals on met1 to met4 have routed clean at a final
# 68% and failed at 74%.
FINAL_UTILIZATION_MAX = 0.68

PHYSICAL_CLASSES = {'CORE WELLTAP': 'tap', 'CORE SPACER': 'fill/decap', 'CORE ANTENNACELL': 'antenna diodes'}

HOLD_BUFFER = re.compile(r'^hold\d+$')

# Instance names that the tools and the flow scripts give to inserted cells
INSERTED_ORIGINS = [
    ('hold',        HOLD_BUFFER),
    ('clock tree',  re.compile(r'^(clkbuf_|clkload|delaybuf_|clone_clk|clk_root_buffer|pclk_root_buffer|clock_repeater_|clock_leaf_buffer_|clock_branch_delay_|sram_clock_tap_|sram_clock_buffer_|clock_gate_tap_|port_clock_tap_|clock_leaf_split_|clock_gate_leaf_|clock_gate_driver_|clock_branch_leaf_|clock_way_\d+$|p?clk_trunk_\d+$)')),
    ('resizer',     re.compile(r'^(wire|load_slew|max_cap|max_length|rebuffer|split|input|output|clone|fanout)\d+$')),
    ('flow script', re.compile(r'^(sram_drive_|fanout_\w+_\d+_\d+$|scan_out_buffer_|scan_lockup_|macro_way_\d+$|readback_repeater_\d+_\d+$|readback_scan_\d+$|sram_output_\d+$|eco_split_\d+$|eco_way_\d+_\d+$|eco_repeater_\d+$|eco_driver_\d+$|eco_sram_out_\d+$)')),
]

CATEGORIES = ['flops', 'clock gates', 'clock buffers', 'hold buffers', 'repair buffers', 'drive buffers',
              'antenna diodes', 'logic', 'tap', 'fill/decap', 'macros']
BUFFER_CATEGORIES = ('clock buffers', 'hold buffers', 'repair buffers', 'drive buffers')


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

    def finish(self):
        print(f'{self.name}: {self.passes} passed, {self.failures} failed')
        return 1 if self.failures else 0


def read_text(path):
    if not path or not os.path.isfile(path):
        raise CannotRun(f'missing file {path}')
    if os.path.getsize(path) == 0:
        raise CannotRun(f'empty file {path}')
    with open(path, encoding='utf-8', errors='replace') as handle:
        return handle.read()


def plain(name):
    """Instance name without DEF or Verilog escapes."""
    return name.replace('\\', '')


# -----------------------------------------------------------------------------
# LEF reader
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = 'CORE'
        self.width = 0.0
        self.height = 0.0
        self.signal_pins = []

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r'^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            master = Master(match.group(1))
            body = match.group(2)
            kind = re.search(r'^\s*CLASS\s+([^;]+?)\s*;', body, re.M)
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body, re.M)
            if not kind or not size:
                raise CannotRun(f'{path}: macro {master.name} has no CLASS or SIZE')
            master.kind = ' '.join(kind.group(1).split())
            master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
                if not use or use.group(1) not in ('POWER', 'GROUND'):
                    master.signal_pins.append(pin.group(1))
            masters[master.name] = master
    if not masters:
        raise CannotRun(f'no MACRO in {" ".join(paths)}')
    return masters, sites


# -----------------------------------------------------------------------------
# DEF reader: outline, rows and components
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.rows = []
        self.components = {}
        self.core = None


def read_def(path, sites):
    if not path or not os.path.isfile(path):
        raise CannotRun(f'missing file {path}')
    layout = Layout()
    units = None
    section = None
    statement = ''
    finished = False
    with open(path, encoding='utf-8', errors='replace') as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'UNITS':
                    units = float(words[3])
                elif words[0] == 'ROW':
                    match = re.match(r'\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)'
                                     r'\s+STEP\s+(\d+)\s+(\d+)\s*;', line)
                    if not match:
                        raise CannotRun(f'{path}: unparsed line: {line.strip()}')
                    layout.rows.append(match.groups())
                elif words[0] == 'COMPONENTS':
                    section = 'components'
                    declared = int(words[1])
                continue
            if line.strip().startswith('END COMPONENTS'):
                finished = True
                break
            statement += line
            if ';' not in line:
                continue
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)\s', statement)
            if not match:
                raise CannotRun(f'{path}: unparsed component: {statement.strip()[:100]}')
            layout.components[plain(match.group(1))] = match.group(2)
            statement = ''
    if units is None:
        raise CannotRun(f'{path}: no UNITS')
    if not finished:
        raise CannotRun(f'{path}: no complete COMPONENTS section')
    if len(layout.components) != declared:
        raise CannotRun(f'{path}: {len(layout.components)} components, {declared} declared')
    if not layout.rows:
        raise CannotRun(f'{path}: no ROW')

    # The core is the bounding box of the rows.
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in layout.rows:
        if site not in sites:
            raise CannotRun(f'{path}: row site {site} is in no LEF')
        width, height = sites[site]
        x0, y0 = int(x) / units, int(y) / units
        columns, lines = int(columns), int(lines)
        x1 = x0 + (int(step_x) / units * (columns - 1) if columns > 1 else 0.0) + width
        y1 = y0 + (int(step_y) / units * (lines - 1) if lines > 1 else 0.0) + height
        boxes.append((x0, y0, x1, y1))
    layout.core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes)]
    return layout


# -----------------------------------------------------------------------------
# Verilog reader: flat gate netlists
# -----------------------------------------------------------------------------

STATEMENT = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1', 'tri'}


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a netlist with one module."""
    text = read_text(path)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    modules = re.findall(r'^\s*module\s+(\S+)', text, re.M)
    if len(modules) != 1:
        raise CannotRun(f'{path}: {len(modules)} modules, a flat netlist has one')
    body = text[re.search(r'^\s*module\s', text, re.M).start():]
    if 'endmodule' not in body:
        raise CannotRun(f'{path}: no endmodule')
    body = body[:body.rindex('endmodule')]
    instances = {}
    for statement in body.split(';')[1:]:
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CannotRun(f'{path}: unparsed statement: {" ".join(statement.split())[:100]}')
        pins = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(match.group(3))}
        instances[plain(match.group(2))] = (plain(match.group(1)), pins)
    if not instances:
        raise CannotRun(f'{path}: no instance')
    return instances


# -----------------------------------------------------------------------------
# Liberty facts
# -----------------------------------------------------------------------------

class LibertyCell:
    def __init__(self, group):
        self.name = group.args
        self.area = float(group.attrs.get('area', '0') or 0)
        self.clock_gate = 'clock_gating_integrated_cell' in group.attrs
        self.sequential = bool(group.find('ff') or group.find('latch') or group.find('statetable'))
        self.inputs = [pin.args for pin in group.find('pin') if pin.attrs.get('direction') == 'input']
        self.outputs = {pin.args: pin.attrs.get('function') for pin in group.find('pin')
                        if pin.attrs.get('direction') == 'output'}
        self.clock_inputs = [pin.args for pin in group.find('pin') if pin.attrs.get('clock_gate_clock_pin') == 'true']
        self.clock_outputs = [pin.args for pin in group.find('pin') if pin.attrs.get('clock_gate_out_pin') == 'true']
        self.buffer = self.inverter = False
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not self.sequential:
            function = next(iter(self.outputs.values()))
            if function:
                tree = liberty.parse_function(function)
                table = liberty.truth_table(lambda values: liberty.evaluate(tree, values), self.inputs)
                self.buffer = table == [False, True]
                self.inverter = table == [True, False]


def read_liberty(path):
    read_text(path)
    libraries = liberty.read_groups(path).find('library')
    if not libraries:
        raise CannotRun(f'{path}: no library group')
    return {group.args: LibertyCell(group) for group in libraries[0].find('cell')}


# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

def clock_buffers(instances, cells, clock_ports):
    """Buffers and inverters reached from the clock ports through buffers, inverters and clock gates."""
    loads = collections.defaultdict(list)
    for name, (cell_type, pins) in instances.items():
        cell = cells.get(cell_type)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.inputs:
                loads[net].append((name, pin))
    found = set()
    pending = list(clock_ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell_type, pins = instances[name]
            cell = cells[cell_type]
            if cell.buffer or cell.inverter:
                found.add(name)
                outputs = list(cell.outputs)
            elif cell.clock_gate and pin in cell.clock_inputs:
                outputs = cell.clock_outputs
            else:
                continue
            for output in outputs:
                net = pins.get(output)
                if net and net not in seen:
                    seen.add(net)
                    pending.append(net)
    return found


def classify(layout, masters, netlist, cells, synthesized, clock_ports):
    """{instance: category} of every placed component."""
    tree = clock_buffers(netlist, cells, clock_ports)
    categories = {}
    for name, master_name in layout.components.items():
        master = masters[master_name]
        cell = cells.get(master_name)
        if master.kind.startswith('BLOCK'):
            category = 'macros'
        elif master.kind in PHYSICAL_CLASSES:
            category = PHYSICAL_CLASSES[master.kind]
        elif cell is not None and cell.clock_gate:
            category = 'clock gates'
        elif cell is not None and cell.sequential:
            category = 'flops'
        elif name in tree:
            category = 'clock buffers'
        elif HOLD_BUFFER.match(name):
            category = 'hold buffers'
        elif cell is not None and (cell.buffer or cell.inverter) and name not in synthesized:
            category = 'drive buffers' if origin(name) == 'flow script' else 'repair buffers'
        else:
            category = 'logic'
        categories[name] = category
    return categories


def origin(name):
    return next((label for label, pattern in INSERTED_ORIGINS if pattern.match(name)), None)


# -----------------------------------------------------------------------------
# Common inputs
# -----------------------------------------------------------------------------

def add_layout_arguments(parser):
    parser.add_argument('--def', dest='def_file', required=True, help='placed or routed DEF')
    parser.add_argument('--lef', nargs='+', required=True, help='technology, cell and macro LEFs')


def load_layout(args):
    masters, sites = read_lefs(args.lef)
    layout = read_def(args.def_file, sites)
    unknown = sorted({master for master in layout.components.values() if master not in masters})
    if unknown:
        raise CannotRun(f'masters in no LEF: {" ".join(unknown[:5])}')
    return layout, masters


def load_classes(args):
    layout, masters = load_layout(args)
    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.netlist)
    synthesized = set(read_netlist(args.synthesized))
    categories = classify(layout, masters, netlist, cells, synthesized, args.clock)
    return layout, masters, cells, netlist, synthesized, categories


def core_area(layout):
    core = layout.core
    return (core[2] - core[0]) * (core[3] - core[1])


def cell_area(layout, masters, categories):
    """Standard cells without fill, decap, tap and macros."""
    return sum(masters[master].area for name, master in layout.components.items()
               if categories[name] not in ('tap', 'fill/decap', 'macros'))


# -----------------------------------------------------------------------------
# Cell list
# -----------------------------------------------------------------------------

def check_cells(args):
    check = Checker('cells')
    layout, masters, cells, netlist, synthesized, categories = load_classes(args)
    approved = {line.strip() for line in read_text(args.approved).splitlines()
                if line.strip() and not line.startswith('#')}

    # Approval of every master
    by_master = collections.Counter(layout.components.values())
    print(f'{"":4} {"cell":<44} {"count":>7} {"area_um2":>12}  rule')
    for master_name, count in sorted(by_master.items()):
        master = masters[master_name]
        if master.kind.startswith('BLOCK'):
            allowed = master_name in args.macro
            rule = 'macro' if allowed else 'macro not in the plan'
        elif master_name in cells:
            allowed = master_name in approved
            rule = 'approved' if allowed else 'outside the approved list'
        elif master.kind in PHYSICAL_CLASSES and not master.signal_pins:
            # Fill and tap cells have no Liberty entry, so the list, which is built
            # from the Liberty, cannot name them. No rule of the list bans a cell
            # without a logic function.
            allowed = master_name.startswith(args.prefix)
            rule = f'physical only ({master.kind})' if allowed else 'physical only, not of the kit library'
        else:
            allowed = False
            rule = 'in no Liberty and not physical only'
        check.item(allowed, f'{master_name:<44} {count:>7} {count * master.area:>12.1f}  {rule}')

    # The netlist against the layout
    missing = sorted(name for name in netlist if name not in layout.components)
    check.item(not missing, f'every netlist instance is placed ({len(netlist)} instances'
                            + (f', missing {" ".join(missing[:3])})' if missing else ')'))
    different = sorted(name for name, (cell_type, _) in netlist.items()
                       if name in layout.components and layout.components[name] != cell_type)
    check.item(not different, 'netlist and layout agree on every master'
                              + (f' (not {" ".join(different[:3])})' if different else ''))
    extra = sorted(name for name, master in layout.components.items()
                   if name not in netlist and masters[master].kind not in PHYSICAL_CLASSES)
    check.item(not extra, 'every placed cell but physical-only ones is in the netlist'
                          + (f' (not {" ".join(extra[:3])})' if extra else ''))

    # Counts by class for the run record
    counts = collections.Counter(categories.values())
    areas = collections.Counter()
    for name, category in categories.items():
        areas[category] += masters[layout.components[name]].area
    print()
    print(f'{"class":<16} {"count":>8} {"area_um2":>13}')
    for category in CATEGORIES:
        print(f'{category:<16} {counts[category]:>8} {areas[category]:>13.1f}')
    print(f'{"total":<16} {sum(counts.values()):>8} {sum(areas.values()):>13.1f}')
    return check.finish()


# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------

def check_hold(args):
    check = Checker('hold')
    layout, masters, cells, netlist, synthesized, categories = load_classes(args)

    # A renamed hold buffer would hide among these, so every name must be known.
    inserted = [name for name, category in categories.items() if category in BUFFER_CATEGORIES]
    unknown = sorted(name for name in inserted if origin(name) is None)
    check.item(not unknown, f'every inserted buffer has a known origin ({len(inserted)} buffers'
                            + (f', unknown {" ".join(unknown[:5])})' if unknown else ')'))

    total = cell_area(layout, masters, categories)
    if total <= 0:
        raise CannotRun('no standard cell area')
    holds = [name for name, category in categories.items() if category == 'hold buffers']
    hold_area = sum(masters[layout.components[name]].area for name in holds)
    share = hold_area / total
    check.item(share < HOLD_SHARE_MAX,
               f'hold buffers {len(holds)}, {hold_area:.1f} um2 of {total:.1f} um2 cell area '
               f'(no fill, decap, tap or macros): {100 * share:.2f}%, limit under {100 * HOLD_SHARE_MAX:.0f}%')
    return check.finish()


# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

def check_utilization(args):
    check = Checker('utilization')
    layout, masters = load_layout(args)
    core = core_area(layout)

    # Start: as initialize_floorplan -utilization counts it, from the synthesized netlist
    cells = read_liberty(args.liberty)
    synthesized = read_netlist(args.synthesized)
    macro_area = 0.0
    standard_area = 0.0
    unknown = set()
    for cell_type, _ in synthesized.values():
        if cell_type in cells:
            standard_area += cells[cell_type].area
        elif cell_type in masters and masters[cell_type].kind.startswith('BLOCK'):
            macro_area += masters[cell_type].area
        else:
            unknown.add(cell_type)
    if unknown:
        raise CannotRun(f'synthesized cells without area: {" ".join(sorted(unknown)[:5])}')
    start = (standard_area + macro_area) / core
    check.item(abs(start - START_UTILIZATION) <= START_TOLERANCE,
               f'start {100 * start:.2f}% ({standard_area:.0f} um2 cells and {macro_area:.0f} um2 macros '
               f'over {core:.0f} um2 core), planned {100 * START_UTILIZATION:.0f}% '
               f'within {100 * START_TOLERANCE:.1f} points')

    # Final: every placed cell but fill and decap
    used = collections.Counter()
    for master_name in layout.components.values():
        master = masters[master_name]
        if master.kind == 'CORE SPACER':
            continue
        used['macros' if master.kind.startswith('BLOCK') else 'cells'] += master.area
    final = (used['cells'] + used['macros']) / core
    check.item(final <= FINAL_UTILIZATION_MAX,
               f'final {100 * final:.2f}% ({used["cells"]:.0f} um2 cells with taps and diodes, '
               f'{used["macros"]:.0f} um2 macros), {100 * (final - start):+.2f} points from the start, '
               f'limit {100 * FINAL_UTILIZATION_MAX:.0f}%')
    return check.finish()


# -----------------------------------------------------------------------------
# Clock-tree slew
# -----------------------------------------------------------------------------

REPORT_LINE = re.compile(r'^(\S+)\s+(buffer|gate|register|macro|port)\s+(\S+)\s+(-?[\d.]+)$')


def slew_limit(path, seen=None):
    """Tightest set_max_transition outside data paths in an SDC and the files it sources."""
    seen = seen if seen is not None else set()
    seen.add(os.path.abspath(path))
    limits = []
    for line in read_text(path).splitlines():
        words = line.split('#', 1)[0].split()
        if words[:1] == ['set_max_transition'] and '-data_path' not in words:
            values = [word for word in words[1:] if re.fullmatch(r'\d+(\.\d*)?', word)]
            if not values:
                raise CannotRun(f'{path}: unparsed line: {line.strip()}')
            limits.append(float(values[0]))
        source = re.match(r'\s*source\s+.*?([\w.]+\.sdc)\]?\s*$', line)
        if source:
            child = os.path.join(os.path.dirname(path), source.group(1))
            if os.path.abspath(child) not in seen:
                child_limit = slew_limit(child, seen)
                if child_limit is not None:
                    limits.append(child_limit)
    return min(limits) if limits else None


def check_clock_slew(args):
    check = Checker('clock-slew')
    for mode_sdc in args.mode:
        mode, _, sdc = mode_sdc.partition('=')
        limit = slew_limit(sdc)
        if limit is None:
            raise CannotRun(f'{sdc} sets no set_max_transition')
        for corner in args.corners:
            path = os.path.join(args.reports, f'clock_slew_{mode}_{corner}.rpt')
            lines = read_text(path).splitlines()
            if len(lines) < 2 or lines[-1] != 'end':
                raise CannotRun(f'{path}: no end line')
            header = dict(re.findall(r'(\w+)=(\S+)', lines[0]))
            for key in ('mode', 'corner', 'parasitics', 'registers', 'unreached'):
                if key not in header:
                    raise CannotRun(f'{path}: header without {key}')
            if (header['mode'], header['corner']) != (mode, corner):
                raise CannotRun(f'{path}: written for {header["mode"]} {header["corner"]}')
            pins = []
            for line in lines[1:-1]:
                match = REPORT_LINE.match(line)
                if not match:
                    raise CannotRun(f'{path}: unparsed line: {line}')
                pin, kind, cell, slew = match.groups()
                pins.append((float(slew), pin, kind, cell))
            kinds = collections.Counter(kind for _, _, kind, _ in pins)
            if kinds['register'] == 0:
                raise CannotRun(f'{path}: no register clock pin in the report')

            label = f'{mode:<5} {corner:<13}'
            over = sorted((pin for pin in pins if pin[0] > limit), reverse=True)
            worst = max(pins)
            check.item(not over,
                       f'{label} worst {worst[0]:.3f} ns at {worst[1]} ({worst[3]}), limit {limit:.3f} ns, '
                       f'{len(over)} of {len(pins)} pins over ({kinds["port"]} port, {kinds["buffer"]} buffer, '
                       f'{kinds["gate"]} gate, {kinds["register"]} register, {kinds["macro"]} macro pins; '
                       f'parasitics {header["parasitics"]})')
            for slew, pin, kind, cell in over[:args.list]:
                print(f'     {slew:.3f} ns {pin} ({kind}, {cell})')
            check.item(header['unreached'] == '0' and kinds['macro'] == args.macro_pins,
                       f'{label} {header["registers"]} register clock pins, {header["unreached"]} off the network, '
                       f'{kinds["macro"]} of {args.macro_pins} macro clock pins traced')
    return check.finish()


# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# What the head of each view must hold
VIEW_SIGNATURES = {
    '.gds':  (b'\x00\x06\x00\x02', 'GDSII header'),
    '.lef':  (b'MACRO stim', 'MACRO stim'),
    '.lib':  (b'cell (', 'cell group'),
    '.v':    (b'module stim', 'module stim'),
    '.spef': (b'*SPEF', '*SPEF header'),
    '.sdc':  (b'create_clock', 'create_clock'),
}
VIEW_HEAD_BYTES = 1 << 20


def check_views(args):
    check = Checker('views')
    for name in args.files:
        path = os.path.join(args.folder, name)
        extension = os.path.splitext(name)[1]
        if extension not in VIEW_SIGNATURES:
            raise CannotRun(f'no signature for {name}')
        signature, label = VIEW_SIGNATURES[extension]
        if not os.path.isfile(path):
            check.item(False, f'{name} missing')
            continue
        size = os.path.getsize(path)
        if size == 0:
            check.item(False, f'{name} empty')
            continue
        with open(path, 'rb') as handle:
            head = handle.read(VIEW_HEAD_BYTES)
        found = head.startswith(signature) if extension == '.gds' else signature in head
        check.item(found, f'{name} {size} bytes' + ('' if found else f', no {label} in its first MB'))
    return check.finish()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    for name in ('cells', 'hold'):
        command = commands.add_parser(name)
        add_layout_arguments(command)
        command.add_argument('--netlist', required=True, help='netlist of the layout')
        command.add_argument('--synthesized', required=True, help='synthesized netlist, for inserted cells')
        command.add_argument('--liberty', required=True, help='standard cell Liberty')
        command.add_argument('--clock', action='append', default=[], help='clock port')
        if name == 'cells':
            command.add_argument('--approved', required=True, help='approved cells, one a line')
            command.add_argument('--macro', action='append', default=[], help='macro allowed besides the list')
            command.add_argument('--prefix', default='sky130_fd_sc_hd__', help='kit library of physical cells')

    command = commands.add_parser('utilization')
    add_layout_arguments(command)
    command.add_argument('--synthesized', required=True, help='synthesized netlist')
    command.add_argument('--liberty', required=True, help='standard cell Liberty')

    command = commands.add_parser('clock-slew')
    command.add_argument('--reports', required=True, help='folder of clock_slew_MODE_CORNER.rpt')
    command.add_argument('--mode', action='append', required=True, help='NAME=SDC of each mode')
    command.add_argument('--corners', nargs='+', required=True)
    command.add_argument('--macro-pins', type=int, required=True, help='clock pins of all macros')
    command.add_argument('--list', type=int, default=10, help='pins over the limit to list')

    command = commands.add_parser('views')
    command.add_argument('--folder', required=True)
    command.add_argument('--files', nargs='+', required=True)

    args = parser.parse_args()
    run = {'cells': check_cells, 'hold': check_hold, 'utilization': check_utilization,
           'clock-slew': check_clock_slew, 'views': check_views}[args.command]
    try:
        sys.exit(run(args))
    except (CannotRun, ValueError) as error:
        print(f'FAIL {args.command} cannot run: {error}')
        sys.exit(1)


if __name__ == '__main__':
    main()
