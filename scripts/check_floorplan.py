#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed design and flow settings against the floorplan
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

UTILIZATION       = 0.46
UTILIZATION_SLACK = 0.01
HALO_MIN          = 15.0
CHANNEL_MIN       = 170.0
ROW_MIN_WIDTH     = 14.0
ROW_HEIGHT        = 2.72
EDGE_STRIP_MIN    = HALO_MIN + ROW_MIN_WIDTH
READBACK_BITS     = 128
# Two rows of port buffers and 32 of stage flops take 93 um at the core
# edge, and legalization moves some flops up to 15 um further.
READBACK_REACH    = 110.0
CHAINS            = 8
TOP_EDGE_STEP     = 6.9
TOP_EDGE_BAND     = (0.8, 1.5)
SIGNAL_LAYERS     = ('met1', 'met2', 'met3', 'met4')
GRID              = 0.005

EDGES = [
    ('north', r'^(row_|apb_|rb_out|clk$|pclk$|rst_n$|presetn$)'),
    ('south', r'^(pat_|rb_in)'),
    ('west',  r'^(web_|scan_)'),
]
LOWER_ROW = ('u_trim_low.', 'u_history.', 'u_trim_high.')
UPPER_ROW = ('u_row_buffer.', 'u_waveform_table.')


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_settings(path):
    """Plain assignments of a make file, without expansion."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {'west': x0 - die[0], 'east': die[2] - x1, 'south': y0 - die[1], 'north': die[3] - y1}
    return min(distances, key=distances.get)


def bit(name):
    match = re.search(r'\[(\d+)\]$', name)
    return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_settings(check, settings):
    check.expect(settings.get('MIN_ROUTING_LAYER') == 'met1', 'MIN_ROUTING_LAYER is not met1')
    check.expect(settings.get('MAX_ROUTING_LAYER') == 'met4', 'MAX_ROUTING_LAYER is not met4')
    check.expect(settings.get('MIN_CLK_ROUTING_LAYER') in SIGNAL_LAYERS, 'clock routing leaves met1 to met4')
    halo = [float(value) for value in settings.get('MACRO_PLACE_HALO', '0 0').split()]
    check.expect(min(halo) >= HALO_MIN, f'MACRO_PLACE_HALO {halo} below {HALO_MIN} um')
    check.expect(settings.get('SCAN_CHAINS') == str(CHAINS), f'SCAN_CHAINS is not {CHAINS}')
    check.expect({'slow', 'fast'} <= set(settings.get('CORNERS', '').split()) <= {'slow', 'typ', 'fast'},
                 'CORNERS is not slow and fast')
    check.expect('CORE_UTILIZATION' not in settings, 'CORE_UTILIZATION overrides the floorplan script')
    check.expect('DONT_USE_CELLS' in settings, 'DONT_USE_CELLS is not set')


def check_outline(check, plan, design, legal):
    core = design['core']
    width, height = core[2] - core[0], core[3] - core[1]
    start = (plan['cell_area_um2'] + plan['macro_area_um2']) / (width * height)
    check.expect(abs(start - UTILIZATION) <= UTILIZATION_SLACK,
                 f'starting utilization {start:.3f}, planned {UTILIZATION}')
    check.expect(abs(width / height - 1.5) < 0.05, f'aspect {width / height:.2f}, planned 1.5 long side east-west')
    placed = (design['cell_area'] + design['tap_area'] + design['macro_area']) / (width * height)
    check.expect(placed < 0.70, f'placed utilization {placed:.3f} over 0.70')
    # Global placement knows the halos only as cut rows, so legalization clears them.
    if legal:
        check.expect(design['halo_intruders'] == 0, f'{design["halo_intruders"]} cells inside macro halos')
    else:
        print(f'halos: {design["halo_intruders"]} cells before legalization')
    print(f'utilization: start {start:.3f}, placed {placed:.3f} '
          f'(cells {design["cell_area"]:.0f} um2, taps {design["tap_area"]:.0f}, macros {design["macro_area"]:.0f})')


def check_macros(check, plan, design):
    core = design['core']
    planned = {macro['name']: macro for macro in plan['macros']}
    check.expect(len(design['macros']) == 6, f'{len(design["macros"])} macros, planned 6')
    for macro in design['macros']:
        name = macro['name']
        x0, y0, x1, y1 = macro['box']
        if name.startswith(LOWER_ROW):
            check.expect(macro['orient'] == 'R0', f'{name} is {macro["orient"]}, planned R0')
        elif name.startswith(UPPER_ROW):
            check.expect(macro['orient'] == 'MX', f'{name} is {macro["orient"]}, planned MX')
        else:
            check.expect(False, f'{name} belongs to neither macro row')
        check.expect(name in planned, f'{name} is not in the floorplan')
        if name in planned:
            check.expect(abs(planned[name]['x'] - x0) < 0.001 and abs(planned[name]['y'] - y0) < 0.001,
                         f'{name} at ({x0}, {y0}), planned ({planned[name]["x"]}, {planned[name]["y"]})')
        check.expect(all(abs(value / GRID - round(value / GRID)) < 1e-6 for value in (x0, y0)),
                     f'{name} off the manufacturing grid')
        check.expect(x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3], f'{name} outside the core')
        lift = y1 - TOP_EDGE_STEP * math.floor(y1 / TOP_EDGE_STEP)
        check.expect(TOP_EDGE_BAND[0] <= lift <= TOP_EDGE_BAND[1],
                     f'{name} top edge {y1} is {lift:.2f} um above a multiple of {TOP_EDGE_STEP}')
        check.expect(macro['status'] in ('FIRM', 'FIXED', 'LOCKED'), f'{name} is {macro["status"]}')
        # An outer face needs room for its wires and a row of drivers beyond
        # the halo, so no macro stands flush with the core edge.
        for side, edge_gap in (('west', x0 - core[0]), ('east', core[2] - x1)):
            if edge_gap >= CHANNEL_MIN:
                continue
            check.expect(edge_gap >= EDGE_STRIP_MIN, f'{name} leaves a {edge_gap:.1f} um strip at the {side} '
                         f'core edge, below {EDGE_STRIP_MIN}')
            strip = (core[0], x0) if side == 'west' else (x1, core[2])
            rows = [row for row in design.get('rows', []) if row[0] >= strip[0] - 0.01 and row[2] <= strip[1] + 0.01
                    and row[1] >= y0 - 0.01 and row[3] <= y1 + 0.01 and row[2] - row[0] >= ROW_MIN_WIDTH]
            check.expect(len(rows) * ROW_HEIGHT >= 0.9 * (y1 - y0),
                         f'{name} has {len(rows)} rows in its {side} strip, too few for its height')
    for first in design['macros']:
        for second in design['macros']:
            if first['name'] >= second['name']:
                continue
            a, b = first['box'], second['box']
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            check.expect(gap >= 2 * HALO_MIN, f'{first["name"]} and {second["name"]} only {gap:.1f} um apart')
            if gap_y < 0:
                check.expect(gap_x >= CHANNEL_MIN, f'channel between {first["name"]} and {second["name"]} '
                             f'is {gap_x:.1f} um')


def check_pins(check, plan, design):
    die = design['die']
    signal_pins = [pin for pin in design['pins'] if pin['signal'] not in ('POWER', 'GROUND')]
    supply_pins = [pin for pin in design['pins'] if pin['signal'] in ('POWER', 'GROUND')]
    check.expect(all(pin['layer'] in SIGNAL_LAYERS for pin in signal_pins), 'a signal pin lies above met4')
    check.expect(len(supply_pins) > 0 and all(pin['layer'] == 'met5' for pin in supply_pins),
                 'supply pins are not the met5 straps')
    position = {}
    for pin in signal_pins:
        name = pin['name']
        edge = edge_of(pin['box'], die)
        expected = next((side for side, pattern in EDGES if re.match(pattern, name)), None)
        check.expect(expected is not None, f'pin {name} has no planned edge')
        check.expect(edge == expected, f'pin {name} on the {edge} edge, planned {expected}')
        position[name] = ((pin['box'][0] + pin['box'][2]) / 2, (pin['box'][1] + pin['box'][3]) / 2)
    for bit_index in range(128):
        low, high = position.get(f'rb_in[{bit_index}]'), position.get(f'rb_out[{bit_index}]')
        check.expect(low and high and abs(low[0] - high[0]) < 0.01, f'rb_in[{bit_index}] is not below rb_out[{bit_index}]')
        channel = plan['channels'][0]
        check.expect(low and channel[0] <= low[0] <= channel[1], f'rb_in[{bit_index}] outside the readback channel')
    pattern = [position[f'pat_data[{index}]'][0] for index in range(128) if f'pat_data[{index}]' in position]
    check.expect(len(pattern) == 128 and pattern == sorted(pattern), 'pattern pins not in lane order west to east')
    middle = plan['bands']['middle']
    for name, (x, y) in position.items():
        if re.match(EDGES[2][1], name):
            check.expect(middle[0] <= y <= middle[1], f'pin {name} outside the middle band')


def check_readback(check, design):
    position = {}
    for pin in design['pins']:
        box = pin['box']
        position[pin['name']] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    stages = design.get('readback')
    check.expect(isinstance(stages, list), 'the placed design has no readback stages')
    if not isinstance(stages, list):
        return
    found = {entry['bit']: entry for entry in stages}
    worst = {'stage_1': 0.0, 'stage_2': 0.0}
    for bit_index in range(READBACK_BITS):
        entry = found.get(bit_index, {})
        for stage, port in (('stage_1', 'rb_in'), ('stage_2', 'rb_out')):
            flop = entry.get(stage)
            pin = position.get(f'{port}[{bit_index}]')
            check.expect(flop is not None, f'no {stage} flop found for {port}[{bit_index}]')
            check.expect(pin is not None, f'pin {port}[{bit_index}] is missing')
            if flop is None or pin is None:
                continue
            box = flop['box']
            distance = max(abs((box[0] + box[2]) / 2 - pin[0]), abs((box[1] + box[3]) / 2 - pin[1]))
            worst[stage] = max(worst[stage], distance)
            check.expect(distance <= READBACK_REACH, f'{flop["name"]} is {distance:.1f} um from {port}[{bit_index}], '
                         f'limit {READBACK_REACH}')
    print(f'readback: stage 1 within {worst["stage_1"]:.1f} um of rb_in, stage 2 within {worst["stage_2"]:.1f} um '
          f'of rb_out')


def check_chains(check, design, chain_file):
    chains = design['chains']
    check.expect(len(chains) == CHAINS, f'{len(chains)} chains traced, planned {CHAINS}')
    planned = {}
    with open(chain_file) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            index, position, name, clock, kind = line.split()
            planned.setdefault(int(index), []).append((name, clock, kind))
    lengths = []
    for index, chain in enumerate(chains):
        check.expect(chain['end'] == f'scan_out[{index}]', f'chain {index} ends at {chain["end"]}')
        order = planned.get(index, [])
        check.expect([name for name, _, _ in order] == chain['cells'],
                     f'chain {index} in the netlist differs from {os.path.basename(chain_file)}')
        flops = [entry for entry in order if entry[2] != 'lockup']
        lengths.append(len(flops))
        clocks = [clock for _, clock, kind in order if kind != 'lockup']
        changes = sum(1 for first, second in zip(clocks, clocks[1:]) if first != second)
        lockups = sum(1 for _, _, kind in order if kind == 'lockup')
        check.expect(changes <= 1, f'chain {index} changes clock {changes} times')
        check.expect(lockups == changes, f'chain {index} has {lockups} lockup latches for {changes} clock changes')
        if order:
            last = order[-1][0]
            stage = re.search(r'\.stages\[(\d+)\]_reg$', last)
            if stage:
                prefix = last[:stage.start()]
                deepest = max(int(re.search(r'\[(\d+)\]_reg$', name).group(1))
                              for name, _, _ in order if name.startswith(prefix + '.stages['))
                check.expect(int(stage.group(1)) == deepest, f'chain {index} ends on an early synchronizer stage {last}')
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 4, f'chain lengths {min(lengths)} to {max(lengths)} not balanced')
        print(f'chains: {len(lengths)}, {min(lengths)} to {max(lengths)} flops')


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--config', required=True, help='flow settings (make file)')
    parser.add_argument('--build', required=True, help='build folder of the flow')
    parser.add_argument('--stage', required=True, help='database stem, such as 3_place')
    parser.add_argument('--global-placement', action='store_true', help='the database is not legalized yet')
    args = parser.parse_args()

    check = Checker()
    settings = read_settings(args.config)
    check_settings(check, settings)
    paths = {
        'plan':   os.path.join(args.build, 'floorplan', 'floorplan.json'),
        'design': os.path.join(args.build, 'checks', f'{args.stage}.json'),
        'chains': os.path.join(args.build, 'scan', 'chains.txt'),
    }
    missing = [path for path in paths.values() if not os.path.exists(path)]
    check.expect(not missing, f'missing {" ".join(missing)}')
    if not missing:
        with open(paths['plan']) as handle:
            plan = json.load(handle)
        with open(paths['design']) as handle:
            design = json.load(handle)
        check_outline(check, plan, design, not args.global_placement)
        check_macros(check, plan, design)
        check_pins(check, plan, design)
        check_readback(check, design)
        check_chains(check, design, paths['chains'])

    for failure in check.failures:
        print(f'FAIL {failure}')
    if check.failures:
        print(f'check_floorplan: {len(check.failures)} failed, {check.passes} passed')
        sys.exit(1)
    print(f'check_floorplan: {check.passes} passed, 0 failed')


if __name__ == '__main__':
    main()
