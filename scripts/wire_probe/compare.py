import csv, re, statistics as st, sys
import os
base = os.environ.get('PROBE_DIR', 'build/dev_topwires') + '/'

def tsv(path):
    with open(path) as f:
        rows = [l.rstrip('\n').split('\t') for l in f if l.strip()]
    return rows

def num(v):
    try: return float(v)
    except: return None

# setup
route = tsv(base + 'route/endpoints.tsv')[1:]
pairs = {(r[0], r[1]): r for r in tsv(base + 'grt/pairs.tsv')}
grt_end = {r[0]: r for r in tsv(base + 'grt/endpoints.tsv')[1:]}
print('worst 30 routed endpoints, same start-end pair on GRT parasitics (ps)')
print('%-52s %8s %8s %7s %7s %7s %7s %7s' % ('endpoint', 'route', 'grt', 'dslack', 'dlaunch', 'dcapt', 'ddata', 'dother'))
rows = []
for r in route:
    g = pairs.get((r[0], r[1]))
    if not g or g[2] in ('NA', 'ERR'): continue
    s, a, q, l, c = map(num, r[2:7]); gs, ga, gq, gl, gc = map(num, g[2:7])
    if l is None or gl is None: l = gl = 0.0
    d = dict(end=r[0], start=r[1], s=s, gs=gs, ds=s - gs, dl=l - gl, dc=c - gc,
             dd=(a - l) - (ga - gl), do=(q - c) - (gq - gc), port=(r[5] == 'NA'))
    rows.append(d)
for d in rows[:30]:
    print('%-52s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f' % (d['end'][:52], d['s'], d['gs'], d['ds'], d['dl'], d['dc'], d['dd'], d['do']))
def summ(sel, label):
    if not sel: return
    f = lambda k: st.mean(x[k] for x in sel)
    print('%-40s n=%4d mean dslack %7.1f  dlaunch %7.1f  dcapture %7.1f  ddata %7.1f  dother %6.1f' % (label, len(sel), f('ds'), f('dl'), f('dc'), f('dd'), f('do')))
summ(rows[:30], 'worst 30')
summ([x for x in rows if not x['port']], 'all routed <100 ps, register starts')
summ([x for x in rows if x['port']], 'all routed <100 ps, port starts')
print('median ddata (reg starts): %.1f' % st.median(x['dd'] for x in rows if not x['port']))
print('routed endpoints <0: %d ; grt endpoints <0: %d' % (sum(1 for r in route if num(r[2]) < 0), sum(1 for r in grt_end.values() if num(r[2]) < 0)))
# groups by prefix of endpoint
groups = {}
for x in rows:
    if x['s'] >= 0: continue
    key = re.sub(r'\[.*', '', x['end'].split('.')[0]) + ' <- ' + re.sub(r'\[.*', '', x['start'].split('.')[0])
    groups.setdefault(key, []).append(x)
print('negative routed endpoints by block')
for k, v in sorted(groups.items(), key=lambda kv: min(y['s'] for y in kv[1])):
    summ(v, k[:40])

# slew
rs = {r[0]: r for r in tsv(base + 'route/slew_pins.tsv')[1:]}
gs = {r[0]: r for r in tsv(base + 'grt/slew_pins.tsv')[1:]}
def lengths(path):
    out = {}
    for line in open(path).read().split('\n')[1:]:
        f = line.split()
        if len(f) < 14: continue
        out[f[1]] = [float(v) for v in f[2:14]]
    return out
rl = lengths(base + 'route/slew_nets_length.csv'); gl = lengths(base + 'grt/slew_nets_length.csv')
limits = {}
for line in open(base + 'route/slew_320.txt'):
    m = re.match(r'^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)', line)
    if m: limits[m.group(1)] = float(m.group(2))
def region(x, y):
    if y < 60.48: return 'spine'
    if y < 267.84:
        if x > 684.288: return 'lane row east (upper builder)'
        return 'lane row (lanes/channels)'
    if x < 414.72: return 'north-west strip'
    return 'other'
def kind(r):
    net, drv, sig = r[2], r[3], r[6]
    dname = drv.split(':')[0]
    if sig == 'CLOCK' or re.match(r'(clk|clkbuf)', dname) or 'GCLK' in dname: return 'clock'
    if net.startswith('cross_') or dname.startswith('cross_'): return 'cross run'
    if re.match(r'(load_slew|wire|max_length|max_cap|split|rebuffer|buffer|hold|input|output)\d', dname.split('/')[0]): return 'repair buffer (%s)' % re.match(r'[a-z_]+', dname).group(0)
    if dname.startswith('_'): return 'synth logic'
    if dname.endswith('_reg/QN') or dname.endswith('_reg/Q'): return 'register'
    return 'other'
