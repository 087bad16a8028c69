#!/usr/bin/env python3
# ==============================================================================
# grid_pitch.py
# Grid drop by layer and largest strap pitches
# ==============================================================================

# The resistances are the kit's as the sign-off drop analysis takes them, and
# the currents those of run signoff-full4 (workload at TT, macro adders).
ohm_sq = dict(M1=1.268, M2=0.832, M4=0.487, M5=0.463, M6=0.380, M7=0.401, M8=0.401, M9=0.401)
cut = dict(V1=17.2, V2=17.2, V3=17.2, V4=11.8, V5=11.8, V6=8.2, V7=8.2, V8=6.3)
width = dict(M1=0.018, M2=0.018, M5=0.120, M6=0.288, M7=0.288, M8=1.6, M9=1.6)
per_um = {l: ohm_sq[l] / w for l, w in width.items()}
rail = 1 / (1 / per_um['M1'] + 1 / per_um['M2'])
stack = cut['V2'] / 3 + cut['V3'] / 2 + cut['V4'] / 2
via = dict(M5=cut['V5'] / 2, M6=cut['V6'] / 4, M7=cut['V7'] / 84, M8=cut['V8'] / 196)
print('ohm/um: rails %.1f, M5 %.2f, M6 %.2f, M7 %.2f, M8 %.3f, M9 %.3f' % (rail, per_um['M5'], per_um['M6'], per_um['M7'], per_um['M8'], per_um['M9']))
print('ohm a crossing: M2-M5 stack %.1f, V5 %.2f, V6 %.2f, V7 %.3f, V8 %.3f' % (stack, via['M5'], via['M6'], via['M7'], via['M8']))

volts, limit = 0.70, 0.03
cells_j = 0.405e-3 / volts / 100      # A/um2, worst 10 um tile of cell power
bank_j = 5.0e-3 / volts / (16.72 * 42.0)
mean_j = 81.47e-3 / volts / (150.12 * 304.56)
print('J cells peak %.2f, banks %.2f, mean %.2f uA/um2' % (1e6 * cells_j, 1e6 * bank_j, 1e6 * mean_j))

def drops(p, feed, j_low, j_high):
    # p: same-net pitch of rails, M5..M9; feed: pitch of the top's feeds along M9
    out = {}
    out['rails'] = j_low * p['rail'] * rail * p['M5'] ** 2 / 8
    out['M2-M5 vias'] = j_low * p['rail'] * p['M5'] * stack
    up = dict(M5='M6', M6='M7', M7='M8', M8='M9')
    for layer, above in up.items():
        out[layer] = j_high * p[layer] * per_um[layer] * p[above] ** 2 / 8
        out['V' + layer[1] + ' vias'] = j_high * p[layer] * p[above] * via[layer]
        out[layer + ' strap A'] = j_high * p[layer] * p[above]
    out['M9'] = j_high * p['M9'] * per_um['M9'] * feed ** 2 / 8
    return out

present = dict(rail=0.54, M5=2.7, M6=5.4, M7=5.4, M8=10.8, M9=10.8)
for feed in (0.0, 50.0):
    d = drops(present, feed, cells_j, bank_j)
    total = sum(v for k, v in d.items() if not k.endswith('strap A'))
    print('present grid, M9 fed every %g um:' % feed, ', '.join('%s %.3f mV' % (k, 1e3 * v) for k, v in d.items() if not k.endswith('strap A')), '| total %.2f mV' % (1e3 * total))
    print('   current a crossing:', ', '.join('%s %.0f uA' % (k.split()[0], 1e6 * v) for k, v in d.items() if k.endswith('strap A')))

# largest pitch of each layer within its share, bottom up, widths and vias as built
from math import sqrt
budget = {'rails': 3e-3, 'M5': 3e-3, 'M6': 2e-3, 'M7': 2e-3, 'M8': 2e-3, 'M9': 6e-3, 'reserve': 3e-3}
print('budget total %.1f mV of %.1f' % (1e3 * sum(budget.values()), 1e3 * volts * limit))

def largest(f, bound):
    low, high = 0.1, 400.0
    for _ in range(60):
        mid = (low + high) / 2
        low, high = (mid, high) if f(mid) <= bound else (low, mid)
    return low

p5 = largest(lambda p: cells_j * 0.54 * (rail * p ** 2 / 8 + p * stack), budget['rails'])
print('M5 pitch at most %.1f um (rails and M2-M5 vias)' % p5)
chain = [('M5', 'M6', 2.7), ('M6', 'M7', 5.4), ('M7', 'M8', 5.4), ('M8', 'M9', 10.8)]
for layer, above, pitch in chain:
    for own in sorted({pitch, 2 * pitch}):
        top = largest(lambda p: bank_j * own * (per_um[layer] * p ** 2 / 8 + p * via[layer]), budget[layer])
        print('%s at %.1f um: %s pitch at most %.1f um, current a crossing at that pitch %.0f uA' % (layer, own, above, top, 1e6 * bank_j * own * top))
for p9 in (10.8, 21.6):
    feed = largest(lambda f: mean_j * p9 * per_um['M9'] * f ** 2 / 8, budget['M9'])
    print('M9 at %.1f um: feeds along each strap at most %.0f um apart' % (p9, feed))

for name, grid in (('present', present), ('M5 at 5.4', dict(present, M5=5.4)), ('M5 at 5.4, M7 at 10.8', dict(present, M5=5.4, M7=10.8)),
                   ('M8 and M9 at 21.6', dict(present, M8=21.6, M9=21.6))):
    d = drops(grid, 0.0, cells_j, bank_j)
    d['M9'] = mean_j * grid['M9'] * per_um['M9'] * 80.0 ** 2 / 8
    total = sum(v for k, v in d.items() if not k.endswith('strap A'))
    print('%-24s rails+vias %.2f  M5+V5 %.2f  M6+V6 %.2f  M7+V7 %.2f  M8+V8 %.2f  M9 %.2f  total %.2f mV (%.2f%%)' % (
        name, 1e3 * (d['rails'] + d['M2-M5 vias']), 1e3 * (d['M5'] + d['V5 vias']), 1e3 * (d['M6'] + d['V6 vias']),
        1e3 * (d['M7'] + d['V7 vias']), 1e3 * (d['M8'] + d['V8 vias']), 1e3 * d['M9'], 1e3 * total, 100 * total / volts))
