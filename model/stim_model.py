# ==============================================================================
# stim_model.py
# Cycle-based reference model of the stim block
# ==============================================================================

from collections import deque
from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes and latencies
# ------------------------------------------------------------------------------

CROSSTALK_REACH   = 1
NOZZLES           = 2048
GROUPS            = 256
LANES             = 8
SLOTS             = 16
ROW_WORDS         = 32
ROW_SLOTS         = 16
BEAT_CREDIT       = 8
DUE_ENTRIES       = 2
DROP_PERIOD_FLOOR = 264
START_LEAD        = 264
PLAN_LEAD         = 4
FREE_GAP          = 4
BEAT_LATENCY      = 7
SELECT_STAGE      = 3
SATURATED         = 0xFFFF
ONE               = 1 << 16
PAGE_LIMIT        = 1 << 16

# Event latencies
PLACE_CYCLES      = 3     # edge event to due queue entry held
ROW_READABLE      = 1     # last beat accepted to row readable
SLOT_RELEASE      = 4     # group 255 issued to print slot free
LOAD_READY        = 11    # load decision to shadow set ready

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

CONTROL           = 0x000
STATUS            = 0x004
FLAGS             = 0x008
DROP_PERIOD       = 0x00C
EDGES_PER_ROW     = 0x010
PAGE_ROWS         = 0x014
GAP_ROWS          = 0x018
BAND_CONFIG       = 0x01C
EXERCISE_INTERVAL = 0x020
XT_THIS           = 0x024
XT_LAST           = 0x028
TABLE_ADDR        = 0x030
TABLE_DATA        = 0x034
DROP_COUNT        = 0x040
PRINT_COUNT       = 0x044
LATE_SKIP_COUNT   = 0x048
DISCARD_COUNT     = 0x04C
EDGE_PERIOD       = 0x050

CONFIG_MASKS = {
    DROP_PERIOD:       0x0000FFFF,
    EDGES_PER_ROW:     0xFFFFFFFF,
    PAGE_ROWS:         0x0000FFFF,
    GAP_ROWS:          0x0000FFFF,
    BAND_CONFIG:       0x000FFFFF,
    EXERCISE_INTERVAL: 0x0000FFFF,
    XT_THIS:           0x3F3F3F3F,
    XT_LAST:           0x3F3F3F3F,
    TABLE_ADDR:        0x000007FF,
}

CONFIG_RESET = {
    DROP_PERIOD:       264,
    EDGES_PER_ROW:     ONE,
}

DEFAULT_READS = [STATUS, FLAGS, DROP_COUNT, PRINT_COUNT, LATE_SKIP_COUNT, DISCARD_COUNT, EDGE_PERIOD]

LATE          = 1 << 0
SKIPPED       = 1 << 1
UNDERRUN      = 1 << 2
DISCARDED     = 1 << 3
DOUBLE_ROW    = 1 << 4
OUT_OF_BAND   = 1 << 5
ENCODER_ERROR = 1 << 6
SPLICE        = 1 << 7
FRAME_ERROR   = 1 << 8

STOPPED  = 0
RUNNING  = 1
STOPPING = 2

WAVEFORM   = 0
TRIM_LOW   = 1
TRIM_HIGH  = 2
TABLE_SIZE = 512

# ------------------------------------------------------------------------------
# Scenario file
# ------------------------------------------------------------------------------


class ScenarioError(ValueError):
    pass


@dataclass
class RowOffer:
    cycle: int
    page: int
    index: int
    words: list
    beats: int


@dataclass
class Scenario:
    name: str = ''
    setup: list = field(default_factory=list)
    encoder_runs: list = field(default_factory=list)
    run: bool = False
    timed: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    end: int = None


def hex_value(text, bits):
    value = int(text, 16)
    if not 0 <= value < (1 << bits):
        raise ValueError(f'{text} does not fit in {bits} bits')
    return value


def level_bit(text):
    if text not in ('0', '1'):
        raise ValueError(f'level {text} is not 0 or 1')
    return int(text)