drv_xy = {}
with open(base + 'route/nets.tsv') as f:
    next(f)
    for l in f:
        r = l.rstrip('\n').split('\t')
        if r[6] != 'NA': drv_xy[r[0]] = (float(r[6]), float(r[7]))
recs = []
for pin, r in rs.items():
    g = gs.get(pin)
    if not g or len(r) < 9: continue
    net = r[2]
    drv = r[3].split(',')[0]
    cell = drv.split(':')[-1]
    rec = dict(pin=pin, slew=float(r[1]), gslew=float(g[1]), net=net, cell=cell, drv=drv, loads=int(r[4]),
               wcap=float(r[5]), gwcap=float(g[5]), len=rl.get(net, [None])[0], glen=gl.get(net, [None])[0],
               region=region(*drv_xy[net]) if net in drv_xy else 'port', kind=kind(r), lim=limits.get(pin, 0),
               rlay=rl.get(net), glay=gl.get(net))
    recs.append(rec)
viol = [x for x in recs if x['slew'] > x['lim']]
print('\nslew violators after routing (SS, limit 320 / lane 80): %d' % len(viol))
ratio = [x['slew'] / x['gslew'] for x in viol]
print('routed/GRT slew ratio: median %.3f  p10 %.3f  p90 %.3f' % (st.median(ratio), sorted(ratio)[len(ratio)//10], sorted(ratio)[9*len(ratio)//10]))
print('GRT slew of these pins: median %.1f min %.1f max %.1f' % (st.median(x['gslew'] for x in viol), min(x['gslew'] for x in viol), max(x['gslew'] for x in viol)))
print('routed slew: median %.1f max %.1f' % (st.median(x['slew'] for x in viol), max(x['slew'] for x in viol)))
cr = [x['wcap'] / x['gwcap'] for x in viol if x['gwcap'] > 0]
print('wire cap ratio routed/GRT: median %.3f p10 %.3f p90 %.3f' % (st.median(cr), sorted(cr)[len(cr)//10], sorted(cr)[9*len(cr)//10]))
lr = [x['len'] / x['glen'] for x in viol if x['len'] and x['glen']]
print('routed/GRT length ratio: median %.3f p10 %.3f p90 %.3f (n=%d)' % (st.median(lr), sorted(lr)[len(lr)//10], sorted(lr)[9*len(lr)//10], len(lr)))
cl = [x['wcap'] / x['len'] for x in viol if x['len']]; gcl = [x['gwcap'] / x['glen'] for x in viol if x['glen']]
print('wire cap per um: routed median %.4f fF/um, GRT median %.4f fF/um' % (st.median(cl), st.median(gcl)))
nets = {}
for x in viol: nets.setdefault(x['net'], x)
print('distinct nets %d; routed length median %.1f um max %.1f; loads median %d max %d' % (len(nets),
      st.median(x['len'] for x in nets.values() if x['len']), max(x['len'] for x in nets.values() if x['len']),
      st.median(x['loads'] for x in nets.values()), max(x['loads'] for x in nets.values())))
def table(key):
    t = {}
    for x in viol: t.setdefault(x[key], []).append(x)
    for k, v in sorted(t.items(), key=lambda kv: -len(kv[1])):
        print('  %-34s pins %5d nets %4d  slew med %6.1f  grt med %6.1f  ratio med %.3f' % (k, len(v), len({y['net'] for y in v}),
              st.median(y['slew'] for y in v), st.median(y['gslew'] for y in v), st.median(y['slew'] / y['gslew'] for y in v)))
print('by region of the driver'); table('region')
print('by net kind'); table('kind')
print('by driver cell'); 
t = {}
for x in nets.values(): t[x['cell']] = t.get(x['cell'], 0) + 1
print('  ' + ', '.join('%s %d' % kv for kv in sorted(t.items(), key=lambda kv: -kv[1])[:12]))
# layer shares
def share(lay):
    tot = lay[0]
    return [v / tot for v in lay[3:10]] if tot else None
rsh = [share(x['rlay']) for x in nets.values() if x['rlay']]; gsh = [share(x['glay']) for x in nets.values() if x['glay']]
print('layer share of violator nets (M1..M7): routed ' + ' '.join('%.2f' % st.mean(s[i] for s in rsh) for i in range(7)))
print('                                         GRT    ' + ' '.join('%.2f' % st.mean(s[i] for s in gsh) for i in range(7)))
# GRT slew histogram
bins = [0, 250, 270, 280, 290, 300, 320, 1000]
print('GRT slew of routed violators: ' + ', '.join('%d-%d: %d' % (bins[i], bins[i+1], sum(1 for x in viol if bins[i] <= x['gslew'] < bins[i+1])) for i in range(len(bins)-1)))
