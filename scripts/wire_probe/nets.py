import statistics as st, re
import os
base = os.environ.get('PROBE_DIR', 'build/dev_topwires') + '/'
def load(mode):
    nets = {}
    with open(base + mode + '/nets.tsv') as f:
        next(f)
        for l in f:
            r = l.rstrip('\n').split('\t')
            nets[r[0]] = dict(type=r[1], cap=float(r[2]), pins=int(r[3]), drv=r[4], cell=r[5],
                              x=float(r[6]) if r[6] != 'NA' else None, y=float(r[7]) if r[7] != 'NA' else None,
                              slew=float(r[8]) if r[8] != 'NA' else None)
    for l in open(base + mode + '/nets_length.csv').read().split('\n')[1:]:
        f = l.split()
        if len(f) >= 14 and f[1] in nets: nets[f[1]]['len'] = float(f[2]); nets[f[1]]['lay'] = [float(v) for v in f[5:12]]
    return nets
R = load('route'); G = load('grt')
def region(x, y):
    if x is None: return 'port'
    if y < 60.48: return 'spine'
    if y < 267.84: return 'lane row east' if x > 684.288 else 'lane row'
    if x < 414.72: return 'north-west strip'
    return 'other'
def kind(n, d):
    if d['type'] == 'CLOCK' or re.match(r'(clk|clkbuf)', d['drv']) or d['drv'].endswith('/GCLK'): return 'clock'
    if n.startswith('cross_') or d['drv'].startswith('cross_'): return 'cross run'
    if re.match(r'(load_slew|wire|hold|rebuffer|split|max_length|input|output)\d', d['drv']): return 'repair/' + re.match(r'[a-z_]+', d['drv']).group(0)
    return 'logic/register'
rows = []
for n, d in R.items():
    g = G.get(n)
    if not g or 'len' not in d or 'len' not in g or d['len'] < 5 or g['len'] < 5 or g['cap'] <= 0: continue
    rows.append(dict(net=n, k=kind(n, d), reg=region(d['x'], d['y']), cr=d['cap'] / g['cap'], lr=d['len'] / g['len'],
                     cpu=d['cap'] / d['len'], gcpu=g['cap'] / g['len'], len=d['len'], glen=g['len'], cap=d['cap'], gcap=g['cap'],
                     sr=(d['slew'] / g['slew']) if d['slew'] and g['slew'] else None, lay=d['lay'], glay=g['lay']))
def show(key):
    t = {}
    for x in rows: t.setdefault(x[key], []).append(x)
    print('%-18s %6s %7s %7s %8s %8s %7s' % (key, 'nets', 'capR/G', 'lenR/G', 'fF/um R', 'fF/um G', 'slewR/G'))
    for k, v in sorted(t.items(), key=lambda kv: -len(kv[1])):
        sr = [y['sr'] for y in v if y['sr']]
        print('%-18s %6d %7.3f %7.3f %8.4f %8.4f %7.3f' % (k, len(v), st.median(y['cr'] for y in v), st.median(y['lr'] for y in v),
              st.median(y['cpu'] for y in v), st.median(y['gcpu'] for y in v), st.median(sr) if sr else 0))
print('all nets of 5 um or more on both, medians')
show('k'); show('reg')
# by length bin
print('by routed length (signal nets)')
for lo, hi in [(5, 20), (20, 50), (50, 100), (100, 200), (200, 2000)]:
    v = [y for y in rows if lo <= y['len'] < hi and y['k'] != 'clock']
    if v: print('  %4d-%4d um n=%6d capR/G %.3f lenR/G %.3f fF/um R %.4f G %.4f' % (lo, hi, len(v), st.median(y['cr'] for y in v), st.median(y['lr'] for y in v), st.median(y['cpu'] for y in v), st.median(y['gcpu'] for y in v)))
# by dominant layer
print('by dominant routed layer (signal nets)')
for i in range(7):
    v = [y for y in rows if y['k'] != 'clock' and max(range(7), key=lambda j: y['lay'][j]) == i and y['lay'][i] / y['len'] > 0.6]
    if v: print('  M%d n=%6d capR/G %.3f fF/um R %.4f G %.4f' % (i + 1, len(v), st.median(y['cr'] for y in v), st.median(y['cpu'] for y in v), st.median(y['gcpu'] for y in v)))
# clock nets detail
clk = sorted([y for y in rows if y['k'] == 'clock'], key=lambda y: -y['gcap'])
print('clock nets: n=%d, total wire cap R %.0f fF G %.0f fF, total length R %.0f um G %.0f um' % (len(clk), sum(y['cap'] for y in clk), sum(y['gcap'] for y in clk), sum(y['len'] for y in clk), sum(y['glen'] for y in clk)))
for y in clk[:12]:
    print('  %-40s len R %6.1f G %6.1f cap R %5.1f G %5.1f  layers R %s G %s' % (y['net'][:40], y['len'], y['glen'], y['cap'], y['gcap'], ' '.join('%.0f' % v for v in y['lay']), ' '.join('%.0f' % v for v in y['glay'])))
sig = [y for y in rows if y['k'] != 'clock']
print('signal nets: total wire cap R %.0f fF G %.0f fF, length R %.0f G %.0f' % (sum(y['cap'] for y in sig), sum(y['gcap'] for y in sig), sum(y['len'] for y in sig), sum(y['glen'] for y in sig)))
cr = [y for y in rows if y['k'] == 'cross run']
for y in sorted(cr, key=lambda y: -y['len'])[:6]:
    print('  %-40s len R %6.1f G %6.1f cap R %5.1f G %5.1f  layers R %s G %s' % (y['net'][:40], y['len'], y['glen'], y['cap'], y['gcap'], ' '.join('%.0f' % v for v in y['lay']), ' '.join('%.0f' % v for v in y['glay'])))
