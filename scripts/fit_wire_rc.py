"""Fit the wire capacitance and resistance of each layer of a routed block.

Reads the routed DEF (wire lengths of each net on each layer) and the SPEF
that the flow's extraction rules gave for it (total capacitance and the sum
of resistances of each net), and prints a least-squares fit over the nets of
at least 10 um, the median of the nets that run 90% on one layer, and the
percentiles of those of at least 50 um. The wire values in
flow/kpm_top/grt.tcl come from its output on trial n21 (routed DEF
6_final.def of the base variant, SPEF eco.spef):

    python3 scripts/fit_wire_rc.py 6_final.def eco.spef
"""
import re, sys, numpy as np
deff, speff = sys.argv[1], sys.argv[2]
layers = ['M1','M2','M3','M4','M5','M6','M7']
li = {l:i for i,l in enumerate(layers)}
lens = {}
pins = {}
innets = False; net = None; buf = []
def via_other(v, cur):
    m = re.match(r'VIA(\d)(\d)', v)
    if not m: return cur
    a, b = 'M'+m.group(1), 'M'+m.group(2)
    return b if cur == a else a
def finish(net, text):
    L = lens.setdefault(net, np.zeros(len(layers)))
    for part in re.split(r'\b(?:ROUTED|NEW)\b', text)[1:]:
        toks = re.findall(r'\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)|VIA\w+|RECT|^\s*\w+', part)
        if not toks: continue
        layer = toks[0].strip(); x = y = None
        for t in toks[1:]:
            if t == 'RECT': break
            if t.startswith('VIA'):
                layer = via_other(t, layer); continue
            p = t.strip('()').split()
            nx = x if p[0] == '*' else int(p[0]); ny = y if p[1] == '*' else int(p[1])
            if x is not None and layer in li:
                L[li[layer]] += (abs(nx-x) + abs(ny-y)) / 1000.0
            x, y = nx, ny
for line in open(deff):
    if line.startswith('NETS'): innets = True; continue
    if line.startswith('END NETS'): break
    if not innets: continue
    s = line.strip()
    if s.startswith('- '):
        net = s.split()[1]; buf = []
        pins[net] = s.count('(')
    else:
        pins[net] = pins.get(net, 0)
    buf.append(s)
    if s.endswith(';'):
        text = ' '.join(buf)
        head = text.split('+ ROUTED', 1)
        if len(head) == 2:
            pins[net] = head[0].count('(')
            finish(net, '+ ROUTED' + head[1])
        buf = []
print('nets with wires', len(lens), file=sys.stderr)
names = {}; caps = {}; res = {}
mode = None; cur = None
with open(speff) as f:
    for line in f:
        if line.startswith('*NAME_MAP'): mode = 'map'; continue
        if mode == 'map':
            if line.startswith('*'):
                if line.startswith('*PORTS') or line.startswith('*D_NET') or line.startswith('*POWER') or line.startswith('*GROUND'):
                    mode = None
                else:
                    k, v = line.split(None, 1); names[k] = v.strip().replace('\\', ''); continue
            else:
                continue
        if line.startswith('*D_NET'):
            _, k, c = line.split()[:3]; cur = names.get(k, k); caps[cur] = float(c) * 1000.0; res[cur] = 0.0; mode = None; continue
        if line.startswith('*RES'): mode = 'res'; continue
        if line.startswith('*END'): mode = None; continue
        if mode == 'res':
            p = line.split()
            if len(p) >= 4: res[cur] += float(p[3])
print('spef nets', len(caps), file=sys.stderr)
rows = []; yc = []; yr = []
for n, L in lens.items():
    key = n.replace('\\', '')
    if key not in caps: continue
    tot = L.sum()
    if tot < 10: continue
    rows.append(np.concatenate([L, [pins.get(n, 2)]])); yc.append(caps[key]); yr.append(res[key])
A = np.array(rows); yc = np.array(yc); yr = np.array(yr)
print('fit nets', len(yc))
c, *_ = np.linalg.lstsq(A, yc, rcond=None)
r, *_ = np.linalg.lstsq(A[:, :len(layers)], yr, rcond=None)
usage = A[:, :len(layers)].sum(axis=0)
for i, l in enumerate(layers):
    print(f'{l}: wire {usage[i]:10.0f} um  C {c[i]:.4f} fF/um  R {r[i]:.4f} ohm/um')
print(f'per pin {c[-1]:.3f} fF')
# nets mostly on one layer
for i, l in enumerate(layers):
    m = (A[:, i] > 0.9 * A[:, :len(layers)].sum(axis=1)) & (A[:, i] > 30)
    if m.sum() > 20:
        cc = (yc[m] - c[-1]*A[m, -1]) / A[m, i]; rr = yr[m] / A[m, i]
        print(f'{l} only: {m.sum()} nets, C median {np.median(cc):.4f} fF/um, R median {np.median(rr):.4f} ohm/um')
