#!/usr/bin/env python3
# =============================================================================
# scan_shift_check.py
# Scan shift simulation of the gate-level netlist
# =============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 8
MARKER      = '1111111100000000'
MIN_WINDOW  = 64
EXTRA       = 128

CELL_MODELS = ('sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v',
               'sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v')
SRAM_MODELS = os.path.join(ROOT, 'tb', 'sram_macro_stubs.v')

# Every master is simulated with the kit's own model, which exists for tap,
# fill, decap and diode cells as well. Nothing is filtered or stubbed, so a
# master without a model stops the check.
SCAN_FLOP  = re.compile(r'^sky130_fd_sc_hd__s(e)?df')
PLAIN_FLOP = re.compile(r'^sky130_fd_sc_hd__e?df')
LOCKUP     = re.compile(r'^sky130_fd_sc_hd__dlxtn_\d+$')

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\S+) ?\((.*?)\);$', re.M | re.S)
PIN      = re.compile(r'\.(\w+)\(([^()]*)\)')


class Checker:
    def __init__(self, title):
        self.title = title
        self.failures = 0

    def expect(self, condition, passed, failed):
        if condition:
            print(f'PASS {passed}')
        else:
            print(f'FAIL {failed}')
            self.failures += 1
        return condition

    def fail(self, message):
        self.expect(False, '', message)

    def finish(self):
        verdict = 'FAIL' if self.failures else 'PASS'
        print(f'{self.title}: {verdict} ({self.failures} failed)')
        sys.exit(1 if self.failures else 0)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def plain_name(name):
    return name.strip().lstrip('\\')


def read_netlist(path):
    """Instances of the top module as (master, name, pins, span)."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), plain_name(match.group(2)), pins, match.span()))
    return text, instances


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.M))
    return names


def unmodelled(instances, models):
    return sorted({master for master, _, _, _ in instances if master not in models})


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(work, sources, plusargs, timeout, log_name):
    """Compile with Icarus and run; returns (ok, output lines, seconds)."""
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, 'sim.vvp')
    compile_command = ['iverilog', '-g2012', '-DFUNCTIONAL', '-DUNIT_DELAY=#1', '-o', image] + sources
    start = time.time()
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, [f'iverilog did not run: {error}'], time.time() - start
    with open(os.path.join(work, 'compile.log'), 'w') as handle:
        handle.write(' '.join(compile_command) + '\n' + result.stdout + result.stderr)
    if result.returncode != 0:
        return False, (result.stdout + result.stderr).splitlines()[:20], time.time() - start

    run_command = ['vvp', '-n', image] + plusargs
    try:
        result = subprocess.run(run_command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, [f'vvp did not finish: {error}'], time.time() - start
    with open(os.path.join(work, log_name), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    return result.returncode == 0, lines, time.time() - start


def model_sources(pdk_root, sram_models):
    return [os.path.join(pdk_root, path) for path in CELL_MODELS] + [sram_models]


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

def read_chains(path, check):
    """Chain report lines 'chain position instance clock kind'."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[4] not in ('flop', 'stage', 'lockup'):
                check.fail(f'chain report line {number} not understood: {line.strip()}')
                continue
            chain, position, instance, clock, kind = fields
            chains.setdefault(int(chain), []).append((int(position), instance, clock, kind))
    for chain in chains.values():
        chain.sort()
    return chains


