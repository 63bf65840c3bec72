#!/usr/bin/env python3
# ==============================================================================
# gen_scenarios.py
# Testbench scenarios for the stim block
# ==============================================================================

import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'

# ------------------------------------------------------------------------------
# Register offsets and sizes
# ------------------------------------------------------------------------------

DROP_PERIOD       = 0x00C
EDGES_PER_ROW     = 0x010
PAGE_ROWS         = 0x014
GAP_ROWS          = 0x018
BAND_CONFIG       = 0x01C
EXERCISE_INTERVAL = 0x020
XT_THIS           = 0x024
XT_LAST           = 0x028
TABLE_ADDR        = 0x030

NOZZLES           = 2048
ROW_WORDS         = 32
START_CYCLES      = 264
ONE               = 1 << 16
FORWARD           = ['00', '10', '11', '01']

# ------------------------------------------------------------------------------
# Tables common to every scenario
# ------------------------------------------------------------------------------


def descriptor(draw, band, drop_class):
    if band == 63:
        fields = (15, 7, 15, 7)
    elif band == 62:
        fields = (draw.randint(0, 3), 0, draw.randint(0, 6), 0)
    elif drop_class in (0, 7):
        fields = (draw.randint(0, 4), draw.randint(1, 3), draw.randint(2, 9), draw.choice((0, 0, 1, 2)))
    else:
        width_early = 0 if draw.random() < 0.08 else draw.randint(1, 5)
        width_late = 0 if draw.random() < 0.08 else draw.randint(1, 4)
        fields = (draw.randint(0, 6), width_early, draw.randint(1, 9), width_late)
    start, width_early, gap, width_late = fields
    energy = draw.randint(0, 255)
    spare = draw.getrandbits(10)
    return start | width_early << 4 | gap << 7 | width_late << 11 | energy << 14 | spare << 22


def trim_byte(draw, spread):
    value = draw.randint(-128, 127) if draw.random() < 0.04 else draw.randint(-spread, spread)
    return value & 0xFF


def trim_word(draw):
    lanes = []
    for _ in range(2):
        lanes.append(trim_byte(draw, 20) | trim_byte(draw, 40) << 8)
    return lanes[0] | lanes[1] << 16


def standard_tables():
    draw = random.Random(20240611)
    words = {}
    for band in range(64):
        for drop_class in range(8):
            words[8 * band + drop_class] = descriptor(draw, band, drop_class)
    for address in range(0x200, 0x600):
        words[address] = trim_word(draw)
    return words


def coefficient_register(draw):
    value = 0
    for distance in range(4):
        value |= (draw.randint(-32, 31) & 0x3F) << (8 * distance)
    return value


TABLES = standard_tables()

# ------------------------------------------------------------------------------
# Row bitmaps
# ------------------------------------------------------------------------------


def row_words(nozzles):
    words = [0] * ROW_WORDS
    for nozzle in nozzles:
        words[nozzle >> 6] |= 1 << (nozzle & 63)
    return words


def random_row(draw, density):
    return row_words(n for n in range(NOZZLES) if draw.random() < density)


def span(first, last):
    return range(first, last + 1)


BOUNDARY_ROWS = [
    row_words([*span(6, 9), *span(62, 66), *span(2040, 2047)]),
    row_words([6, 8, 62, 64, 66, 2041, 2043, 2045, 2047]),
    row_words([7, 9, 63, 65, 2040, 2042, 2044, 2046]),
    row_words([*span(1, 200), *span(2000, 2047), *span(62, 66)]),
    row_words(span(0, 2047)),
    row_words([]),
    row_words([0, 2047, 8, 15, 16, 63, 64, 127, 128, 1023, 1024, 1535, 1536]),
    row_words([*span(5, 10), *span(61, 67), *span(2039, 2047), *span(511, 513)]),
    row_words([n for n in span(0, 2047) if n % 3 != 2]),
    row_words([*span(7, 8), *span(63, 64), *span(2046, 2047)]),
]

# ------------------------------------------------------------------------------
# Encoder and placement estimate
# ------------------------------------------------------------------------------


