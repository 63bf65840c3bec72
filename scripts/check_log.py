#!/usr/bin/env python3
# =============================================================================
# check_log.py
# Verdict on the log of flow/ci_checks.tcl
# =============================================================================

import argparse
import re
import sys

SECTION = re.compile(r'^=== (read_sdc|check_setup) (begin|end)')
FAULT = re.compile(r'(CHECK FAIL|SUPPLY FAIL|\[ERROR)')
SECTION_FAULT = {
    'read_sdc':    re.compile(r'\[(WARNING|ERROR)|^Warning|^Error'),
    'check_setup': re.compile(r'\[(WARNING|ERROR)|Warning|unconstrained|no clock|missing|loop', re.I),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', nargs='+')
    args = parser.parse_args()

    failures = []
    for path in args.log:
        section = None
        done = False
        seen = {'read_sdc': False, 'check_setup': False}
        with open(path, errors='replace') as handle:
            for line in handle:
                line = line.rstrip('\n')
                marker = SECTION.match(line)
                if marker:
                    section = marker.group(1) if marker.group(2) == 'begin' else None
                    seen[marker.group(1)] = True
                    continue
                if line.startswith('CHECKS DONE'):
                    done = True
                if FAULT.search(line) or (section and SECTION_FAULT[section].search(line)):
                    failures.append(f'{path}: {line}')
        if not done or not all(seen.values()):
            failures.append(f'{path}: the checks did not run to the end')

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        sys.exit(1)
    print(f'PASS {len(args.log)} check logs clean')


if __name__ == '__main__':
    main()