def parse_timed(scenario, cycle, words):
    kind = words[0]
    if kind == 'enc':
        if len(words) != 2 or len(words[1]) != 2:
            raise ValueError('enc takes two bits, a then b')
        item = (level_bit(words[1][0]), level_bit(words[1][1]))
    elif kind in ('splice', 'ready'):
        if len(words) != 2:
            raise ValueError(f'{kind} takes one level')
        item = level_bit(words[1])
    elif kind == 'stop':
        if len(words) != 1:
            raise ValueError('stop takes no value')
        item = None
    elif kind == 'row':
        if len(words) != 3 + ROW_WORDS:
            raise ValueError(f'row takes page, index and {ROW_WORDS} words')
        data = [hex_value(word, 64) for word in words[3:]]
        scenario.rows.append(RowOffer(cycle, hex_value(words[1], 8), hex_value(words[2], 16), data, ROW_WORDS))
        return
    elif kind == 'badrow':
        if len(words) < 4:
            raise ValueError('badrow takes page, index and beat count')
        beats = hex_value(words[3], 16)
        if beats == 0:
            raise ValueError('badrow needs at least one beat')
        data = [hex_value(word, 64) for word in words[4:]]
        if len(data) > beats:
            raise ValueError('badrow has more words than beats')
        data += [0] * (beats - len(data))
        scenario.rows.append(RowOffer(cycle, hex_value(words[1], 8), hex_value(words[2], 16), data, beats))
        return
    else:
        raise ValueError(f'unknown timed item {kind}')
    scenario.timed.setdefault(cycle, []).append((kind, item))


def parse_line(scenario, words):
    head = words[0]
    if head.startswith('@'):
        if len(words) < 2:
            raise ValueError('timed line without an item')
        parse_timed(scenario, int(head[1:], 10), words[1:])
    elif head == 'cfg' and len(words) == 3:
        scenario.setup.append(('cfg', hex_value(words[1], 12), hex_value(words[2], 32)))
    elif head == 'tbl' and len(words) == 3:
        scenario.setup.append(('tbl', hex_value(words[1], 11), hex_value(words[2], 32)))
    elif head == 'enc_period' and len(words) == 3:
        period = int(words[1], 10)
        if period < 0:
            raise ValueError('negative encoder period')
        scenario.encoder_runs.append((period, int(words[2], 10)))
    elif head == 'run' and len(words) == 1:
        scenario.run = True
    elif head == 'read' and len(words) == 2:
        scenario.reads.append(hex_value(words[1], 12))
    elif head == 'end' and len(words) == 2:
        scenario.end = int(words[1], 10)
    else:
        raise ValueError(f'cannot parse {" ".join(words)}')


def parse_scenario(text, name='scenario'):
    scenario = Scenario(name=name)
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        try:
            parse_line(scenario, words)
        except (ValueError, IndexError) as error:
            raise ScenarioError(f'{name}:{number}: {error}') from None
    if scenario.end is None:
        raise ScenarioError(f'{name}: no end line')
    scenario.encoder_runs.sort(key=lambda run: run[1])
    return scenario

# ------------------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def descriptor_fields(word):
    return (word & 0xF, (word >> 4) & 0x7, (word >> 7) & 0xF, (word >> 11) & 0x7, (word >> 14) & 0xFF)


def descriptor_energy(word):
    return (word >> 14) & 0xFF


def coefficients(register, reach):
    return [signed(register >> (8 * distance), 6) for distance in range(reach + 1)]


def tag_before(first, second):
    return (first[0] - second[0]) % 256 >= 128 or (first[0] == second[0] and first[1] < second[1])


def format_tag(tag):
    return '-' if tag is None else f'{tag[0]:02x}:{tag[1]:04x}'

# ------------------------------------------------------------------------------
# Register file and tables
# ------------------------------------------------------------------------------


