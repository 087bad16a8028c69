#!/usr/bin/env python3
# ==============================================================================
# grid_pitch.py
# Grid drop by layer and largest strap pitches
# ==============================================================================

import argparse
import sys

# The resistances are the kit's as the sign-off drop analysis takes them.
ohm_sq = dict(M1=1.268, M2=0.832, M4=0.487, M5=0.463, M6=0.380, M7=0.401, M8=0.401, M9=0.401)
cut = dict(V1=17.2, V2=17.2, V3=17.2, V4=11.8, V5=11.8, V6=8.2, V7=8.2, V8=6.3)
width = dict(M1=0.018, M2=0.018, M5=0.120, M6=0.288, M7=0.288, M8=1.6, M9=1.6)
per_um = {layer: ohm_sq[layer] / w for layer, w in width.items()}
rail = 1 / (1 / per_um['M1'] + 1 / per_um['M2'])
stack = cut['V2'] / 3 + cut['V3'] / 2 + cut['V4'] / 2
via = dict(M5=cut['V5'] / 2, M6=cut['V6'] / 4, M7=cut['V7'] / 84, M8=cut['V8'] / 196)
above = dict(M5='M6', M6='M7', M7='M8', M8='M9')

volts = 0.70
limit = 0.03 * volts

# Local densities of run signoff-full4 (workload at TT, macro adders): the
# worst 10 um square of cells and one 256x64 macro at 5.0 mW.
cells_j = 0.405e-3 / volts / 100
macro_j = 5.0e-3 / volts / (16.72 * 42.0)

# Shares of each rail in mV. What the block's layers leave of the 3% is the
# top's, for its own grid up to the feed points.
share = {'M1 and M2': 3.0, 'M5': 3.0, 'M6': 2.0, 'M7': 2.0, 'M8': 2.0, 'M9': 6.0}

present = dict(rail=0.54, M5=2.7, M6=5.4, M7=5.4, M8=10.8, M9=10.8)


def m9_drop(j_mean, pitch, feed):
    return j_mean * pitch * per_um['M9'] * feed ** 2 / 8


# Spread of the drop solvers against this estimate, from run grid-study on
# the signed layout of release 1.0 (81.47 mW on 150.12 x 304.56 um). The open
# tool read 1.4 times the router's solver on M5 at the banks, and feeding the
# M9 straps at points 80 um apart raised the worst VDD drop from 2.60 to
# 9.86 mV, more than the mean density gives for M9 alone.
solver_spread = 1.4
m9_spread = (9.86e-3 - 2.60e-3) / m9_drop(81.47e-3 / volts / (150.12 * 304.56), 10.8, 80.0)


def rows(pitch, feed, j_mean):
    out = []
    fed = pitch['M5']
    amps = cells_j * pitch['rail'] * fed
    drop = cells_j * pitch['rail'] * (rail * fed ** 2 / 8 + fed * stack)
    out.append(('M1 and M2', rail, fed, stack, amps, drop, solver_spread * drop))
    for layer, next_layer in above.items():
        fed = pitch[next_layer]
        amps = macro_j * pitch[layer] * fed
        drop = amps * (per_um[layer] * fed / 8 + via[layer])
        out.append((layer, per_um[layer], fed, via[layer], amps, drop, solver_spread * drop))
    amps = j_mean * pitch['M9'] * feed
    drop = m9_drop(j_mean, pitch['M9'], feed)
    out.append(('M9', per_um['M9'], feed, 0.0, amps, drop, m9_spread * drop))
    return out


def largest(f, bound, high=400.0):
    low = 0.1
    for _ in range(60):
        mid = (low + high) / 2
        low, high = (mid, high) if f(mid) <= bound else (low, mid)
    return low


def largest_above(layer, pitch, j_mean, feed):
    # pitch of the layer above that keeps this layer within its share
    bound = share[layer] * 1e-3
    if layer == 'M1 and M2':
        f = lambda p: solver_spread * cells_j * pitch['rail'] * (rail * p ** 2 / 8 + p * stack)
        return 'M5 %.1f um' % largest(f, bound)
    if layer == 'M9':
        feed_max = largest(lambda s: m9_spread * m9_drop(j_mean, pitch['M9'], s), bound)
        pitch_max = largest(lambda p: m9_spread * m9_drop(j_mean, p, feed), bound)
        return 'feeds %.0f um apart, or pitch %.1f um' % (feed_max, pitch_max)
    f = lambda p: solver_spread * macro_j * pitch[layer] * (per_um[layer] * p ** 2 / 8 + p * via[layer])
    return '%s %.1f um' % (above[layer], largest(f, bound))


