# ==============================================================================
# test_stim_model.py
# Hand-worked checks of the stim reference model
# ==============================================================================

from pathlib import Path

import pytest

import stim_model as model

ZERO_ROW = ' '.join(['0'] * model.ROW_WORDS)


def classes_for(printing, last_classes=None, activity=None, exercise=False):
    prints = [nozzle in printing for nozzle in range(model.NOZZLES)]
    last_classes = last_classes or [model.CATCH] * model.NOZZLES
    activity = activity or [0] * model.NOZZLES
    return model.drop_classes(prints, last_classes, activity, exercise)


def run(text):
    return model.simulate(model.parse_scenario(text, 'test'))


def registers(result):
    return dict(result.registers)

# ------------------------------------------------------------------------------
# Split phase and drop classes
# ------------------------------------------------------------------------------


def test_split_phase_carries_across_group_boundary():
    # Run 7..9 spans groups 0 and 1, so nozzle 8 takes its phase from nozzle 7
    classes = classes_for({7, 8, 9, 20})
    assert classes[6:11] == [0, 3, 5, 3, 0]
    assert classes[20] == model.SINGLE_FIRST


def test_split_phase_alternates_along_long_run():
    classes = classes_for(set(range(5, 11)))
    assert classes[5:11] == [3, 5, 3, 5, 3, 5]

    repeat = classes_for(set(range(5, 11)), last_classes=classes)
    assert repeat[5:11] == [4, 6, 4, 6, 4, 6]


def test_edge_nozzles_have_no_outside_neighbour():
    classes = classes_for({0, 2047})
    assert classes[0] == model.SINGLE_FIRST
    assert classes[2047] == model.SINGLE_FIRST


def test_exercise_drop_and_activity_flag():
    prints = [nozzle == 1 for nozzle in range(model.NOZZLES)]
    activity = [0] * model.NOZZLES
    activity[2] = 1
    classes = model.drop_classes(prints, [model.CATCH] * model.NOZZLES, activity, True)
    assert classes[0:3] == [model.EXERCISE, model.SINGLE_FIRST, model.CATCH]

    flags = model.next_activity(prints, activity, True)
    assert flags[0:3] == [0, 1, 0]
    assert model.next_activity(prints, activity, False)[0:3] == [0, 1, 1]

# ------------------------------------------------------------------------------
# Crosstalk, trims and raster
# ------------------------------------------------------------------------------


def test_crosstalk_sum_and_rounding():
    this_energy = [10 * (nozzle + 1) for nozzle in range(model.NOZZLES)]
    last_energy = [5] * model.NOZZLES
    this_taps = model.coefficients(0x00030102 | 0x3F00, 2)
    last_taps = model.coefficients(0x003E0001, 2)
    assert this_taps == [2, -1, 3]
    assert last_taps == [1, 0, -2]

    # Nozzle 1 with trim -3: -192 + (-10 + 40 - 30 + 120) + (5 - 10)
    total = model.crosstalk_sum(1, -3, this_energy, last_energy, this_taps, last_taps, 2)
    assert total == -77
    assert [model.slot_correction(value) for value in (-77, 511, 512, -512, -513, 1535, 1536)] == \
        [0, 0, 1, 0, -1, 1, 2]


def test_trim_word_layout():
    registers = model.Registers()
    registers.write_table(model.TRIM_LOW << 9 | 7, 0x000081FE)
    registers.write_table(model.TRIM_HIGH << 9 | 7, 0x7F800000)
    assert registers.trims(8 * 3 + 2) == (-2, -127)
    assert registers.trims(8 * 3 + 7) == (-128, 127)


def test_raster_clamp_keeps_width():
    early_only = model.descriptor_fields(12 | 3 << 4)
    assert early_only == (12, 3, 0, 0, 0)

    descriptor = 12 | 3 << 4
    assert model.raster(descriptor, 0, 3, 0) == 0xE000
    assert model.raster(descriptor, 0, 3, 40) == 0xFC00
    assert model.raster(1 | 2 << 4, -5, 0, 0) == 0x0003


def test_raster_two_sub_pulses_and_width_trim():
    descriptor = 1 | 2 << 4 | 6 << 7 | 3 << 11
    assert model.raster(descriptor, 0, 0, 0) == 0b0000_0011_1000_0110
    assert model.raster(descriptor, 1, 2, -9) == 0b0000_1100_0001_0000
    assert model.raster(descriptor, 0, 0, -128) == 0b0000_0000_1000_0010

# ------------------------------------------------------------------------------
# Offset and placement
# ------------------------------------------------------------------------------


def test_sub_drop_offset_steps():
    assert model.sub_drop_offset(121, 264) == 7
    assert model.sub_drop_offset(0, 264) == 0
    assert model.sub_drop_offset(263, 264) == 15
    for drop_period in (264, 300, 1000):
        for lead in range(drop_period):
            assert model.sub_drop_offset(lead, drop_period) == 16 * lead // drop_period