def check_structure(check, chains, instances):
    masters = {name: master for master, name, _, _ in instances}
    scan_flops = {name for master, name, _, _ in instances if SCAN_FLOP.match(master)}
    plain_flops = sorted(name for master, name, _, _ in instances
                         if PLAIN_FLOP.match(master) and not SCAN_FLOP.match(master))

    check.expect(sorted(chains) == list(range(CHAIN_COUNT)),
                 f'chain report: chains 0 to {CHAIN_COUNT - 1}',
                 f'chain report holds chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}')
    for index, chain in sorted(chains.items()):
        positions = [position for position, _, _, _ in chain]
        if positions != list(range(len(chain))):
            check.fail(f'chain {index}: positions in the chain report are not 0 to {len(chain) - 1}')

    listed = {}
    problems = []
    for index, chain in sorted(chains.items()):
        for position, instance, _, kind in chain:
            master = masters.get(instance)
            if master is None:
                problems.append(f'chain {index} position {position}: {instance} is not in the netlist')
            elif kind == 'lockup' and not LOCKUP.match(master):
                problems.append(f'chain {index} position {position}: lockup {instance} is a {master}')
            elif kind != 'lockup' and not SCAN_FLOP.match(master):
                problems.append(f'chain {index} position {position}: {instance} is a {master}, not a scan flop')
            if kind != 'lockup':
                listed[instance] = listed.get(instance, 0) + 1
    twice = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(scan_flops - set(listed))
    problems += [f'{name} stands on the chains {listed[name]} times' for name in twice[:10]]
    problems += [f'scan flop {name} is on no chain' for name in missing[:10]]
    problems += [f'{name} is a flop without scan' for name in plain_flops[:10]]
    check.expect(not problems,
                 f'chain report: {len(listed)} scan flops, each on one chain, and no flop without scan',
                 '; '.join(problems[:10]) + (f' (and {len(problems) - 10} more)' if len(problems) > 10 else ''))

    lockups = [(index, instance, masters.get(instance)) for index, chain in sorted(chains.items())
               for _, instance, _, kind in chain if kind == 'lockup']
    for index, instance, master in lockups:
        print(f'INFO chain {index}: lockup latch {instance} ({master})')
    return len(scan_flops)


# -----------------------------------------------------------------------------
# Pattern
# -----------------------------------------------------------------------------

def make_patterns(cycles):
    """A marker, then a pseudo-random sequence of its own for each chain."""
    patterns = []
    for index in range(CHAIN_COUNT):
        source = random.Random(0x5CA9 + index)
        bits = MARKER + ''.join(str(source.getrandbits(1)) for _ in range(cycles - len(MARKER)))
        patterns.append(bits[:cycles])
    return patterns


def write_patterns(path, patterns):
    cycles = len(patterns[0])
    with open(path, 'w') as handle:
        for cycle in range(cycles):
            handle.write(''.join(patterns[index][cycle] for index in reversed(range(CHAIN_COUNT))) + '\n')


def mismatches(seen, sent, lag):
    return sum(1 for cycle in range(lag, len(seen)) if seen[cycle] != sent[cycle - lag])


def transitions(bits):
    rising = sum(1 for a, b in zip(bits, bits[1:]) if (a, b) == ('0', '1'))
    falling = sum(1 for a, b in zip(bits, bits[1:]) if (a, b) == ('1', '0'))
    return rising, falling


