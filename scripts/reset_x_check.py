#!/usr/bin/env python3
# =============================================================================
# reset_x_check.py
# Four-state reset simulation of the gate-level netlist
# =============================================================================

import argparse
import os

from scan_shift_check import (Checker, SRAM_MODELS, ROOT, model_names, model_sources, read_netlist,
                              simulate, unmodelled)

# Outputs that must be 0 or 1 in reset and after it. The specification gives
# apb_prdata the reset value 0 of every APB flop, so it is judged as well.
JUDGED = {
    'row_tready':  'low in reset, then the slot state',
    'pat_valid':   'low in reset, head of the beat queue',
    'pat_last':    'last flag of the queue head, reset',
    'pat_strobe':  'low in reset, drop start',
    'apb_pready':  'APB flop, low in reset',
    'apb_pslverr': 'APB flop, low in reset',
    'apb_prdata':  'APB flop, 0 in reset',
}

# Outputs counted but not judged, since the specification gives them no value
# after reset
REPORTED = {
    'scan_out':    'last flop of each chain, no function-mode value',
    'pat_data':    'queue head data, meaningful with pat_valid only',
    'rb_out':      'readback stages hold no reset',
}


def main():
    parser = argparse.ArgumentParser(description='Four-state reset simulation of the gate-level netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--work', required=True, help='folder for the compiled image and logs')
    parser.add_argument('--pdk-root', default=os.environ.get('PDK_ROOT', '/opt/pdk'))
    parser.add_argument('--sram-models', default=SRAM_MODELS)
    parser.add_argument('--testbench', default=os.path.join(ROOT, 'tb', 'reset_x_tb.sv'))
    parser.add_argument('--timeout', type=int, default=900, help='seconds for each tool run')
    args = parser.parse_args()

    check = Checker('reset X')
    for path in (args.netlist, args.testbench, args.sram_models):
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

    ok, lines, seconds = simulate(args.work, [args.testbench, args.netlist] + sources, [], args.timeout,
                                  'reset.log')
    print(f'INFO simulation took {seconds:.0f} s')

    outputs = {}
    samples = None
    done = False
    strange = []
    for line in lines:
        fields = line.split()
        if len(fields) == 8 and fields[0] == 'OUTPUT':
            name = fields[1]
            width, in_reset, after, x_bits, z_bits = (int(field) for field in fields[2:7])
            outputs[name] = (width, in_reset, after, x_bits, z_bits, float(fields[7]))
        elif len(fields) == 3 and fields[0] == 'SAMPLES':
            samples = (int(fields[1]), int(fields[2]))
        elif line.startswith('DONE '):
            done = True
        elif line.strip() and '$finish called' not in line:
            strange.append(line)
    expected = set(JUDGED) | set(REPORTED)
    if not check.expect(ok and done and not strange and samples and set(outputs) == expected,
                        f'simulation complete, {samples[0] if samples else 0} samples in reset and '
                        f'{samples[1] if samples else 0} after',
                        f'simulation did not complete: {" | ".join((strange or lines)[:5])}'):
        check.finish()
    if not check.expect(min(samples) > 0, 'both windows sampled', f'a window has no samples: {samples}'):
        check.finish()

    for name, reason in JUDGED.items():
        width, in_reset, after, x_bits, z_bits, first = outputs[name]
        check.expect(in_reset == 0 and after == 0,
                     f'{name}: known in all {samples[0]} samples in reset and {samples[1]} after ({reason})',
                     f'{name}: unknown or floating in {in_reset} samples in reset and {after} after, '
                     f'first after release at {first:.1f} ns, at the end {x_bits} of {width} bits X '
                     f'and {z_bits} Z')
    for name, reason in REPORTED.items():
        width, in_reset, after, x_bits, z_bits, _ = outputs[name]
        print(f'INFO {name}: {x_bits} of {width} bits X and {z_bits} Z at the end, unknown in {in_reset} '
              f'samples in reset and {after} after ({reason}, not judged)')
    check.finish()


if __name__ == '__main__':
    main()