class Web:
    def __init__(self):
        self.position = 0
        self.lines = []
        self.forward_events = []
        self.reverse = 0

    def step(self, cycle, direction=1):
        self.position = (self.position + direction) % 4
        self.lines.append((cycle, f'enc {FORWARD[self.position]}'))
        if direction < 0:
            self.reverse += 1
        elif self.reverse:
            self.reverse -= 1
        else:
            self.forward_events.append(cycle + 1)

    def error(self, cycle):
        self.position = (self.position + 2) % 4
        self.lines.append((cycle, f'enc {FORWARD[self.position]}'))

    def spread(self, first, last, count):
        for number in range(1, count + 1):
            self.step(first + (last - first) * number // count)
        return last

    def run(self, first, period, count):
        cycle = first
        for _ in range(count):
            self.step(cycle)
            cycle += period
        return cycle


def estimate_positions(events, edges_per_row, drop_period, page_rows, gap_rows, stop_drop):
    """Print drop start index and tag of every placed position (no queue limit)."""
    distance = 0
    previous = None
    page, index = 0, 0
    positions = []
    for event in events:
        if event <= -START_CYCLES:
            previous = event
            continue
        period = 0xFFFF if previous is None else min(event - previous, 0xFFFF)
        moving = previous is not None and period < 0xFFFF
        previous = event
        if distance >= ONE:
            distance -= ONE
            continue
        delay = ((distance & 0xFFFF) * period) >> 16 if moving else 0
        distance += max(edges_per_row, ONE) - ONE
        print_time = event + delay + drop_period + 8
        drop = print_time // drop_period
        gap = index >= page_rows
        if drop < stop_drop:
            positions.append((drop, (page, index), gap))
        index += 1
        if index >= page_rows + gap_rows:
            index, page = 0, page + 1
    return positions

# ------------------------------------------------------------------------------
# Scenario writer
# ------------------------------------------------------------------------------


class Scenario:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.config = []
        self.timed = []
        self.table_addr = 0
        self.tables = dict(TABLES)
        self.end = None

    def cfg(self, offset, value):
        self.config.append((offset, value))

    def at(self, cycle, text):
        self.timed.append((cycle, text))

    def row(self, cycle, tag, words):
        page, index = tag
        self.at(cycle, f'row {page:x} {index:x} ' + ' '.join(f'{word:016x}' for word in words))

    def badrow(self, cycle, tag, words):
        page, index = tag
        self.at(cycle, f'badrow {page:x} {index:x} {len(words):x} ' + ' '.join(f'{word:016x}' for word in words))

    def web(self, web):
        self.timed.extend(web.lines)

    def write(self):
        lines = [f'# {self.name}.scn is generated by tb/gen_scenarios.py and must not be edited',
                 f'# {self.title}', '']
        lines += [f'cfg {offset:03x} {value:08x}' for offset, value in self.config]
        lines += [f'tbl {address:03x} {self.tables[address]:08x}' for address in sorted(self.tables)]
        lines.append(f'cfg {TABLE_ADDR:03x} {self.table_addr:08x}')
        lines += ['run', '']
        ordered = sorted(enumerate(self.timed), key=lambda item: (item[1][0], item[0]))
        lines += [f'@{cycle} {text}' for _, (cycle, text) in ordered]
        lines += ['', f'end {self.end}']
        (CASES / f'{self.name}.scn').write_text('\n'.join(lines) + '\n')


def base_config(scenario, draw, drop_period, edges_per_row, page_rows, gap_rows, band_base, band_shift, exercise):
    scenario.cfg(DROP_PERIOD, drop_period)
    scenario.cfg(EDGES_PER_ROW, edges_per_row)
    scenario.cfg(PAGE_ROWS, page_rows)
    scenario.cfg(GAP_ROWS, gap_rows)
    scenario.cfg(BAND_CONFIG, band_base | band_shift << 16)
    scenario.cfg(EXERCISE_INTERVAL, exercise)
    scenario.cfg(XT_THIS, coefficient_register(draw))
    scenario.cfg(XT_LAST, coefficient_register(draw))


def steady(name, title, seed, drop_period, edges_per_row, edge_period, first_edge, periods, exercise=0,
           band=(64, 2)):
    """A web at one speed with a random row for every printed position."""
    draw = random.Random(seed)
    scenario = Scenario(name, title)
    base_config(scenario, draw, drop_period, edges_per_row, 0x400, 0, *band, exercise)
    web = Web()
    web.run(first_edge, edge_period, (periods * drop_period - first_edge) // edge_period)
    scenario.web(web)
    positions = estimate_positions(web.forward_events, edges_per_row, drop_period, 0x400, 0, periods + 1)
    offer_rows(scenario, positions, [random_row(draw, 0.5) for _ in range(len(positions))])
    scenario.at(periods * drop_period + 20, 'stop')
    scenario.end = (periods + 2) * drop_period
    return scenario, draw


def offer_rows(scenario, positions, rows, cycle=0, skip=()):
    count = 0
    for drop, tag, gap in positions:
        if gap or tag in skip:
            continue
        scenario.row(cycle, tag, rows[count % len(rows)])
        count += 1
    return count

# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------


def sustained(name, title, seed, periods, table_addr=0, exercise=5):
    """Printing at DROP_PERIOD 264 with one row due in every period."""
    draw = random.Random(seed)
    scenario = Scenario(name, title)
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, exercise)
    scenario.table_addr = table_addr
    web = Web()
    web.run(130, 96, (periods * drop_period - 130) // 96 - 3)
    scenario.web(web)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, periods + 1)
    rows = [random_row(draw, draw.choice((0.2, 0.45, 0.7))) for _ in range(len(positions))]
    offer_rows(scenario, positions, rows)
    scenario.at(0, 'ready 1')
    scenario.at(periods * drop_period + 20, 'stop')
    scenario.end = (periods + 2) * drop_period
    return scenario, positions


def descriptor_word(start, width_early, gap, width_late, energy=0):
    return start | width_early << 4 | gap << 7 | width_late << 11 | energy << 14


def workload():
    scenario, _ = sustained('workload', 'Sustained print at DROP_PERIOD 264, one random row in every period',
                            101, 32)
    return [scenario]


def boundaries():
    draw = random.Random(202)
    scenario = Scenario('boundaries', 'Printing nozzles across group and row-word boundaries, band change')
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 6)
    web = Web()
    cycle = web.run(1, 96, 32)
    web.run(cycle, 100, 28)
    scenario.web(web)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, 23)
    rows = []
    for pattern in BOUNDARY_ROWS:
        rows += [pattern, pattern]
    offer_rows(scenario, positions, rows)
    scenario.at(0, 'ready 1')
    scenario.at(22 * drop_period + 20, 'stop')
    scenario.end = 24 * drop_period
    return [scenario, raster_clamp(), band_swap()]