def test_placement_delay_and_print_time():
    registers = model.Registers()
    registers.values[model.EDGES_PER_ROW] = 0x18000
    placement = model.Placement()
    placement.edge(1000, 400, True, registers)
    placement.edge(1400, 400, True, registers)
    placement.edge(1800, 400, True, registers)
    assert model.placement_delay(0x8000, 400) == 200
    assert [entry[1] for entry in placement.pending] == [1000 + 264 + 8, 1400 + 200 + 264 + 8]
    assert placement.distance == 0


def test_next_edge_caps_a_queued_print_time():
    # The position half an edge after 1000 is placed 750 cycles on at period 1500, but lies before the
    # edge at 1300, which caps its print time at that of a position on the edge itself
    registers = model.Registers()
    registers.values[model.EDGES_PER_ROW] = 0x18000
    placement = model.Placement()
    for cycle, period in ((700, 0xFFFF), (1000, 1500), (1300, 300), (1600, 300)):
        placement.passed(cycle, registers)
        placement.edge(cycle, period, period < 0xFFFF, registers)
    assert [entry[1] for entry in placement.pending] == [700 + 272, 1300 + 272, 1600 + 272]


def test_positions_fall_due_in_order_after_a_speed_up():
    result = case('speed_step')
    printed = [model.format_tag(period.tag) for period in result.periods if period.printed]
    assert printed == [f'00:{index:04x}' for index in range(1, 10)]
    assert registers(result)[model.DISCARD_COUNT] == 0
    assert registers(result)[model.PRINT_COUNT] == 9


PLACEMENT_SCENARIO = f"""
cfg 00c 108
cfg 010 18000
cfg 014 10
cfg 01c 20000
@-300 enc 10
@-100 enc 11
@100 enc 01
run
@-250 row 0 0 {ZERO_ROW}
@-200 row 0 1 {ZERO_ROW}
end 600
"""


def test_placed_rows_print_at_worked_offsets():
    # Edge at -99: f 0, print time 173, lead 173 at drop 0, offset 10
    # Edge at 101: f 0.5 of 200 cycles, print time 473, lead 209 at drop 264, offset 12
    result = run(PLACEMENT_SCENARIO)
    plans = [(period.strobe, model.format_tag(period.tag), period.offset, period.fate) for period in result.periods]
    assert plans == [(0, '00:0000', 10, 'B'), (264, '00:0001', 12, 'B'), (528, '-', 0, 'B')]
    assert registers(result)[model.PRINT_COUNT] == 2
    assert registers(result)[model.EDGE_PERIOD] == 200


def test_printed_nozzle_beat_with_offset():
    # Nozzle 9 prints alone: class 1 of band 0 starts in slot 2, shifted by offset 10 to slots 12..14
    row = ' '.join(['200'] + ['0'] * (model.ROW_WORDS - 1))
    text = PLACEMENT_SCENARIO.replace(f'@-250 row 0 0 {ZERO_ROW}', f'@-250 row 0 0 {row}')
    text = text.replace('run', 'tbl 001 00000032\nrun')
    result = run(text)
    first = {group: data for number, group, data, cycle in result.beats if number == 1}
    assert first[1] == 0x7000 << 16
    assert all(data == 0 for group, data in first.items() if group != 1)


def test_late_row_underruns_then_is_discarded_as_stale():
    text = PLACEMENT_SCENARIO.replace('@-250 row 0 0', '@100 row 0 0').replace('@-200 row 0 1', '@100 row 0 1')
    result = run(text)
    values = registers(result)
    assert [period.underrun for period in result.periods] == [True, False, False]
    assert values[model.FLAGS] == model.UNDERRUN | model.DISCARDED
    assert values[model.DISCARD_COUNT] == 1 << 16 | 1
    assert values[model.PRINT_COUNT] == 1

# ------------------------------------------------------------------------------
# Credit, late and skipped periods
# ------------------------------------------------------------------------------


def test_first_and_last_beat_with_ready_high():
    stim = model.Stim(model.parse_scenario('run\nend 300\n'))
    stim.run()
    cycles = [cycle for cycle, period, group in stim.accepted if period.number == 1]
    assert (cycles[0], cycles[-1], len(cycles)) == (8, 263, 256)


def test_stall_gives_late_and_skipped_periods():
    # Eight beats fill the credit by cycle 8, and issue resumes at 601
    result = run('run\n@2 ready 0\n@600 ready 1\nend 1400\n')
    periods = result.periods
    assert [period.fate for period in periods] == ['B', 'W', 'S', 'S', 'W', 'W']
    assert periods[0].last_issue == 848
    assert periods[1].first_issue == 852
    assert registers(result)[model.LATE_SKIP_COUNT] == 2 << 16 | 3
    assert [number for number, group, data, cycle in result.beats if group == 255] == [1, 2, 5]

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------


