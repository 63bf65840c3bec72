#!/usr/bin/env python3
# =============================================================================
# floorplan.py
# Outline, bands, macro rows and pins of stim
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

import cell_report
import liberty

UTILIZATION   = 0.46
# The specification's largest outline (die area, um2)
OUTLINE_MAX   = 4190000.0
ASPECT        = 1.5
CHANNEL_MIN   = 190.0
CHANNEL_MAX   = 260.0
HALO          = 15.0
MARGIN_X      = 5.52
MARGIN_Y      = 5.44
SITE_WIDTH    = 0.46
ROW_HEIGHT    = 2.72
GRID          = 0.005
TOP_EDGE_STEP = 6.9
TOP_EDGE_LIFT = 1.15
MET2_OFFSET   = 0.23
MET2_PITCH    = 0.46
MET3_OFFSET   = 0.34
MET3_PITCH    = 0.68
MET4_PITCH    = 0.92
PIN_PITCH_MIN = 1.38
ROW_MIN_WIDTH = 14.0
STRAP_PITCH   = 27.14
STRAP_TRACKS  = 3
PIN_TRACKS    = 2

# Share of each layer's tracks that global route may use, after the layer
# adjustments of the flow (met1 0.45, met2 0.35, met3 and met4 0.10)
TRACK_SHARE = {'met1': 0.55, 'met2': 0.65, 'met3': 0.90, 'met4': 0.90}
PITCH       = {'met1': 0.34, 'met2': MET2_PITCH, 'met3': MET3_PITCH, 'met4': MET4_PITCH}
VERTICAL    = ('met2', 'met4')
HORIZONTAL  = ('met1', 'met3')

# Band heights of the plan, south to north, scaled to the core.
BANDS = {'south': 260.0, 'middle': 360.0, 'north': 220.0}

# Macro rows, west to east. Lower row in R0 (port 1 north), upper row in MX
# (port 0 north).
LOWER_ROW = ['u_trim_low', 'u_history', 'u_trim_high']
UPPER_ROW = ['u_row_buffer.u_low', 'u_row_buffer.u_high', 'u_waveform_table']


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def snap(value, step=GRID, offset=0.0):
    return round(round((value - offset) / step) * step + offset, 3)


def lef_size(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r'MACRO\s+(\S+)', text).group(1)
    width, height = map(float, re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text).groups())
    return macro, width, height


def lef_faces(path):
    """Signal pins of a macro by the face that holds them, in R0."""
    with open(path) as handle:
        text = handle.read()
    width, height = map(float, re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text).groups())
    faces = {'west': [], 'east': [], 'south': [], 'north': []}
    for match in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.S | re.M):
        name, body = match.groups()
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        rect = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', body)
        if not rect:
            raise SystemExit(f'error: pin {name} of {path} has no rectangle')
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        distance = {'west': x0, 'east': width - x1, 'south': y0, 'north': height - y1}
        faces[min(distance, key=distance.get)].append((name, rect.group(1)))
    return faces


def oriented(faces, orientation):
    swap = {'R0': {}, 'MX': {'south': 'north', 'north': 'south'}, 'MY': {'west': 'east', 'east': 'west'},
            'R180': {'south': 'north', 'north': 'south', 'west': 'east', 'east': 'west'}}[orientation]
    return {swap.get(face, face): pins for face, pins in faces.items()}


def usable_tracks(gap, layers):
    """Tracks that global route may use over a gap, less the met4 straps."""
    tracks = 0.0
    for layer in layers:
        count = gap / PITCH[layer] * TRACK_SHARE[layer]
        if layer == 'met4':
            count -= STRAP_TRACKS * math.ceil(gap / STRAP_PITCH)
        tracks += max(count, 0.0)
    return int(tracks)