def amps_text(amps):
    return '%.2f mA' % (1e3 * amps) if amps >= 1e-3 else '%.1f uA' % (1e6 * amps) if amps < 1e-5 else '%.0f uA' % (1e6 * amps)


def main():
    parser = argparse.ArgumentParser(description='Static drop of the block grid by layer against the shares')
    parser.add_argument('--power', type=float, default=81.47, help='block power in mW (default: signoff-full4)')
    parser.add_argument('--die', type=float, nargs=2, default=(154.44, 308.88), metavar=('WIDTH', 'HEIGHT'),
                        help='die in um (default: release 1.x)')
    parser.add_argument('--margin', type=float, default=2.16, help='core inset from the die edge in um')
    parser.add_argument('--feed', type=float, default=80.0, help='interval of the top\'s feeds along each M9 strap in um')
    parser.add_argument('--pitch', action='append', default=[], metavar='LAYER=UM',
                        help='same-net pitch of a strap layer (M5 to M9), repeatable')
    args = parser.parse_args()

    pitch = dict(present)
    for item in args.pitch:
        layer, _, value = item.partition('=')
        if layer not in ('M5', 'M6', 'M7', 'M8', 'M9'):
            parser.error('no strap layer %r' % layer)
        try:
            pitch[layer] = float(value)
        except ValueError:
            parser.error('pitch %r of %s is not a number' % (value, layer))
    core = [side - 2 * args.margin for side in args.die]
    if args.power <= 0 or args.feed <= 0 or min(core) <= 0 or min(pitch.values()) <= 0:
        parser.error('power, feed, pitches and core sides must be positive')

    j_mean = args.power * 1e-3 / volts / (core[0] * core[1])
    print('core %.2f x %.2f um, %.1f mW: mean %.2f uA/um2, cells at most %.2f, 256x64 macro %.2f'
          % (core[0], core[1], args.power, 1e6 * j_mean, 1e6 * cells_j, 1e6 * macro_j))
    print('pitches (um): ' + ', '.join('%s %g' % (k, v) for k, v in pitch.items() if k != 'rail')
          + ', M9 fed every %g um' % args.feed)
    print('spread taken from grid-study: %.2f on M1 to M8, %.2f on M9' % (solver_spread, m9_spread))
    print()

    header = ('Layer', 'r (ohm/um)', 'Fed every', 'R (ohm)', 'Current', 'Drop (mV)', 'Spread (mV)', 'Share', 'Largest in the share')
    form = '%-10s %10s %9s %8s %9s %9s %11s %6s  %s'
    print(form % header)
    failed = []
    total = spread_total = 0.0
    for layer, r, fed, resistance, amps, drop, spread in rows(pitch, args.feed, j_mean):
        total += drop
        spread_total += spread
        if spread > share[layer] * 1e-3:
            failed.append(layer)
        print(form % (layer, '%.3g' % r, '%g' % fed, '%.3g' % resistance if resistance else 'none', amps_text(amps),
                      '%.2f' % (1e3 * drop), '%.2f' % (1e3 * spread), '%g' % share[layer],
                      largest_above(layer, pitch, j_mean, args.feed)))

    block = sum(share.values())
    top = 1e3 * limit - block
    print()
    print('block drop %.2f mV (%.2f%%), %.2f mV with the spread, against its share of %g mV (%.2f%%)'
          % (1e3 * total, 100 * total / volts, 1e3 * spread_total, block, 0.1 * block / volts))
    print('left to the top up to the feed points: %g mV (%.2f%%) of %g mV' % (top, 0.1 * top / volts, 1e3 * limit))
    if failed:
        print('FAIL: over the share on ' + ', '.join(failed))
        return 1
    print('PASS: every layer within its share')
    return 0


if __name__ == '__main__':
    sys.exit(main())