class Registers:
    def __init__(self):
        self.values = {offset: CONFIG_RESET.get(offset, 0) for offset in CONFIG_MASKS}
        self.run = 0
        self.tables = [[0] * TABLE_SIZE for _ in range(3)]
        self.written = [set() for _ in range(3)]
        self.unwritten_reads = set()
        self.trim_cache = None

    def write(self, offset, value, flags_clear):
        if offset in CONFIG_MASKS:
            self.values[offset] = value & CONFIG_MASKS[offset]
        elif offset == TABLE_DATA:
            self.write_table(self.values[TABLE_ADDR], value)
            self.values[TABLE_ADDR] = (self.values[TABLE_ADDR] + 1) & 0x7FF
        elif offset == CONTROL:
            self.run = value & 1
        elif offset == FLAGS:
            flags_clear(value)
        else:
            raise ScenarioError(f'register {offset:03x} is not writable')

    def write_table(self, address, value):
        table, word = address >> 9, address & 0x1FF
        if table > TRIM_HIGH:
            raise ScenarioError(f'table address {address:03x} is not a table')
        self.tables[table][word] = value
        self.written[table].add(word)

    def read_table(self, table, word):
        if word not in self.written[table]:
            self.unwritten_reads.add((table, word))
        return self.tables[table][word]

    @property
    def drop_period(self):
        return max(self.values[DROP_PERIOD], DROP_PERIOD_FLOOR)

    @property
    def edges_per_row(self):
        return max(self.values[EDGES_PER_ROW], ONE)

    @property
    def page_rows(self):
        return self.values[PAGE_ROWS]

    @property
    def gap_rows(self):
        return self.values[GAP_ROWS]

    @property
    def band_base(self):
        return self.values[BAND_CONFIG] & 0xFFFF

    @property
    def band_shift(self):
        return (self.values[BAND_CONFIG] >> 16) & 0xF

    @property
    def exercise_interval(self):
        return self.values[EXERCISE_INTERVAL]

    def all_trims(self):
        if self.trim_cache is None:
            self.trim_cache = [self.trims(nozzle) for nozzle in range(NOZZLES)]
        return self.trim_cache

    def trims(self, nozzle):
        group, lane = divmod(nozzle, LANES)
        table = TRIM_LOW if lane < 4 else TRIM_HIGH
        half, upper = divmod(lane % 4, 2)
        word = self.read_table(table, 2 * group + half) >> (16 * upper)
        return signed(word, 8), signed(word >> 8, 8)

# ------------------------------------------------------------------------------
# Encoder decode, edge period and web state
# ------------------------------------------------------------------------------

FORWARD_ORDER = {(0, 0): 0, (1, 0): 1, (1, 1): 2, (0, 1): 3}
FORWARD_STATE = [(0, 0), (1, 0), (1, 1), (0, 1)]


class Encoder:
    def __init__(self):
        self.state = (0, 0)
        self.reverse = 0
        self.period = SATURATED
        self.last_edge = None
        self.moving_flag = False

    def moving(self, cycle):
        if not self.moving_flag:
            return False
        elapsed = cycle - self.last_edge
        return elapsed <= 2 * self.period and elapsed <= SATURATED

    def decode(self, cycle, level):
        if level == self.state:
            return None
        step = (FORWARD_ORDER[level] - FORWARD_ORDER[self.state]) % 4
        self.state = level
        if step == 2:
            return 'error'
        if step == 3:
            self.reverse = min(self.reverse + 1, SATURATED)
            return None
        if self.reverse:
            self.reverse -= 1
            return None
        self.period = SATURATED if self.last_edge is None else min(cycle - self.last_edge, SATURATED)
        self.moving_flag = self.last_edge is not None and self.period < SATURATED
        self.last_edge = cycle
        return 'forward'


def web_band(period, moving, base, shift):
    if moving and base <= period < base + (64 << shift):
        return True, (period - base) >> shift
    return False, 0

# ------------------------------------------------------------------------------
# Row placement and due queue
# ------------------------------------------------------------------------------


def placement_delay(fraction, period):
    return (fraction * period) >> 16


@dataclass
class DueEntry:
    print_time: int
    tag: tuple
    gap: bool

    def cycles_left(self, cycle):
        return max(self.print_time - cycle, 0)


class Placement:
    def __init__(self):
        self.clear()

    def clear(self):
        self.distance = 0
        self.page = 0
        self.index = 0
        self.pending = deque()
        self.queue = []

    def next_tag(self):
        return (self.page & 0xFF, self.index)

    def edge(self, cycle, period, moving, registers):
        if self.distance >= ONE:
            self.distance -= ONE
            return
        fraction = self.distance & 0xFFFF
        self.distance += registers.edges_per_row - ONE
        delay = placement_delay(fraction, period) if moving else 0
        print_time = cycle + delay + registers.drop_period + 8
        self.pending.append((cycle + PLACE_CYCLES - 1, print_time))

    def passed(self, cycle, registers):
        # every position placed at an earlier edge lies before this one
        latest = cycle + registers.drop_period + 8
        for entry in self.queue:
            entry.print_time = min(entry.print_time, latest)
        self.pending = deque((when, min(print_time, latest)) for when, print_time in self.pending)

    def insert(self, cycle, registers):
        full = False
        while self.pending and self.pending[0][0] == cycle:
            print_time = self.pending.popleft()[1]
            entry = DueEntry(print_time, self.next_tag(), self.index >= registers.page_rows)
            self.advance(registers)
            if len(self.queue) >= DUE_ENTRIES:
                full = True
            else:
                self.queue.append(entry)
        return full

    def advance(self, registers):
        length = registers.page_rows + registers.gap_rows
        if length == 0 or length > PAGE_LIMIT:
            length = PAGE_LIMIT
        self.index += 1
        if self.index >= length:
            self.index = 0
            self.page += 1