def spread(names, low, high, pitch_min, offset, step):
    """Evenly spread pins over [low, high] on a track grid, in list order."""
    if not names:
        return []
    pitch = (high - low) / len(names)
    if pitch < pitch_min:
        raise ValueError(f'{len(names)} pins do not fit in {high - low:.1f} um')
    pitch = math.floor(pitch / step) * step
    start = (low + high) / 2 - pitch * (len(names) - 1) / 2
    return [(name, snap(start + index * pitch, step, offset)) for index, name in enumerate(names)]


def bus(name, width):
    return [f'{name}[{bit}]' for bit in range(width)]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='synthesized flat netlist')
    parser.add_argument('--liberty', required=True, help='standard cell Liberty for areas')
    parser.add_argument('--lef', nargs='+', required=True, help='macro LEFs')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # Areas
    macro_sizes = {}
    macro_faces = {}
    for path in args.lef:
        macro, width, height = lef_size(path)
        macro_sizes[macro] = (width, height)
        macro_faces[macro] = lef_faces(path)
    areas = {name: cell.area for name, cell in liberty.read_cells(args.liberty).items()}
    modules = cell_report.read_netlist(args.netlist)
    instances = modules['stim']
    macros = {name: cell_type for cell_type, name in instances if cell_type in macro_sizes}
    unknown = {cell_type for cell_type, _ in instances if cell_type not in areas and cell_type not in macro_sizes}
    if unknown:
        sys.exit(f'error: cells without area: {" ".join(sorted(unknown))}')
    cell_area = sum(areas[cell_type] for cell_type, _ in instances if cell_type in areas)
    macro_area = sum(macro_sizes[cell_type][0] * macro_sizes[cell_type][1] for cell_type in macros.values())

    # Outline
    # The core is sized for the planned utilization, but the outline never
    # exceeds the specification's: a netlist too large for it gets a core at
    # the largest outline instead, and so a higher utilization at the start.
    core_area = (cell_area + macro_area) / UTILIZATION
    while True:
        core_width = snap(math.sqrt(core_area * ASPECT), SITE_WIDTH)
        core_height = snap(core_area / core_width, ROW_HEIGHT)
        if (core_width + 2 * MARGIN_X) * (core_height + 2 * MARGIN_Y) <= OUTLINE_MAX:
            break
        core_area *= 0.999
    core_x0, core_y0 = MARGIN_X, MARGIN_Y
    core_x1, core_y1 = round(core_x0 + core_width, 3), round(core_y0 + core_height, 3)
    die = (0.0, 0.0, round(core_x1 + MARGIN_X, 3), round(core_y1 + MARGIN_Y, 3))

    # Macro placement by instance name
    def macro_of(unit):
        matches = [name for name in macros if name.startswith(unit + '.') and name.count('.') == unit.count('.') + 1]
        if len(matches) != 1:
            raise SystemExit(f'error: expected one macro below {unit}, found {matches}')
        return matches[0]

    lower = [macro_of(unit) for unit in LOWER_ROW]
    upper = [macro_of(unit) for unit in UPPER_ROW]
    placed = set(lower) | set(upper)
    if placed != set(macros):
        sys.exit(f'error: macros outside the plan: {sorted(set(macros) - placed)}')

    # Columns. The outer faces of the west and east columns hold port 0 address
    # and controls (west) and port 1 address (east). A strip between those faces
    # and the core edge gives their wires a way out and their drivers rows of at
    # least ROW_MIN_WIDTH beyond the halo, which the tap cells need. The strip
    # is taken from the two channels.
    column_width = [max(macro_sizes[macros[row[column]]][0] for row in (lower, upper)) for column in range(3)]
    outer_pins = max(len(oriented(macro_faces[macros[row[column]]], orientation)[face])
                     for row, orientation in ((lower, 'R0'), (upper, 'MX'))
                     for column, face in ((0, 'west'), (2, 'east')))
    # The tap insertion dropped a strip row of 32 sites (14.72 um) at its 14 um
    # minimum and kept one of 33 sites, so the row gets two sites above it.
    strip_rows = HALO + (math.ceil(ROW_MIN_WIDTH / SITE_WIDTH) + 2) * SITE_WIDTH
    strip = strip_rows
    while usable_tracks(strip, VERTICAL) < outer_pins * PIN_TRACKS:
        strip += SITE_WIDTH
    strip = round(strip, 3)
    channel = (core_width - sum(column_width) - 2 * strip) / 2
    if not CHANNEL_MIN <= channel <= CHANNEL_MAX:
        sys.exit(f'error: channel width {channel:.1f} um outside {CHANNEL_MIN} to {CHANNEL_MAX}')
    column_x = [core_x0 + strip, core_x0 + strip + column_width[0] + channel, core_x1 - strip - column_width[2]]
    channels = [(column_x[0] + column_width[0], column_x[1]),
                (column_x[1] + column_width[1], column_x[2])]

    # Bands: macro rows keep their height, the bands share the rest as planned.
    row_height = [max(macro_sizes[macros[name]][1] for name in row) for row in (lower, upper)]
    free = core_height - sum(row_height)
    scale = free / sum(BANDS.values())
    band_height = {band: height * scale for band, height in BANDS.items()}

    def row_top(nominal_top):
        # The top edge sits just above a multiple of 6.9 um.
        base = math.floor((nominal_top - TOP_EDGE_LIFT) / TOP_EDGE_STEP + 0.5) * TOP_EDGE_STEP
        return snap(base + TOP_EDGE_LIFT)

    lower_top = row_top(core_y0 + band_height['south'] + row_height[0])
    upper_top = row_top(lower_top + band_height['middle'] + row_height[1])
    rows = {'lower': (lower_top - row_height[0], lower_top, 'R0', lower),
            'upper': (upper_top - row_height[1], upper_top, 'MX', upper)}

    placements = []
    for row_name, (bottom, top, orientation, names) in rows.items():
        for column, name in enumerate(names):
            width, height = macro_sizes[macros[name]]
            x = snap(column_x[column] + (column_width[column] - width) / 2)
            if column == 0:
                x = snap(column_x[0])
            elif column == 2:
                x = snap(core_x1 - strip - width)
            y = snap(top - height)
            placements.append({'name': name, 'master': macros[name], 'x': x, 'y': y, 'width': width,
                               'height': height, 'orientation': orientation, 'row': row_name})

    bands = {
        'south':  (core_y0, rows['lower'][0]),
        'lower':  rows['lower'][:2],
        'middle': (rows['lower'][1], rows['upper'][0]),
        'upper':  rows['upper'][:2],
        'north':  (rows['upper'][1], core_y1),
    }
    for band, (low, high) in bands.items():
        if high - low < 3 * HALO:
            sys.exit(f'error: band {band} is only {high - low:.1f} um high')

    # -------------------------------------------------------------------------
    # Routing budget at the macro faces
    # -------------------------------------------------------------------------

    # Wires run along a face in the gap in front of it and leave the face on
    # the layer of its pins. Every pin is given two tracks along the face, one
    # for its own net and one for the net of its driver or load.
    budget = []
    for row_name in ('lower', 'upper'):
        row = sorted((placement for placement in placements if placement['row'] == row_name),
                     key=lambda placement: placement['x'])
        below = core_y0 if row_name == 'lower' else rows['lower'][1]
        above = rows['upper'][0] if row_name == 'lower' else core_y1
        for index, placement in enumerate(row):
            x0, y0 = placement['x'], placement['y']
            x1, y1 = x0 + placement['width'], y0 + placement['height']
            gaps = {
                'west':  x0 - (row[index - 1]['x'] + row[index - 1]['width'] if index > 0 else core_x0),
                'east':  (row[index + 1]['x'] if index + 1 < len(row) else core_x1) - x1,
                'south': y0 - below,
                'north': above - y1,
            }
            faces = oriented(macro_faces[placement['master']], placement['orientation'])
            for face in ('west', 'east', 'south', 'north'):
                pins = len(faces[face])
                if not pins:
                    continue
                sideways = face in ('west', 'east')
                along = usable_tracks(gaps[face], VERTICAL if sideways else HORIZONTAL)
                exits = usable_tracks(placement['height'] if sideways else placement['width'],
                                      ('met3',) if sideways else VERTICAL)
                budget.append({'macro': placement['name'], 'face': face, 'pins': pins, 'gap': round(gaps[face], 2),
                               'along': along, 'need': pins * PIN_TRACKS, 'exits': exits})
    short = [entry for entry in budget if entry['along'] < entry['need'] or entry['exits'] < entry['pins']]

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------

    edge_gap = 10.0
    readback = channels[0]
    north = []
    north += spread(bus('row_tdata', 64) + bus('row_tuser', 24) + ['row_tvalid', 'row_tlast', 'row_tready'],
                    column_x[0] + edge_gap, channels[0][0] - edge_gap, PIN_PITCH_MIN, MET2_OFFSET, MET2_PITCH)
    readback_pins = spread(list(range(128)), readback[0], readback[1], PIN_PITCH_MIN, MET2_OFFSET, MET2_PITCH)
    north += [(f'rb_out[{bit}]', x) for bit, x in readback_pins]
    middle_x = column_x[1] + column_width[1] / 2
    north += spread(['rst_n', 'clk'], middle_x - 10, middle_x + 10, PIN_PITCH_MIN, MET2_OFFSET, MET2_PITCH)
    north += spread(['presetn', 'pclk'] + bus('apb_paddr', 12) + ['apb_psel', 'apb_penable', 'apb_pwrite']
                    + bus('apb_pwdata', 32) + bus('apb_pstrb', 4) + bus('apb_prdata', 32)
                    + ['apb_pready', 'apb_pslverr'],
                    column_x[2] + edge_gap, core_x1 - edge_gap, PIN_PITCH_MIN, MET2_OFFSET, MET2_PITCH)

    # Pattern lanes west to east, skipping the readback channel; the beat
    # controls sit between lanes 3 and 4.
    pattern = []
    for lane in range(8):
        pattern += bus('pat_data', 128)[16 * lane:16 * lane + 16]
        if lane == 3:
            pattern += ['pat_valid', 'pat_last', 'pat_strobe', 'pat_ready']
    south_length = core_width - (readback[1] - readback[0]) - 2 * edge_gap
    south = [(f'rb_in[{bit}]', x) for bit, x in readback_pins]
    for name, position in spread(pattern, 0.0, south_length, PIN_PITCH_MIN, 0.0, MET2_PITCH):
        x = core_x0 + edge_gap + position
        if x >= readback[0] - edge_gap:
            x += readback[1] - readback[0]
        south.append((name, snap(x, MET2_PITCH, MET2_OFFSET)))

    middle_band = bands['middle']
    west_names = ['web_enc_a', 'web_enc_b', 'web_splice', 'scan_en', 'scan_mode'] + bus('scan_in', 8) + bus('scan_out', 8)
    west = spread(west_names, middle_band[0] + 2 * HALO, middle_band[1] - 2 * HALO, 5.0, MET3_OFFSET, MET3_PITCH)

    for edge_pins in (north, south, west):
        positions = [position for _, position in edge_pins]
        if len(set(positions)) != len(positions):
            sys.exit('error: two pins share a track')

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'floorplan.mk'), 'w') as handle:
        handle.write('# Written by scripts/floorplan.py\n')
        handle.write(f'export DIE_AREA  = {die[0]} {die[1]} {die[2]} {die[3]}\n')
        handle.write(f'export CORE_AREA = {core_x0} {core_y0} {core_x1} {core_y1}\n')

    with open(os.path.join(args.out, 'pins.tcl'), 'w') as handle:
        handle.write('# Written by scripts/floorplan.py\n')
        for name, x in north:
            handle.write(f'place_pin -pin_name {{{name}}} -layer met2 -location {{{x} {die[3]}}} '
                         f'-pin_size {{0.28 1.0}} -force_to_die_boundary\n')
        for name, x in south:
            handle.write(f'place_pin -pin_name {{{name}}} -layer met2 -location {{{x} 0.0}} '
                         f'-pin_size {{0.28 1.0}} -force_to_die_boundary\n')
        for name, y in west:
            handle.write(f'place_pin -pin_name {{{name}}} -layer met3 -location {{0.0 {y}}} '
                         f'-pin_size {{1.0 0.30}} -force_to_die_boundary\n')

    with open(os.path.join(args.out, 'macros.tcl'), 'w') as handle:
        handle.write('# Written by scripts/floorplan.py\n')
        handle.write(f"source {os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, 'flow', 'place_macros.tcl'))}\n")
        for placement in placements:
            handle.write(f'place_sram {{{placement["name"]}}} {placement["master"]} '
                         f'{placement["x"]} {placement["y"]} {placement["orientation"]}\n')
        handle.write(f'check_srams {len(placements)}\n')

    # The gaps between the macros of a row are kept for routing. Global
    # placement otherwise fills them, and the wires at their mouths overflow.
    # Fences are not used with them, because the placer counts every blockage
    # against each fence's own area and then diverges.
    blockages = []
    for row_name in ('lower', 'upper'):
        row = sorted((placement for placement in placements if placement['row'] == row_name),
                     key=lambda placement: placement['x'])
        for left, right in zip(row, row[1:]):
            x0, x1 = snap(left['x'] + left['width']), snap(right['x'])
            y0, y1 = snap(bands[row_name][0]), snap(bands[row_name][1])
            blockages.append((x0, y0, x1, y1))

    with open(os.path.join(args.out, 'blockages.tcl'), 'w') as handle:
        handle.write('# Written by scripts/floorplan.py\n')
        handle.write(f"source {os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, 'flow', 'blockages.tcl'))}\n")
        for x0, y0, x1, y1 in blockages:
            handle.write(f'channel_blockage {x0} {y0} {x1} {y1}\n')

    plan = {
        'utilization': UTILIZATION, 'aspect': ASPECT, 'halo': HALO,
        'cell_area_um2': round(cell_area, 1), 'macro_area_um2': round(macro_area, 1),
        'die': die, 'core': (core_x0, core_y0, core_x1, core_y1),
        'bands': bands, 'channels': channels, 'edge_strip': strip, 'macros': placements, 'blockages': blockages,
        'face_budget': budget,
        'pins': {'north': [name for name, _ in north], 'south': [name for name, _ in south],
                 'west': [name for name, _ in west]},
        'readback_pairs': [[f'rb_in[{bit}]', f'rb_out[{bit}]'] for bit in range(128)],
    }
    with open(os.path.join(args.out, 'floorplan.json'), 'w') as handle:
        json.dump(plan, handle, indent=1)

    print(f'floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.2f} x '
          f'{core_height:.2f} um at {(cell_area + macro_area) / (core_width * core_height):.2%} '
          f'(planned {UTILIZATION:.0%}, outline at most {OUTLINE_MAX:.0f} um2)')
    print(f'floorplan: channels {channel:.1f} um wide, edge strips {strip:.2f} um, bands ' +
          ', '.join(f'{band} {high - low:.1f}' for band, (low, high) in bands.items()))
    print('floorplan: tracks at the macro faces')
    print(f'  {"macro":<28} {"face":<6} {"pins":>5} {"gap um":>8} {"along":>6} {"need":>5} {"exits":>6}')
    for entry in budget:
        print(f'  {entry["macro"]:<28} {entry["face"]:<6} {entry["pins"]:>5} {entry["gap"]:>8.2f} '
              f'{entry["along"]:>6} {entry["need"]:>5} {entry["exits"]:>6}')
    if short:
        sys.exit('error: too few tracks at ' + ', '.join(f'{entry["macro"]} {entry["face"]}' for entry in short))


if __name__ == '__main__':
    main()
