#!/usr/bin/env python3
# =============================================================================
# break_netlist.py
# Faulty netlist copies for the gate-level check self-tests
# =============================================================================

import argparse
import re
import sys

from scan_shift_check import SCAN_FLOP, read_netlist

OUTPUT_PINS  = ('X', 'Y', 'Q', 'Q_N')
PASS_THROUGH = re.compile(r'^sky130_fd_sc_hd__(buf|clkbuf|bufbuf)_\d+$')

SKIP_CHAIN   = 1
STUCK_CHAIN  = 5
UNKNOWN_PORT = 'pat_last'
OPEN_PORT    = 'row_tready'


def die(message):
    print(f'break_netlist: {message}', file=sys.stderr)
    sys.exit(1)


def set_pin(block, pin, value):
    # An escaped name ends at white space, so it keeps one before the bracket
    if value.startswith('\\'):
        value += ' '
    changed, count = re.subn(r'\.' + pin + r'\([^()]*\)', lambda _: f'.{pin}({value})', block, count=1)
    if count != 1:
        die(f'pin {pin} not found in {block[:80]}')
    return changed


def read_chain(path, wanted):
    chain = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(wanted):
                chain.append((int(fields[1]), fields[2], fields[3], fields[4]))
    if not chain:
        die(f'chain {wanted} is not in {path}')
    return [entry for _, *entry in sorted(chain)]


def middle_flop(chain, start):
    """A flop with two flops of the same clock before it."""
    for position in range(start, len(chain)):
        window = chain[position - 2:position + 1]
        if len(window) == 3 and all(kind != 'lockup' for _, _, kind in window) \
                and len({clock for _, clock, _ in window}) == 1:
            return position
    die('no flop with two flops of its clock before it')


# -----------------------------------------------------------------------------
# Scan faults
# -----------------------------------------------------------------------------

def scan_faults(text, instances, chains_path):
    by_name = {name: (master, pins, span) for master, name, pins, span in instances}
    edits = []

    # Skip: the flop takes the scan input of the flop before it, which drops
    # that flop from the chain
    chain = read_chain(chains_path, SKIP_CHAIN)
    target = middle_flop(chain, len(chain) // 2)
    skipped = chain[target - 1][0]
    _, skipped_pins, _ = by_name[skipped]
    _, _, span = by_name[chain[target][0]]
    edits.append((span, set_pin(text[span[0]:span[1]], 'SCD', skipped_pins['SCD'])))
    print(f'chain {SKIP_CHAIN}: {chain[target][0]} takes the scan input of {skipped}, which drops out')

    # Stuck: one scan input tied low
    chain = read_chain(chains_path, STUCK_CHAIN)
    target = middle_flop(chain, len(chain) // 3)
    _, _, span = by_name[chain[target][0]]
    edits.append((span, set_pin(text[span[0]:span[1]], 'SCD', "1'b0")))
    print(f'chain {STUCK_CHAIN}: scan input of {chain[target][0]} tied low')
    return edits


# -----------------------------------------------------------------------------
# Reset faults
# -----------------------------------------------------------------------------

def port_driver(text, instances, port):
    """The instance and pin that drive a net, through 'assign' aliases."""
    net = port
    for _ in range(8):
        for master, name, pins, span in instances:
            for pin in OUTPUT_PINS:
                if pins.get(pin) == net:
                    return master, name, pins, span, pin
        alias = re.search(r'^\s*assign\s+' + re.escape(net) + r'\s*=\s*(\S+?)\s*;', text, re.M)
        if not alias:
            break
        net = alias.group(1)
    die(f'no driver found for {port}')


def reset_faults(text, instances):
    edits = []

    # Unknown: the flop behind the port keeps its power-up state
    master, name, pins, span, pin = port_driver(text, instances, UNKNOWN_PORT)
    for _ in range(16):
        if SCAN_FLOP.match(master) or not PASS_THROUGH.match(master):
            break
        master, name, pins, span, pin = port_driver(text, instances, pins['A'])
    block = text[span[0]:span[1]]
    if 'RESET_B' in pins:
        block = set_pin(block, 'RESET_B', "1'b1")
    elif 'SET_B' in pins:
        block = set_pin(block, 'SET_B', "1'b1")
    else:
        die(f'{UNKNOWN_PORT} is driven by {name} ({master}), which has no reset pin')
    edits.append((span, block))
    print(f'{UNKNOWN_PORT}: reset pin of {name} ({master}) tied inactive')

    # Floating: the port loses its driver
    master, name, _, span, pin = port_driver(text, instances, OPEN_PORT)
    edits.append((span, set_pin(text[span[0]:span[1]], pin, '')))
    print(f'{OPEN_PORT}: output {pin} of {name} ({master}) disconnected')
    return edits


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Faulty netlist copies for the check self-tests')
    parser.add_argument('kind', choices=('scan', 'reset'))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', help='chain report, for scan faults')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text, instances = read_netlist(args.netlist)
    if args.kind == 'scan':
        if not args.chains:
            die('scan faults need --chains')
        edits = scan_faults(text, instances, args.chains)
    else:
        edits = reset_faults(text, instances)

    for (start, end), block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    with open(args.out, 'w') as handle:
        handle.write(f'// Generated by scripts/break_netlist.py {args.kind} from {args.netlist}\n')
        handle.write(text)


if __name__ == '__main__':
    main()
