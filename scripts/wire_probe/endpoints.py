"""Setup slack by endpoint: a routed probe folder against the global-route estimate of one or more others.

usage: endpoints.py ROUTED_DIR ESTIMATE_DIR [ESTIMATE_DIR ...]
Each folder holds endpoints.tsv as dump.tcl writes it. Prints, for each estimate, the routed minus
estimated slack over the endpoints common to all reports, and at the 30 endpoints worst on the routed wires.
"""
import statistics as st
import sys


def load(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:3] != ['endpoint', 'start', 'slack'] or header[-1] != 'role':
            sys.exit('endpoints: unexpected header in %s' % path)
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit('endpoints: unparsed line in %s: %s' % (path, line.strip()))
            if fields[-1].endswith('setup'):
                slacks[fields[0]] = float(fields[2])
    if not slacks:
        sys.exit('endpoints: no setup endpoint in %s' % path)
    return slacks


if len(sys.argv) < 3:
    sys.exit(__doc__)
routed = load(sys.argv[1] + '/endpoints.tsv')
estimates = [(folder, load(folder + '/endpoints.tsv')) for folder in sys.argv[2:]]
common = [name for name in routed if all(name in slacks for _, slacks in estimates)]
if not common:
    sys.exit('endpoints: no endpoint common to every report')
worst = sorted(routed, key=routed.get)[:30]
print('endpoints: routed %d, common %d' % (len(routed), len(common)))
for folder, slacks in estimates:
    diff = sorted(routed[name] - slacks[name] for name in common)
    print('%s: routed minus estimate over common endpoints, median %.1f, p10 %.1f, p90 %.1f ps'
          % (folder, st.median(diff), diff[len(diff) // 10], diff[9 * len(diff) // 10]))
    worst_diff = [routed[name] - slacks[name] for name in worst if name in slacks]
    if worst_diff:
        print('%s: at the %d worst routed endpoints that it lists, median %.1f, from %.1f to %.1f ps'
              % (folder, len(worst_diff), st.median(worst_diff), min(worst_diff), max(worst_diff)))