def test_malformed_scenario_is_rejected():
    with pytest.raises(model.ScenarioError):
        model.parse_scenario('run\n@10 enc 12\nend 20\n')
    with pytest.raises(model.ScenarioError):
        model.parse_scenario('run\n@10 row 0 0 1 2 3\nend 20\n')

# ------------------------------------------------------------------------------
# Placement, band and row slots
# ------------------------------------------------------------------------------


def test_placed_position_is_held_from_e_plus_3():
    registers = model.Registers()
    placement = model.Placement()
    placement.edge(100, model.SATURATED, False, registers)
    placement.insert(101, registers)
    assert placement.queue == []
    placement.insert(102, registers)
    assert [entry.tag for entry in placement.queue] == [(0, 0)]


def full_queue_plans(third_edge):
    text = f"""
cfg 014 400
cfg 01c 40000
run
@1 enc 10
@255 enc 11
@{third_edge} enc 01
@519 enc 00
end 800
"""
    return [(period.prints, model.format_tag(period.tag)) for period in run(text).periods]


def test_full_queue_is_judged_after_the_removals_of_its_cycle():
    # Position 0 leaves in the plan cycle 260. A placement that joins in that cycle finds room and makes a
    # double row with position 1, and one that joins a cycle earlier is discarded with its tag.
    assert full_queue_plans(257)[2] == (False, '-')
    assert full_queue_plans(256)[2] == (True, '00:0001')
    assert full_queue_plans(256)[3] == (True, '00:0003')


def test_page_without_length_holds_65536_positions():
    registers = model.Registers()
    placement = model.Placement()
    for _ in range(3):
        placement.advance(registers)
    assert placement.next_tag() == (0, 3)

    registers.values[model.PAGE_ROWS] = 0xFFFF
    registers.values[model.GAP_ROWS] = 0xFFFF
    placement.index = 0xFFFF
    placement.advance(registers)
    assert placement.next_tag() == (1, 0)


def test_band_follows_the_period_of_the_cycle_before():
    # Edge events in cycles 11 and 107: the period of 96 is held from cycle 108 and the band from 109
    stim = model.Stim(model.parse_scenario('cfg 01c 20040\nrun\n@10 enc 10\n@106 enc 11\nend 200\n'))
    for cycle in range(stim.first_cycle(), 108):
        stim.step(cycle)
    assert stim.encoder.period == 96 and stim.band == (False, 0)
    stim.step(108)
    assert stim.band == (True, 8)


def test_slots_are_freed_in_arrival_order():
    ingress = model.RowIngress([])
    rows = [model.StoredRow((0, index), [], readable=0) for index in range(3)]
    ingress.rows.extend(rows)
    ingress.slots.extend(rows)
    printed = ingress.claim()
    ingress.discard(5)
    assert ingress.taken(6) == 3
    printed.free_from = 20
    assert (ingress.taken(19), ingress.taken(20)) == (3, 1)


def test_stale_rows_are_discarded_only_while_running():
    text = f'@10 row 80 0 {ZERO_ROW}\nend 400\n'
    assert registers(run(text))[model.DISCARD_COUNT] == 0
    assert registers(run('run\n' + text))[model.DISCARD_COUNT] == 1

# ------------------------------------------------------------------------------
# Directed scenarios reach their cases
# ------------------------------------------------------------------------------


CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'


def case(name, text=None):
    return model.simulate(model.parse_scenario(text or (CASES / f'{name}.scn').read_text(), name))


def test_raster_clamp_ends_late_pulse_in_slot_15():
    result = case('raster_clamp')
    clamped = {number for number, group, data, cycle in result.beats
               if any((data >> (16 * lane)) & 0xFFFF == 0xFC00 for lane in range(model.LANES))}
    assert any(period.printed and period.offset == 8 and period.number in clamped for period in result.periods)


def test_stall_ends_delay_the_next_period_to_four_cycles_after_group_255():
    periods = case('stall_ends').periods
    late = [(before, after) for before, after in zip(periods, periods[1:]) if after.fate == 'W']
    assert len(late) >= 6
    assert all(after.first_issue == before.last_issue + 4 for before, after in late)
    offsets = [period.offset for period in periods if period.prints]
    assert all(first != second for first, second in zip(offsets, offsets[1:]))


def test_stall_long_skips_periods_and_recovers():
    result = case('stall_long')
    fates = ''.join(period.fate for period in result.periods)
    assert fates.startswith('BWSSW') and fates.endswith('BBBB')
    skipped = {period.number for period in result.periods if period.fate == 'S'}
    assert not skipped & {number for number, group, data, cycle in result.beats}
    assert registers(result)[model.DISCARD_COUNT] == len(skipped)