# ------------------------------------------------------------------------------
# Period plan
# ------------------------------------------------------------------------------


def sub_drop_offset(lead, drop_period):
    remainder = clamp(lead, 0, drop_period - 1)
    offset = 0
    for _ in range(4):
        remainder *= 2
        offset *= 2
        if remainder >= drop_period:
            remainder -= drop_period
            offset += 1
    return offset


@dataclass
class Period:
    number: int
    strobe: int
    formed: int
    prints: bool = False
    tag: tuple = None
    offset: int = 0
    exercise: bool = False
    fate: str = ''
    until: int = None
    begin: int = None
    printed: bool = False
    underrun: bool = False
    swap: tuple = None
    beats: list = None
    next_group: int = 0
    first_issue: int = None
    last_issue: int = None
    slot: object = None


def form_plan(period, queue, plan_cycle, drop_period, splice, band_valid, moving):
    due = [entry for entry in queue if entry.cycles_left(plan_cycle) - PLAN_LEAD < drop_period]
    flags = 0
    if splice:
        flags |= SPLICE
    elif len(due) == 2:
        flags |= DOUBLE_ROW
    elif len(due) == 1 and due[0].gap:
        pass
    elif len(due) == 1 and not band_valid:
        if moving:
            flags |= OUT_OF_BAND
    elif len(due) == 1:
        period.prints = True
        period.tag = due[0].tag
        period.offset = sub_drop_offset(due[0].cycles_left(plan_cycle) - PLAN_LEAD, drop_period)
    remaining = [entry for entry in queue if all(entry is not other for other in due)]
    return remaining, flags

# ------------------------------------------------------------------------------
# Row ingress
# ------------------------------------------------------------------------------


@dataclass
class StoredRow:
    tag: tuple
    words: list
    readable: int = None
    free_from: int = None


class RowIngress:
    def __init__(self, offers):
        self.offers = deque(enumerate(offers))
        self.beat = 0
        self.receiving = None
        self.rows = deque()
        self.slots = deque()
        self.accepted = [[None, None] for _ in offers]

    def taken(self, cycle):
        # A slot is free once it and every older slot are free
        while self.slots and self.slots[0].free_from is not None and self.slots[0].free_from <= cycle:
            self.slots.popleft()
        return len(self.slots)

    def ready(self, cycle):
        if self.receiving is not None:
            return True
        return self.taken(cycle) < ROW_SLOTS

    def head(self, cycle):
        if self.rows and self.rows[0].readable <= cycle:
            return self.rows[0]
        return None

    def accept(self, cycle, ready):
        if not ready or not self.offers or self.offers[0][1].cycle > cycle:
            return False
        number, offer = self.offers[0]
        if self.beat == 0:
            self.receiving = StoredRow((offer.page, offer.index), [])
            self.accepted[number][0] = cycle
        self.receiving.words.append(offer.words[self.beat])
        self.beat += 1
        if self.beat < offer.beats:
            return False
        self.offers.popleft()
        self.accepted[number][1] = cycle
        self.beat = 0
        row, self.receiving = self.receiving, None
        if offer.beats != ROW_WORDS:
            return True
        row.readable = cycle + ROW_READABLE
        self.rows.append(row)
        self.slots.append(row)
        return False

    def claim(self):
        return self.rows.popleft()

    def discard(self, cycle):
        self.rows.popleft().free_from = cycle + 1

# ------------------------------------------------------------------------------
# Descriptor bank control
# ------------------------------------------------------------------------------


@dataclass
class ShadowSet:
    band: int
    descriptors: list
    ready: int
    claimed: bool = False