def raster_clamp():
    """Offset 8 pushes the late sub-pulse of slots 9 to 11 against slot 15."""
    # Placing edges fall 130 cycles after a drop start, so each row prints 138 cycles into the next period
    scenario, draw = steady('raster_clamp', 'Sub-drop offset 8 on pulses in slots 2 to 4 and 9 to 11', 203,
                            264, 0x00020000, 132, 129, 18)
    scenario.cfg(XT_THIS, 0)
    scenario.cfg(XT_LAST, 0)

    # Every printing class of bands 0 and 17 (edge period 132), and zero trims in the first 64 nozzles
    for band in (0, 17):
        for drop_class in range(1, 7):
            scenario.tables[8 * band + drop_class] = descriptor_word(2, 3, 7, 3, draw.randint(0, 255))
    for word in range(16):
        scenario.tables[0x200 + word] = 0
        scenario.tables[0x400 + word] = 0
    return scenario


def band_limits(band, base, shift):
    return base + (band << shift), base + ((band + 1) << shift) - 1


def edge_intervals(span, low, high):
    """Intervals in low..high that add up to span, the first one two cycles inside the range."""
    for count in range(1, 40):
        if count * low <= span <= count * high:
            intervals = [span // count + (1 if number < span % count else 0) for number in range(count)]
            if low + 2 <= intervals[0] <= high - 2:
                return intervals
    return None


def band_swap():
    """Band changes whose shadow set is ready one cycle before, on and one cycle after a drop start."""
    draw = random.Random(204)
    scenario = Scenario('band_swap', 'Shadow set ready one cycle before, on and one cycle after a drop start')
    drop_period = 264
    base, shift = 64, 3
    base_config(scenario, draw, drop_period, 0x00020000, 0x400, 0, base, shift, 0)

    # A change edge first sampled at edge t is an event in t+1, the band register shows the new band in
    # t+3, which decides the load, and the set is ready from t+14. The two intervals that meet the change
    # edge stay two cycles inside their bands, so moving that edge by two cycles keeps every band.
    web = Web()
    previous = 116
    web.step(previous)
    band = 8
    drop = 4
    for lead, new_band in ((-1, 9), (0, 10), (1, 8)):
        low, high = band_limits(band, base, shift)
        new_low, new_high = band_limits(new_band, base, shift)
        intervals = None
        while intervals is None:
            change = drop * drop_period - 14 + lead
            for last in range(new_low + 2, new_high - 1):
                intervals = edge_intervals(change - last - previous, low, high)
                if intervals is not None:
                    intervals.append(last)
                    break
            else:
                drop += 1
        for interval in intervals:
            previous += interval
            web.step(previous)
        band, drop = new_band, drop + 4
    last_drop = drop - 1
    low, high = band_limits(band, base, shift)
    web.run(previous + (low + high) // 2, (low + high) // 2, 3 * drop_period // high)
    scenario.web(web)

    positions = estimate_positions(web.forward_events, 0x00020000, drop_period, 0x400, 0, last_drop + 1)
    offer_rows(scenario, positions, [random_row(draw, 0.45) for _ in range(len(positions))])
    scenario.at(0, 'ready 1')
    scenario.at(last_drop * drop_period + 20, 'stop')
    scenario.end = (last_drop + 2) * drop_period
    return scenario


def speeds():
    slow_draw = random.Random(303)
    slow = Scenario('speed_slow', 'Slow web: edge period 350, EDGES_PER_ROW below its floor, DROP_PERIOD 330')
    base_config(slow, slow_draw, 330, 0x00008000, 0x400, 0, 300, 3, 0)
    web = Web()
    web.run(1, 350, 19)
    slow.web(web)
    positions = estimate_positions(web.forward_events, ONE, 330, 0x400, 0, 21)
    offer_rows(slow, positions, [random_row(slow_draw, 0.4) for _ in range(len(positions))])
    slow.at(0, 'ready 1')
    slow.at(20 * 330 + 20, 'stop')
    slow.end = 22 * 330

    fast_draw = random.Random(304)
    fast = Scenario('speed_fast', 'Fast web: edge period 45, six edges per row, DROP_PERIOD below its floor')
    base_config(fast, fast_draw, 200, 0x00060000, 0x400, 0, 40, 0, 4)
    web = Web()
    web.run(1, 45, 24 * 264 // 45 - 4)
    fast.web(web)
    positions = estimate_positions(web.forward_events, 0x00060000, 264, 0x400, 0, 25)
    offer_rows(fast, positions, [random_row(fast_draw, 0.4) for _ in range(len(positions))])
    fast.at(0, 'ready 1')
    fast.at(24 * 264 + 20, 'stop')
    fast.end = 26 * 264
    return [slow, fast, speed_step(), speed_queue()]


def speed_step():
    """The edge period falls from 1,500 to 300 cycles just after a position half an edge on."""
    draw = random.Random(305)
    scenario = Scenario('speed_step', 'Edge period 1,500 then 300, 1.5 edges per row, rows 1 to 9 offered at once')
    base_config(scenario, draw, 264, 0x00018000, 1000, 0, 0, 5, 0)
    web = Web()
    for event in (440, 1940, 2240, 2540) + tuple(2540 + 300 * edge for edge in range(1, 11)):
        web.step(event - 1)
    scenario.web(web)
    for index in range(1, 10):
        scenario.row(0, (0, index), random_row(draw, 0.4))
    scenario.at(0, 'ready 1')
    scenario.at(26 * 264 + 20, 'stop')
    scenario.end = 28 * 264
    return scenario


def speed_queue():
    """Two positions queued while the edge period falls from 1,500 to 300 and then 150."""
    draw = random.Random(306)
    scenario = Scenario('speed_queue', 'Edge period 1,500, 300 then 150, 1.25 edges per row, two positions queued')
    base_config(scenario, draw, 264, 0x00014000, 1000, 0, 0, 5, 0)
    web = Web()
    events = (448, 1948, 3448, 3748) + tuple(3748 + 150 * edge for edge in range(1, 12))
    for event in events:
        web.step(event - 1)
    scenario.web(web)
    for index in range(1, 12):
        scenario.row(0, (0, index), random_row(draw, 0.4))
    scenario.at(0, 'ready 1')
    stop = (events[-1] // 264 + 4) * 264 + 20
    scenario.at(stop, 'stop')
    scenario.end = stop + 2 * 264
    return scenario


def stalls():
    draw = random.Random(404)
    scenario = Scenario('stalls', 'pat_ready low across period boundaries, band changes during stalls')
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 0)
    # band 8 (edge periods 96 to 99), band 9 from an edge event 64 cycles before drop start 7, whose
    # period straddles a 5-cycle stall, and band 10 from an edge event 7 cycles before drop start 13
    web = Web()
    web.step(1)
    web.spread(1, 1680, 17)
    web.spread(1680, 3320, 16)
    web.spread(3320, 13 * drop_period - 8, 1)
    web.run(13 * drop_period - 8 + 104, 104, 16)
    scenario.web(web)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, 23)
    offer_rows(scenario, positions, [random_row(draw, 0.5) for _ in range(len(positions))])
    scenario.at(0, 'ready 1')
    for boundary, low in ((3, 1), (5, 2), (7, 5), (9, 8), (11, 9)):
        scenario.at(boundary * drop_period - 3, 'ready 0')
        scenario.at(boundary * drop_period - 3 + low, 'ready 1')
    scenario.at(14 * drop_period + 100, 'ready 0')
    scenario.at(14 * drop_period + 400, 'ready 1')
    level = 1
    for cycle in range(19 * drop_period, 20 * drop_period):
        wanted = 1 if draw.random() < 0.7 else 0
        if wanted != level:
            scenario.at(cycle, f'ready {wanted}')
            level = wanted
    if level == 0:
        scenario.at(20 * drop_period, 'ready 1')
    scenario.at(22 * drop_period + 20, 'stop')
    scenario.end = 25 * drop_period
    return [scenario, stall_ends(), stall_long(), offset_credit()]


def stall_ends():
    """Stalls of 1 to 12 cycles as the last beats of a period leave."""
    # 2.75 edges of 102 cycles put each row 16.5 cycles later in its period than the one before, one offset step
    scenario, _ = steady('stall_ends', 'Stalls of 1 to 12 cycles at the end of periods whose offsets step', 405,
                         264, 0x0002C000, 102, 20, 26, exercise=3)
    for length in range(1, 13):
        first = 2 * length * 264 + 250
        scenario.at(first, 'ready 0')
        scenario.at(first + length, 'ready 1')
    return scenario


def stall_long():
    """pat_ready low over two drop starts."""
    scenario, _ = sustained('stall_long', 'pat_ready low from cycle 100 to 700 at DROP_PERIOD 264', 406, 20)
    scenario.at(100, 'ready 0')
    scenario.at(700, 'ready 1')

    # A stale row offered after the stop stays in the buffer
    scenario.row(21 * 264 + 100, (0, 1), random_row(random.Random(407), 0.4))
    scenario.end = 23 * 264
    return scenario


def offset_credit():
    """Group 0 of a period with a new offset waits for credit."""
    # pat_ready falls in the cycle that group 255 issues, 8 cycles before an on-time drop start, so all 8
    # credits are taken and group 0 of the next period waits after its offset has reached the resolver.
    # Each stall ends within 13 cycles, so the period between two stalls starts on time again.
    scenario, _ = steady('offset_credit', 'Group 0 waits for credit at drop starts whose offsets step', 411,
                         264, 0x0002C000, 102, 20, 26)
    for number, boundary in enumerate(range(3, 25, 2)):
        first = boundary * 264 - 8
        scenario.at(first, 'ready 0')
        scenario.at(first + 9 + number % 5, 'ready 1')
    return scenario


def encoder():
    draw = random.Random(505)
    motion = Scenario('encoder_motion', 'Web stops, dithers back and forth, steps both channels, runs slow')
    drop_period = 264
    base_config(motion, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 0)
    web = Web()
    cycle = web.run(1, 96, 17)
    # stopped for about four periods
    cycle += 1100
    # dither on one edge
    for _ in range(10):
        web.step(cycle, -1)
        web.step(cycle + 40, 1)
        cycle += 80
    for _ in range(3):
        web.step(cycle, -1)
        cycle += 50
    # forward again, the first three edges only cancel the reverse count
    cycle = web.run(cycle + 60, 96, 16)
    web.error(cycle)
    cycle = web.run(cycle + 96, 96, 8)
    # slow web below the band table
    cycle = web.run(cycle, 400, 5)
    motion.web(web)
    stop_drop = max(26, (web.lines[-1][0] + 1000) // drop_period + 1)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, stop_drop + 1)
    offer_rows(motion, positions, [random_row(draw, 0.35) for _ in range(len(positions))])
    motion.at(0, 'ready 1')
    motion.at(stop_drop * drop_period + 20, 'stop')
    motion.end = (stop_drop + 2) * drop_period

    gap_draw = random.Random(506)
    gap = Scenario('encoder_gap', 'Edge gap beyond 65,535 cycles before and after the start')
    base_config(gap, gap_draw, drop_period, ONE, 0x400, 0, 64, 4, 0)
    web = Web()
    web.step(100 - 65836 - 1000)
    web.step(100 - 65836)
    web.run(100, 300, 9)
    gap.web(web)
    positions = estimate_positions(web.forward_events, ONE, drop_period, 0x400, 0, 13)
    offer_rows(gap, positions, [random_row(gap_draw, 0.4) for _ in range(len(positions))])
    gap.at(0, 'ready 1')
    gap.at(12 * drop_period + 20, 'stop')
    gap.end = 14 * drop_period
    return [motion, gap, encoder_early()]


def encoder_early():
    """One edge 100 cycles early in a slow web, four edges to a row."""
    scenario, _ = steady('encoder_early', 'Edge period 1,000, four edges per row, one placing edge 100 cycles early',
                         507, 264, 0x00040000, 1000, 50, 76, band=(900, 2))

    # Edge 12 places position 3
    scenario.timed = [(cycle - 100 if cycle == 12050 else cycle, text) for cycle, text in scenario.timed]
    return scenario


def underrun():
    draw = random.Random(606)
    late = Scenario('underrun', 'Rows late by one and by three periods, later rows keep their places')
    drop_period = 264
    base_config(late, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 0)
    web = Web()
    web.run(1, 96, 22 * drop_period // 96 - 3)
    late.web(web)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, 23)
    printing = [(drop, tag) for drop, tag, gap_position in positions if not gap_position]
    rows = {tag: random_row(draw, 0.4) for _, tag in printing}
    due = dict((tag, drop) for drop, tag in printing)
    one_late = printing[5][1]
    three_late = [tag for _, tag in printing[11:14]]
    after_one = due[one_late] * drop_period + 40
    after_three = due[three_late[-1]] * drop_period + 40
    for _, tag in printing:
        if tag < one_late:
            cycle = 0
        elif tag < three_late[0]:
            cycle = after_one
        else:
            cycle = after_three
        late.row(cycle, tag, rows[tag])
    late.at(0, 'ready 1')
    late.at(22 * drop_period + 20, 'stop')
    late.end = 24 * drop_period

    speed_draw = random.Random(607)
    at_speed = Scenario('at_speed', 'Start with the web already at speed')
    base_config(at_speed, speed_draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 3)
    web = Web()
    web.run(-2000, 96, (2000 + 12 * drop_period) // 96 - 3)
    at_speed.web(web)
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, 13)
    offer_rows(at_speed, positions, [random_row(speed_draw, 0.5) for _ in range(len(positions))])
    at_speed.at(0, 'ready 1')
    at_speed.at(12 * drop_period + 20, 'stop')
    at_speed.end = 14 * drop_period
    return [late, at_speed, buffer_full(), row_deadline(), full_on_claim()]


def buffer_full():
    """Rows offered far ahead keep all 16 slots taken, so each accepted row waits for a freed slot."""
    draw = random.Random(608)
    scenario = Scenario('buffer_full', 'Sixteen slots taken, slots freed by print release and by stale discards')
    drop_period = 264
    base_config(scenario, draw, drop_period, ONE, 0x400, 0, 0, 4, 0)

    # One edge eight cycles before each drop start, so every position prints at the next drop start. An edge
    # one cycle later finds the due queue full, and its position is discarded with its tag used.
    web = Web()
    web.step(99)
    missing = None
    for number in range(1, 23):
        web.step(number * drop_period - 9)
        if number in (6, 12):
            missing = missing or len(web.forward_events) - 1
            web.step(number * drop_period - 8)
    scenario.web(web)

    # Tags run on past the web, so rows still wait for slots at the end. The position before the first
    # discarded one has no row, so the discarded row reaches the head just after an underrun.
    rows = [random_row(draw, 0.4) for _ in range(6)]
    for index in range(len(web.forward_events) + 20):
        if index == 9:
            scenario.badrow(0, (0, 0x99), rows[0][:20])
        if index != missing:
            scenario.row(0, (0, index), rows[index % len(rows)])
    scenario.at(0, 'ready 1')
    scenario.at(23 * drop_period + 20, 'stop')
    scenario.end = 25 * drop_period
    return scenario


def row_deadline():
    """Rows whose last beat is accepted around the head check of on-time and late periods."""
    draw = random.Random(609)
    scenario = Scenario('row_deadline', 'Last row beat one cycle before, in and after the head check')
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x00020000, 0x400, 0, 64, 2, 0)

    # Placing edges in cycles 67 + 264k put position k in the drop start of cycle 264(k + 1), at offset 4
    web = Web()
    web.run(67, 132, 13 * drop_period // 132 - 2)
    scenario.web(web)

    # An on-time period checks the head in its drop start's cycle. A 10-cycle stall in the period from
    # cycle 1584 makes the next one begin 6 cycles late, and 5-cycle stalls keep the three after it as
    # late, so each of these four checks the head 5 cycles after its drop start.
    last_beat = {1: 2 * drop_period - 1, 2: 3 * drop_period, 3: 4 * drop_period + 1,
                 6: 7 * drop_period + 4, 7: 8 * drop_period + 5, 8: 9 * drop_period + 6, 9: 10 * drop_period + 7}
    for index in range(12):
        cycle = last_beat[index] - (ROW_WORDS - 1) if index in last_beat else max(0, (index + 1) * drop_period - 150)
        scenario.row(cycle, (0, index), random_row(draw, 0.4))
    scenario.at(0, 'ready 1')
    for drop, length in ((6, 10), (7, 5), (8, 5), (9, 5)):
        scenario.at(drop * drop_period + 100, 'ready 0')
        scenario.at(drop * drop_period + 100 + length, 'ready 1')
    scenario.at(13 * drop_period + 20, 'stop')
    scenario.end = 15 * drop_period
    return scenario


def full_on_claim():
    """The sixteenth slot filled in the cycle of a claim, with no print slot held."""
    draw = random.Random(610)
    scenario = Scenario('full_on_claim', 'Last beat of the sixteenth row in the cycle of the first claim')
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x00020000, 0x400, 0, 64, 2, 0)

    # Position 0 prints in the drop start of cycle 528, the first claim of the run, so no print slot is
    # held. Fifteen rows wait by then, and the sixteenth closes in that cycle, which fills the ring.
    # The rows behind it must wait for the first slot to be released.
    web = Web()
    web.run(67 + drop_period, 132, 44)
    scenario.web(web)
    claim = 2 * drop_period
    for index in range(20):
        cycle = 0 if index < 15 else claim - (ROW_WORDS - 1)
        scenario.row(cycle, (0, index), random_row(draw, 0.4))
    scenario.at(0, 'ready 1')
    scenario.at(22 * drop_period + 20, 'stop')
    scenario.end = 24 * drop_period
    return scenario


def catch_drops():
    draw = random.Random(707)
    scenario = Scenario('catch_drops', 'Page gaps, splice, idle, exercise, double row, out of band, bad rows')
    drop_period = 264
    base_config(scenario, draw, drop_period, 0x0002C000, 5, 2, 64, 2, 3)
    web = Web()
    cycle = web.run(1, 96, 40)
    # idle: web stopped for three periods
    cycle += 3 * drop_period
    cycle = web.run(cycle, 96, 12)
    # burst of fast edges: two positions due in one period and a full due queue
    cycle = web.run(cycle, 12, 9)
    cycle = web.run(cycle + 84, 96, 10)
    # out of band: edge period 340 is above the band table
    cycle = web.run(cycle, 340, 10)
    scenario.web(web)
    stop_drop = (web.lines[-1][0] + 2 * 340 + 100) // drop_period + 1
    positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 5, 2, stop_drop + 1)
    rows = [random_row(draw, 0.45) for _ in range(8)]
    printing = [(drop, tag) for drop, tag, gap_position in positions if not gap_position]
    bad_at = printing[6][0] * drop_period - 200
    stale_at = printing[9][0] * drop_period - 200
    for number, (drop, tag) in enumerate(printing):
        cycle = 0 if number < 7 else bad_at if number < 10 else stale_at
        if number == 7:
            scenario.badrow(bad_at, (0x11, 0x22), rows[0][:20])
            scenario.badrow(bad_at, (0x11, 0x23), (rows[1] + rows[2])[:40])
        if number == 10:
            scenario.row(stale_at, printing[2][1], rows[3])
        scenario.row(cycle, tag, rows[number % len(rows)])
    scenario.at(0, 'ready 1')
    scenario.at(9 * drop_period - 60, 'splice 1')
    scenario.at(10 * drop_period + 30, 'splice 0')
    scenario.at(stop_drop * drop_period + 20, 'stop')
    scenario.end = (stop_drop + 3) * drop_period
    return [scenario]


def late_credit():
    draw = random.Random(808)
    scenario = Scenario('late_credit', 'Random pat_ready throttles the pattern, late and skipped periods')
    drop_period = 280
    base_config(scenario, draw, drop_period, 0x00030000, 0x400, 0, 80, 1, 4)
    web = Web()
    web.run(1, 93, 24 * drop_period // 93 - 3)
    scenario.web(web)
    positions = estimate_positions(web.forward_events, 0x00030000, drop_period, 0x400, 0, 25)
    offer_rows(scenario, positions, [random_row(draw, 0.5) for _ in range(len(positions))])
    scenario.at(0, 'ready 1')
    level = 1
    for cycle in range(2 * drop_period, 14 * drop_period):
        wanted = 1 if draw.random() < 0.72 else 0
        if wanted != level:
            scenario.at(cycle, f'ready {wanted}')
            level = wanted
    if level == 0:
        scenario.at(14 * drop_period, 'ready 1')
    scenario.at(24 * drop_period + 20, 'stop')
    scenario.end = 27 * drop_period
    return [scenario]


def running_writes():
    scenarios = []
    for number, (name, address) in enumerate((('writes_waveform', 0x0A5), ('writes_trim_low', 0x2B7),
                                              ('writes_trim_high', 0x5FF))):
        draw = random.Random(900 + number)
        scenario = Scenario(name, f'Writes while running and stopping, TABLE_ADDR {address:03x}')
        drop_period = 264
        base_config(scenario, draw, drop_period, 0x0002C000, 0x400, 0, 64, 2, 2)
        scenario.table_addr = address
        web = Web()
        web.run(1, 96, 5 * drop_period // 96)
        scenario.web(web)
        positions = estimate_positions(web.forward_events, 0x0002C000, drop_period, 0x400, 0, 7)
        offer_rows(scenario, positions, [random_row(draw, 0.4) for _ in range(len(positions))])
        scenario.at(0, 'ready 1')
        scenario.at(6 * drop_period + 20, 'stop')
        scenario.at(7 * drop_period - 40, 'ready 0')
        scenario.at(7 * drop_period + 220, 'ready 1')
        scenario.end = 9 * drop_period
        scenarios.append(scenario)
    return scenarios


def resets():
    traffic, _ = sustained('resets_traffic', 'Printing while the APB reset pulses', 1001, 10)
    recovery, _ = sustained('resets_recovery', 'Printing after resets from a random state', 1002, 6, exercise=2)
    return [traffic, recovery]


def random_traffic(name, seed):
    """Random web, splice, pattern stalls and row supply against the model."""
    draw = random.Random(seed)
    scenario = Scenario(name, f'Random web, splices, stalls and rows, seed {seed}')
    drop_period = draw.randint(264, 320)
    edges_per_row = draw.randint(ONE, 7 * ONE // 2)
    page_rows = draw.randint(3, 8)
    gap_rows = draw.randint(0, 2)
    base_config(scenario, draw, drop_period, edges_per_row, page_rows, gap_rows, 48, 2, draw.randint(0, 5))
    stop_drop = 30
    last_edge = stop_drop * drop_period - 2 * 140 - 200
    web = Web()
    cycle = 1
    while cycle < last_edge:
        choice = draw.random()
        if choice < 0.12:
            for _ in range(draw.randint(1, 4)):
                web.step(cycle, -1)
                web.step(cycle + draw.randint(20, 60), 1)
                cycle += draw.randint(80, 140)
        elif choice < 0.2:
            cycle += draw.randint(300, 900)
        elif choice < 0.24:
            web.error(cycle)
            cycle += draw.randint(60, 140)
        else:
            period = draw.randint(60, 140)
            for _ in range(draw.randint(3, 12)):
                if cycle >= last_edge:
                    break
                web.step(cycle)
                cycle += period + draw.randint(-2, 2)
    scenario.web(web)

    positions = estimate_positions(web.forward_events, edges_per_row, drop_period, page_rows, gap_rows,
                                   stop_drop + 1)
    printing = [tag for _, tag, gap in positions if not gap]
    bad = draw.randrange(len(printing)) if printing else -1
    for number, tag in enumerate(printing):
        if number == bad:
            scenario.badrow(0, (tag[0], tag[1] ^ 1), random_row(draw, 0.3)[:draw.randint(1, 31)])
        if draw.random() < 0.9:
            scenario.row(0, tag, random_row(draw, draw.choice((0.1, 0.4, 0.8))))

    scenario.at(0, 'ready 1')
    for _ in range(2):
        first = draw.randint(drop_period, (stop_drop - 3) * drop_period)
        scenario.at(first, 'splice 1')
        scenario.at(first + draw.randint(100, 400), 'splice 0')
    lows = sorted(draw.sample(range(2 * drop_period, (stop_drop - 2) * drop_period, 97), 8))
    for first in lows:
        scenario.at(first, 'ready 0')
        scenario.at(first + draw.randint(1, 60), 'ready 1')
    scenario.at(stop_drop * drop_period + 20, 'stop')
    scenario.end = (stop_drop + 3) * drop_period
    return scenario


def randoms():
    return [random_traffic('random_a', 1101), random_traffic('random_b', 1102)]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    scenarios = []
    for build in (workload, boundaries, speeds, stalls, encoder, underrun, catch_drops, late_credit,
                  running_writes, resets, randoms):
        scenarios += build()
    for scenario in scenarios:
        scenario.write()
        print(f'{scenario.name}.scn: {len(scenario.timed)} timed lines, end {scenario.end}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