def test_early_edge_moves_only_its_own_row():
    text = (CASES / 'encoder_early.scn').read_text()
    early = case('encoder_early', text)
    steady = case('encoder_early', text.replace('@11950 enc', '@12050 enc'))
    assert early.periods != steady.periods
    moved = [(model.format_tag(period.tag), period.strobe, period.offset) for period in early.periods if period.printed]
    kept = [(model.format_tag(period.tag), period.strobe, period.offset) for period in steady.periods if period.printed]
    assert [plan for plan in moved if plan[0] != '00:0003'] == [plan for plan in kept if plan[0] != '00:0003']


def test_buffer_full_frees_a_discarded_slot_after_an_underrun():
    result = case('buffer_full')
    underruns = [period.strobe for period in result.periods if period.underrun]
    assert len(underruns) == 1
    # The discarded row's slot is free before the next plan cycle, so a waiting row starts before it
    assert any(underruns[0] + 2 <= first < underruns[0] + 260 for first, last in result.rows)
    assert registers(result)[model.FLAGS] & model.FRAME_ERROR
    assert registers(result)[model.DISCARD_COUNT] == 1 << 16 | 2


def row_outcomes(text):
    scenario = model.parse_scenario(text, 'row_deadline')
    stim = model.Stim(scenario)
    result = stim.run()
    rows = {(offer.page, offer.index): (offer.cycle, last)
            for offer, (first, last) in zip(scenario.rows, stim.ingress.accepted)}
    return [(period.fate, rows[period.tag][1] - (period.begin - 1), period.printed, rows[period.tag][0])
            for period in result.periods if period.prints and period.begin is not None]


def move_line(text, cycle, kind, shift):
    marker = f'\n@{cycle} {kind} '
    assert text.count(marker) == 1
    return text.replace(marker, f'\n@{cycle + shift} {kind} ')


def test_row_deadline_flips_at_the_head_check():
    # Last beat against the cycle before the period begins, which is the drop start for a period on time
    text = (CASES / 'row_deadline.scn').read_text()
    outcomes = row_outcomes(text)
    near = [outcome[:3] for outcome in outcomes if -1 <= outcome[1] <= 2]
    assert near == [('B', -1, True), ('B', 0, False), ('B', 1, False),
                    ('W', -1, True), ('W', 0, False), ('W', 1, False), ('W', 2, False)]

    # One cycle across the boundary flips the outcome
    offer = {outcome[:2]: outcome[3] for outcome in outcomes}
    for fate in ('B', 'W'):
        later = [outcome[:3] for outcome in row_outcomes(move_line(text, offer[fate, -1], 'row', 1))]
        earlier = [outcome[:3] for outcome in row_outcomes(move_line(text, offer[fate, 0], 'row', -1))]
        assert (fate, 0, False) in later and (fate, -1, True) in earlier


def shadow_loads(text):
    scenario = model.parse_scenario(text, 'band_swap')
    stim = model.Stim(scenario)
    loads = []
    for cycle in range(stim.first_cycle(), scenario.end):
        stim.step(cycle)
        shadow = stim.bank.shadow
        if shadow is not None and (not loads or loads[-1][0] is not shadow):
            loads.append((shadow, shadow.ready, shadow.band))
    periods = [period for period in stim.periods if period.strobe < scenario.end]
    beats = {}
    for cycle, period, group in stim.accepted:
        beats.setdefault(period.number, []).append(period.beats[group])
    return [(ready, band) for _, ready, band in loads], periods, beats


def test_band_swap_shadow_ready_around_drop_starts():
    text = (CASES / 'band_swap.scn').read_text()
    loads, periods, beats = shadow_loads(text)
    by_strobe = {period.strobe: period for period in periods}
    drop_period = periods[1].strobe - periods[0].strobe
    changes = []
    for ready, band in loads[2:]:
        strobe = min(by_strobe, key=lambda start: abs(start - ready))
        lead = ready - strobe
        period = by_strobe[strobe]
        taker = period if lead <= 0 else by_strobe[strobe + drop_period]
        assert period.printed and taker.swap[0] == band
        assert (period.swap is None) == (lead > 0)
        changes.append((lead, ready, period.number))
    assert [lead for lead, _, _ in changes] == [-1, 0, 1]

    # Moving the change edge across the boundary moves the swap and changes the period's beats
    for lead, ready, number in changes:
        shift = {-1: 2, 0: 1, 1: -1}[lead]
        moved_loads, moved_periods, moved_beats = shadow_loads(move_line(text, ready - 14, 'enc', shift))
        assert [band for _, band in moved_loads] == [band for _, band in loads]
        assert (moved_periods[number - 1].swap is None) != (periods[number - 1].swap is None)
        assert moved_beats[number] != beats[number]
        assert all(moved_beats[earlier] == beats[earlier] for earlier in range(1, number))