class DescriptorBank:
    def __init__(self):
        self.current_band = 0
        self.shadow = None

    def busy(self, cycle):
        return self.shadow is not None and cycle < self.shadow.ready

    def ready(self, cycle):
        return self.shadow is not None and not self.shadow.claimed and self.shadow.ready <= cycle

    def load(self, cycle, band, registers):
        words = [registers.read_table(WAVEFORM, 8 * band + drop_class) for drop_class in range(8)]
        self.shadow = ShadowSet(band, words, cycle + LOAD_READY)

    def claim(self):
        self.shadow.claimed = True
        return self.shadow.band, self.shadow.descriptors

    def swap(self, band):
        self.current_band = band
        self.shadow = None

# ------------------------------------------------------------------------------
# Drop classes and split phase
# ------------------------------------------------------------------------------

CATCH         = 0
SINGLE_FIRST  = 1
SINGLE_REPEAT = 2
EARLY_FIRST   = 3
EARLY_REPEAT  = 4
LATE_FIRST    = 5
LATE_REPEAT   = 6
EXERCISE      = 7


def split_phase(prints):
    late = []
    previous_print = False
    previous_late = False
    for current in prints:
        previous_late = current and previous_print and not previous_late
        late.append(previous_late)
        previous_print = current
    return late


def drop_class(prints, neighbour, late, last_printed, exercise, active):
    if not prints:
        return EXERCISE if exercise and not active else CATCH
    if not neighbour:
        return SINGLE_REPEAT if last_printed else SINGLE_FIRST
    if late:
        return LATE_REPEAT if last_printed else LATE_FIRST
    return EARLY_REPEAT if last_printed else EARLY_FIRST


def drop_classes(prints, last_classes, activity, exercise):
    late = split_phase(prints)
    classes = []
    for nozzle in range(NOZZLES):
        left = nozzle > 0 and prints[nozzle - 1]
        right = nozzle < NOZZLES - 1 and prints[nozzle + 1]
        last_printed = 1 <= last_classes[nozzle] <= 6
        classes.append(drop_class(prints[nozzle], left or right, late[nozzle], last_printed,
                                  exercise, activity[nozzle]))
    return classes


def next_activity(prints, activity, exercise):
    return [1 if printed else (0 if exercise else flag) for printed, flag in zip(prints, activity)]

# ------------------------------------------------------------------------------
# Crosstalk, trims and raster
# ------------------------------------------------------------------------------


def crosstalk_sum(nozzle, timing_trim, this_energy, last_energy, this_taps, last_taps, reach):
    total = 64 * timing_trim
    for distance in range(-reach, reach + 1):
        neighbour = nozzle + distance
        if 0 <= neighbour < NOZZLES:
            total += this_taps[abs(distance)] * this_energy[neighbour]
            total += last_taps[abs(distance)] * last_energy[neighbour]
    return total


def slot_correction(total):
    return (total + 512) >> 10


def raster(descriptor, correction, offset, energy_trim):
    start, width_early, gap, width_late, _ = descriptor_fields(descriptor)
    adjust = (energy_trim + 8) // 16
    slots = 0
    for base, width in ((start, width_early), (start + gap, width_late)):
        if width == 0:
            continue
        width = clamp(width + adjust, 1, 7)
        first = clamp(base + correction + offset, 0, SLOTS - width)
        slots |= ((1 << width) - 1) << first
    return slots


def pack_beats(slots):
    beats = []
    for group in range(GROUPS):
        beat = 0
        for lane in range(LANES):
            beat |= slots[LANES * group + lane] << (SLOTS * lane)
        beats.append(beat)
    return beats


def row_bits(words):
    return [bool((words[nozzle >> 6] >> (nozzle & 63)) & 1) for nozzle in range(NOZZLES)]

# ------------------------------------------------------------------------------
# Datapath of one period
# ------------------------------------------------------------------------------


