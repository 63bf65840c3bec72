#!/usr/bin/env python3
# =============================================================================
# broken_views.py
# Hand-off views with one missing, one empty, one foreign
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))

import layout_report

folder, names = sys.argv[1], sys.argv[2:]
os.makedirs(folder, exist_ok=True)
for name in names:
    signature, _ = layout_report.VIEW_SIGNATURES[os.path.splitext(name)[1]]
    with open(os.path.join(folder, name), 'wb') as handle:
        handle.write(signature + b'\n')

# Planted faults
os.remove(os.path.join(folder, 'stim.lef'))
open(os.path.join(folder, 'stim_ff_n40C_1v95.lib'), 'w').close()
with open(os.path.join(folder, 'stim.spef'), 'w') as handle:
    handle.write('# not a parasitics file\n')