def shift_length(seen, sent):
    """The one lag at which the chain output repeats its input, or None."""
    for lag in range(1, len(seen) - MIN_WINDOW):
        if all(seen[cycle] == sent[cycle - lag] for cycle in range(lag, len(seen))):
            return lag
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of the gate-level netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain report of the flow')
    parser.add_argument('--work', required=True, help='folder for the compiled image and logs')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    parser.add_argument('--sram-models', default=SRAM_MODELS)
    parser.add_argument('--testbench', default=os.path.join(ROOT, 'tb', 'scan_shift_tb.sv'))
    parser.add_argument('--timeout', type=int, default=900, help='seconds for each tool run')
    args = parser.parse_args()

    check = Checker('scan shift')
    for path in (args.netlist, args.chains, args.testbench, args.sram_models):
        if not os.path.exists(path):
            check.fail(f'{path} does not exist')
    if check.failures:
        check.finish()

    _, instances = read_netlist(args.netlist)
    sources = model_sources(args.pdk_root, args.sram_models)
    missing_models = unmodelled(instances, model_names(sources))
    if not check.expect(instances and not missing_models, f'models found for all {len(instances)} instances',
                        f'no model for {", ".join(missing_models)}' if instances else 'no instances read'):
        check.finish()

    chains = read_chains(args.chains, check)
    netlist_flops = check_structure(check, chains, instances)
    # A lockup latch adds no shift cycle, since it is open while its launching
    # clock is low and the clocks are in phase.
    reported = {index: sum(1 for _, _, _, kind in chain if kind != 'lockup') for index, chain in chains.items()}
    if not reported:
        check.finish()

    # Twice the longest chain, so that every chain shows a full chain length of
    # pattern after its first bit has come through
    cycles = 2 * max(reported.values()) + EXTRA
    patterns = make_patterns(cycles)
    pattern_file = os.path.join(args.work, 'pattern.txt')
    os.makedirs(args.work, exist_ok=True)
    write_patterns(pattern_file, patterns)

    ok, lines, seconds = simulate(args.work, [args.testbench, args.netlist] + sources,
                                  [f'+pattern={pattern_file}', f'+cycles={cycles}'], args.timeout, 'shift.log')
    print(f'INFO simulation of {cycles} shift cycles took {seconds:.0f} s')

    seen = ['' for _ in range(CHAIN_COUNT)]
    done = False
    strange = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'SHIFT' and len(fields[3]) == CHAIN_COUNT:
            for index in range(CHAIN_COUNT):
                seen[index] += fields[3][CHAIN_COUNT - 1 - index].lower()
        elif line.startswith('DONE '):
            done = True
        elif line.strip() and '$finish called' not in line:
            strange.append(line)
    if not check.expect(ok and done and not strange and len(seen[0]) == cycles,
                        f'simulation ran {cycles} cycles',
                        f'simulation did not complete: {" | ".join((strange or lines)[:5])}'):
        check.finish()

    # Chains
    measured = {}
    for index in range(CHAIN_COUNT):
        expected = reported.get(index)
        if expected is None:
            continue
        window = seen[index][expected:]
        wrong = mismatches(seen[index], patterns[index], expected)
        unknown = window.count('x') + window.count('z')
        rising, falling = transitions(window)
        if wrong == 0:
            measured[index] = expected
            check.expect(rising > 0 and falling > 0,
                         f'chain {index}: {expected} shifts, as reported; {len(window)} bits out unchanged '
                         f'and in order, {rising} rising and {falling} falling',
                         f'chain {index}: the pattern has no rising or no falling edge ({rising}, {falling})')
            continue
        length = shift_length(seen[index], patterns[index])
        if length is not None:
            measured[index] = length
            check.fail(f'chain {index}: length {length} shifts, the chain report gives {expected}')
        else:
            first = next(cycle for cycle in range(expected, cycles)
                         if seen[index][cycle] != patterns[index][cycle - expected])
            check.fail(f'chain {index}: data wrong, the pattern comes out unchanged at no length; after '
                       f'{expected} shifts {wrong} of {len(window)} bits differ ({unknown} unknown), '
                       f'first in cycle {first}')

    # Totals and balance
    if len(measured) == CHAIN_COUNT:
        total = sum(measured.values())
        check.expect(total == netlist_flops,
                     f'total: {total} flops shifted on {CHAIN_COUNT} chains, {netlist_flops} scan flops '
                     f'in the netlist',
                     f'total: {total} flops shifted on {CHAIN_COUNT} chains, but the netlist holds '
                     f'{netlist_flops} scan flops')
        lengths = sorted(measured.values())
        check.expect(lengths[-1] - lengths[0] <= 1,
                     f'balance: chains of {lengths[0]} to {lengths[-1]} flops',
                     f'balance: chains of {lengths[0]} to {lengths[-1]} flops differ by more than one')
    else:
        check.fail(f'total: {CHAIN_COUNT - len(measured)} chains have no measured length')
    check.finish()


if __name__ == '__main__':
    main()