class Datapath:
    def __init__(self, reach):
        self.reach = reach
        self.clear()

    def clear(self):
        self.last_classes = [CATCH] * NOZZLES
        self.activity = [0] * NOZZLES
        self.current = [0] * 8
        self.previous_energy = [0] * 8

    def period(self, prints, exercise, offset, swap, registers):
        self.previous_energy = [descriptor_energy(word) for word in self.current]
        if swap is not None:
            self.current = list(swap)

        classes = drop_classes(prints, self.last_classes, self.activity, exercise)
        this_energy = [descriptor_energy(self.current[drop]) for drop in classes]
        last_energy = [self.previous_energy[drop] for drop in self.last_classes]
        this_taps = coefficients(registers.values[XT_THIS], self.reach)
        last_taps = coefficients(registers.values[XT_LAST], self.reach)

        slots = []
        trims = registers.all_trims()
        for nozzle in range(NOZZLES):
            timing_trim, energy_trim = trims[nozzle]
            total = crosstalk_sum(nozzle, timing_trim, this_energy, last_energy, this_taps, last_taps, self.reach)
            descriptor = self.current[classes[nozzle]]
            slots.append(raster(descriptor, slot_correction(total), offset, energy_trim))

        self.activity = next_activity(prints, self.activity, exercise)
        self.last_classes = classes
        return pack_beats(slots)

# ------------------------------------------------------------------------------
# Block
# ------------------------------------------------------------------------------


@dataclass
class Result:
    periods: list
    beats: list
    rows: list
    registers: list
    warnings: list


