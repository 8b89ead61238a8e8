# FF arcs of the XOR and XNOR inputs, two runs compared

import csv, sys


# Read each run's table of XOR and XNOR inputs
def load(path):
    return {(r['instance'], r['pin']): r for r in csv.DictReader(open(path), delimiter='\t')}

a, b = load(sys.argv[1]), load(sys.argv[2])
if a.keys() != b.keys():
    sys.exit(f'the two tables list different pins: {sys.argv[1]}, {sys.argv[2]}')
def f(x):
    try:
        v = float(x); return v if abs(v) < 1e6 else None
    except ValueError: return None
from collections import Counter
print('arc sets', sys.argv[1], Counter(r['arc_sets'] for r in a.values()), sys.argv[2], Counter(r['arc_sets'] for r in b.values()))
for field in ['slack_min', 'slack_min_rise', 'slack_min_fall', 'delay_min_rise', 'delay_min_fall', 'delay_max_rise', 'delay_max_fall']:
    diffs = []
    for k in a:
        x, y = f(a[k][field]), f(b[k][field])
        if x is None or y is None: continue
        diffs.append((x - y, k, a[k]['cell'], x, y))
    diffs.sort()
    nz = [d for d in diffs if abs(d[0]) > 0.005]
    print(f'{field}: {len(diffs)} pins, {len(nz)} differ; min {diffs[0][0]:.3f} {diffs[0][1:]}; max {diffs[-1][0]:.3f} {diffs[-1][1:]}')
    for pin in 'AB':
        sub = [d[0] for d in diffs if d[1][1] == pin]
        print(f'   pin {pin}: max {max(sub):.3f} min {min(sub):.3f} mean {sum(sub)/len(sub):.3f}')