class Stim:
    def __init__(self, scenario, reach=CROSSTALK_REACH):
        self.scenario = scenario
        self.registers = Registers()
        self.flags = 0
        for kind, address, value in scenario.setup:
            if kind == 'cfg':
                self.registers.write(address, value, self.clear_flags)
            else:
                self.registers.write_table(address, value)
        self.encoder = Encoder()
        self.placement = Placement()
        self.ingress = RowIngress(scenario.rows)
        self.bank = DescriptorBank()
        self.datapath = Datapath(reach)
        self.state = STOPPED
        self.counts = dict.fromkeys(('drop', 'print', 'late', 'skip', 'discard', 'underrun'), 0)
        self.drop_number = 0
        self.next_drop = None
        self.formed = None
        self.periods = []
        self.waiting_plans = []
        self.waiting = None
        self.issuing = None
        self.last_begun = None
        self.inflight = deque()
        self.accepted = []
        self.swaps = {}
        self.started = None
        self.run_requested = scenario.run or self.registers.run == 1
        self.pat_ready = 1
        self.encoder_pin = (0, 0)
        self.encoder_sync = (0, 0)
        self.splice_pin = 0
        self.splice_sync = 0
        self.band = (False, 0)

    def clear_flags(self, mask):
        self.flags &= ~mask

    def count(self, name, limit=SATURATED):
        self.counts[name] = min(self.counts[name] + 1, limit)

    # --------------------------------------------------------------------------
    # Web inputs
    # --------------------------------------------------------------------------

    def encoder_run(self, cycle):
        active = None
        for period, start in self.scenario.encoder_runs:
            if start <= cycle:
                active = (period, start)
        return active

    def sample_pins(self, cycle, items):
        driven = False
        for kind, value in items:
            if kind == 'enc':
                self.encoder_pin = value
                driven = True
            elif kind == 'splice':
                self.splice_pin = value
        run = self.encoder_run(cycle)
        if not driven and run and run[0] > 0 and (cycle - run[1]) % run[0] == 0:
            self.encoder_pin = FORWARD_STATE[(FORWARD_ORDER[self.encoder_pin] + 1) % 4]
        self.encoder_sync = self.encoder_pin
        self.splice_sync = self.splice_pin

    def web_edge(self, cycle):
        result = self.encoder.decode(cycle, self.encoder_sync)
        if result == 'error':
            self.flags |= ENCODER_ERROR
        elif result == 'forward':
            self.placement.passed(cycle, self.registers)
            if self.state != STOPPED:
                self.placement.edge(cycle, self.encoder.period, self.encoder.moving_flag, self.registers)

    # --------------------------------------------------------------------------
    # Run and stop
    # --------------------------------------------------------------------------

    def start(self, cycle):
        self.state = RUNNING
        self.started = cycle
        self.counts = dict.fromkeys(self.counts, 0)
        self.placement.clear()
        self.datapath.clear()
        self.bank.current_band = 0
        self.bank.load(cycle, 0, self.registers)
        self.next_drop = cycle + START_LEAD

    def stopped(self, cycle):
        issuing = self.issuing is not None and self.issuing.next_group < GROUPS
        return not issuing and self.waiting is None and not self.inflight and not self.bank.busy(cycle + 1)

    # --------------------------------------------------------------------------
    # Stale rows
    # --------------------------------------------------------------------------

    def oldest_open(self, cycle):
        self.waiting_plans = [plan for plan in self.waiting_plans if plan.until is None or plan.until > cycle]
        for plan in self.waiting_plans:
            if plan.formed < cycle and plan.prints:
                return plan.tag
        if self.placement.queue:
            return self.placement.queue[0].tag
        return self.placement.next_tag()

    # --------------------------------------------------------------------------
    # Plan and drop start
    # --------------------------------------------------------------------------

    def plan(self, cycle, splice, band_valid, moving):
        number = self.drop_number + 1
        interval = self.registers.exercise_interval
        period = Period(number, cycle + PLAN_LEAD, cycle, exercise=interval != 0 and number % interval == 0)
        queue, flags = form_plan(period, self.placement.queue, cycle, self.registers.drop_period,
                                 splice, band_valid, moving)
        self.placement.queue = queue
        self.flags |= flags
        self.formed = period
        self.waiting_plans.append(period)

    def free(self, begin):
        previous = self.last_begun
        return previous is None or (previous.last_issue is not None and previous.last_issue + FREE_GAP <= begin)

    def drop_start(self, cycle, head, shadow_ready):
        period, self.formed = self.formed, None
        self.drop_number += 1
        self.count('drop', 0xFFFFFFFF)
        self.periods.append(period)
        if self.waiting is not None:
            period.fate = 'S'
            period.until = cycle + 1
            self.flags |= SKIPPED
            self.count('skip')
            return
        if shadow_ready:
            period.swap = self.bank.claim()
        if self.free(cycle + 1):
            period.fate = 'B'
            self.begin(cycle, period, head)
        else:
            period.fate = 'W'
            self.flags |= LATE
            self.count('late')
            self.waiting = period

    def begin(self, cycle, period, head):
        period.begin = cycle + 1
        period.until = cycle + 1
        prints = [False] * NOZZLES
        if period.prints and head is not None and head.tag == period.tag:
            row = period.slot = self.ingress.claim()
            prints = row_bits(row.words)
            period.printed = True
            self.count('print', 0xFFFFFFFF)
        elif period.prints:
            period.underrun = True
            self.flags |= UNDERRUN
            self.count('underrun')
        offset = period.offset if period.printed else 0
        swap = period.swap[1] if period.swap else None
        period.beats = self.datapath.period(prints, period.exercise, offset, swap, self.registers)
        self.last_begun = period
        self.issuing = period

    # --------------------------------------------------------------------------
    # Group issue and pattern output
    # --------------------------------------------------------------------------

    def issue(self, cycle, occupancy):
        period = self.issuing
        if period is None or period.begin > cycle or period.next_group >= GROUPS or occupancy >= BEAT_CREDIT:
            return
        group = period.next_group
        period.next_group += 1
        self.inflight.append((cycle + BEAT_LATENCY, period, group))
        if group == 0:
            period.first_issue = cycle
            if period.swap:
                self.swaps[cycle + SELECT_STAGE] = period.swap[0]
        if group == GROUPS - 1:
            period.last_issue = cycle
            if period.slot is not None:
                period.slot.free_from = cycle + SLOT_RELEASE

    def pop(self, cycle):
        if self.inflight and self.inflight[0][0] <= cycle and self.pat_ready:
            _, period, group = self.inflight.popleft()
            self.accepted.append((cycle, period, group))

    # --------------------------------------------------------------------------
    # Cycle
    # --------------------------------------------------------------------------

    def step(self, cycle):
        items = self.scenario.timed.get(cycle, ())
        for kind, value in items:
            if kind == 'ready':
                self.pat_ready = value
            elif kind == 'stop':
                self.registers.run = 0
                if self.state == RUNNING:
                    self.state = STOPPING

        # values held in this cycle
        moving = self.encoder.moving(cycle)
        band_valid, band = self.band
        head = self.ingress.head(cycle)
        oldest = self.oldest_open(cycle)
        tready = self.ingress.ready(cycle)
        occupancy = len(self.inflight)
        shadow_ready = self.bank.ready(cycle)
        state = self.state

        # plan, drop start and period begin
        if self.next_drop is not None and cycle == self.next_drop - PLAN_LEAD:
            if state == RUNNING:
                self.plan(cycle, self.splice_sync, band_valid, moving)
            else:
                self.next_drop = None
        if self.next_drop is not None and cycle == self.next_drop:
            if state == RUNNING:
                self.drop_start(cycle, head, shadow_ready)
                self.next_drop += self.registers.drop_period
            else:
                if self.formed is not None:
                    self.formed.until = cycle + 1
                self.formed = None
                self.next_drop = None
        if self.waiting is not None and self.waiting.strobe < cycle and self.free(cycle + 1):
            self.begin(cycle, self.waiting, head)
            self.waiting = None

        # row ingress
        head_now = self.ingress.head(cycle)
        if state != STOPPED and head_now is head and head is not None and tag_before(head.tag, oldest):
            self.ingress.discard(cycle)
            self.flags |= DISCARDED
            self.count('discard')
        if self.ingress.accept(cycle, tready):
            self.flags |= FRAME_ERROR

        # due queue
        if self.placement.insert(cycle, self.registers):
            self.flags |= DOUBLE_ROW

        # issue and pattern
        self.issue(cycle, occupancy)
        self.pop(cycle)

        # descriptor bank, free again in the cycle of its swap
        if cycle in self.swaps:
            self.bank.swap(self.swaps.pop(cycle))
        if state == RUNNING and band_valid and band != self.bank.current_band and self.bank.shadow is None:
            self.bank.load(cycle, band, self.registers)

        # band register, encoder edge, updates held from the next cycle
        self.band = web_band(self.encoder.period, moving, self.registers.band_base, self.registers.band_shift)
        self.web_edge(cycle)
        self.sample_pins(cycle, items)

        # run state
        if cycle == -START_LEAD and self.run_requested:
            self.registers.run = 1
            self.start(cycle)
        elif self.state == STOPPING and self.stopped(cycle):
            self.state = STOPPED

    # --------------------------------------------------------------------------
    # Register read
    # --------------------------------------------------------------------------

    def status(self, cycle):
        moving = self.encoder.moving(cycle)
        band_valid = self.band[0]
        sweep = self.started is not None and self.started < cycle <= self.started + GROUPS
        return self.state | moving << 2 | band_valid << 3 | self.bank.current_band << 4 | sweep << 10

    def read(self, offset, cycle):
        counts = self.counts
        if offset == CONTROL:
            return self.registers.run
        if offset == STATUS:
            return self.status(cycle)
        if offset == FLAGS:
            return self.flags
        if offset == TABLE_DATA:
            address = self.registers.values[TABLE_ADDR]
            return self.registers.tables[address >> 9][address & 0x1FF] if address >> 9 <= TRIM_HIGH else 0
        if offset in CONFIG_MASKS:
            return self.registers.values[offset]
        if offset == DROP_COUNT:
            return counts['drop']
        if offset == PRINT_COUNT:
            return counts['print']
        if offset == LATE_SKIP_COUNT:
            return counts['skip'] << 16 | counts['late']
        if offset == DISCARD_COUNT:
            return counts['underrun'] << 16 | counts['discard']
        if offset == EDGE_PERIOD:
            return self.encoder.period
        raise ScenarioError(f'register {offset:03x} does not exist')

    # --------------------------------------------------------------------------
    # Run a scenario
    # --------------------------------------------------------------------------

    def first_cycle(self):
        cycles = [-START_LEAD] + list(self.scenario.timed) + [row.cycle for row in self.scenario.rows]
        cycles += [start for _, start in self.scenario.encoder_runs]
        return min(cycles) - 1

    def run(self):
        end = self.scenario.end
        for cycle in range(self.first_cycle(), end):
            self.step(cycle)
        periods = [period for period in self.periods if period.strobe < end]
        beats = [(period.number, group, period.beats[group], cycle) for cycle, period, group in self.accepted]
        rows = [(first, last) for first, last in self.ingress.accepted if last is not None]
        reads = self.scenario.reads or DEFAULT_READS
        registers = [(offset, self.read(offset, end)) for offset in reads]
        warnings = sorted(f'table {table} word {word:03x} read before it was written'
                          for table, word in self.registers.unwritten_reads)
        return Result(periods, beats, rows, registers, warnings)


def simulate(scenario, reach=CROSSTALK_REACH):
    return Stim(scenario, reach).run()
