#!/usr/bin/env python3
"""Static IR maps of both levels from their sign-off runs, each level's worst drop against its share,
and the lane and top drops together against the limit at 1.25 times the peak workload's power."""

import argparse
import csv
import math
import os
import sys

from ir_map import colour, write_png

RAILS = {'VDD': False, 'VSS': True}
SHARES = {'bvh_lane': 0.4, 'bvh_builder': 2.0}
PEAK_LIMIT_PCT = 2.4
SCALE_TO_LIMIT = 1.25
# lanes whose bump cover the notch cuts, and those under full cover (bump and grid plan, section Lanes beside the notch)
NOTCH_LANES = (2, 3, 5)
COVERED_LANES = (0, 1, 4)


def read_voltages(path, ground, supply):
    """(drop in volts, instance, x, y) for every pin row of one rail."""
    rows = []
    with open(path, newline='') as handle:
        reader = csv.DictReader(handle)
        missing = {'Instance', 'X location', 'Y location', 'Voltage'} - set(reader.fieldnames or [])
        if missing:
            raise ValueError(f'{path} has no column {", ".join(sorted(missing))}')
        for record in reader:
            volts = float(record['Voltage'])
            if not math.isfinite(volts) or volts < -0.001 or volts > supply + 0.001:
                raise ValueError(f'{path}: {record["Instance"]} at {volts} V lies outside 0 to {supply} V')
            drop = volts if ground else supply - volts
            rows.append((drop, record['Instance'].replace('\\', ''), float(record['X location']), float(record['Y location'])))
    if not rows:
        raise ValueError(f'{path} holds no voltages')
    # the pins next to the feed points sit within a few millivolts of the rail, so a file from another corner shows here
    if min(drop for drop, _, _, _ in rows) > 0.03 * supply:
        raise ValueError(f'{path}: no pin lies within 3 % of the rail, so the file is not at {supply} V')
    return rows


def draw(rows, bar_volts, path, pixel):
    width = max(x for _, _, x, _ in rows)
    height = max(y for _, _, _, y in rows)
    columns = int(width / pixel) + 1
    lines = int(height / pixel) + 1
    worst = [[None] * columns for _ in range(lines)]
    for drop, _, x, y in rows:
        line = lines - 1 - int(y / pixel)
        column = int(x / pixel)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    # red is the level's share, so the maps of both levels read on the same terms
    pixels = [[(0, 0, 0) if value is None else colour(min(value / bar_volts, 1.0)) for value in line] for line in worst]
    write_png(path, columns, lines, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lane-run', default='build/signoff/bvh_lane', help="the lane's sign-off folder")
    parser.add_argument('--top-run', default='build/signoff/bvh_builder', help="the top's sign-off folder")
    parser.add_argument('--out', default='build/ir')
    parser.add_argument('--supply', type=float, default=0.7, help='volts at the corner of the power and ir checks')
    parser.add_argument('--top-supply', type=float, help="the top's, where its file comes from another corner")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = []
    worst = {}
    lane_pins = {}
    lane_rows = {}
    supplies = {'bvh_lane': args.supply, 'bvh_builder': args.top_supply or args.supply}
    for level, folder, pixel in (('bvh_lane', args.lane_run, 1.0), ('bvh_builder', args.top_run, 2.0)):
        supply = supplies[level]
        for rail, ground in RAILS.items():
            path = os.path.join(folder, 'ir', f'{rail}.voltage.csv')
            if not os.path.isfile(path):
                failures.append(f'{level} {rail}: {path} is missing')
                continue
            try:
                rows = read_voltages(path, ground, supply)
            except (OSError, ValueError) as error:
                failures.append(f'{level} {rail}: {error}')
                continue
            drop, instance, x, y = max(rows)
            share = 100 * drop / supply
            worst[level, rail] = share
            png = os.path.join(args.out, f'{level}_{rail}.png')
            draw(rows, SHARES[level] / 100 * supply, png, pixel)
            verdict = 'ok  ' if share <= SHARES[level] else 'FAIL'
            print(f'{verdict} {level:<11} {rail}: worst drop {1000 * drop:.2f} mV, {share:.3f} % of {supply} V '
                  f'(share {SHARES[level]} %) at {instance} ({x:g}, {y:g}), map {png}')
            if share > SHARES[level]:
                failures.append(f'{level} {rail}: {share:.3f} % drop, above its share of {SHARES[level]} %')
            if level == 'bvh_builder':
                at_lanes = [row for row in rows if row[1].startswith('u_lane')]
                if at_lanes:
                    lane_pins[rail] = 100 * max(at_lanes)[0] / supply
                for lane in NOTCH_LANES + COVERED_LANES:
                    found = [row for row in at_lanes if row[1] == f'u_lane{lane}']
                    if found:
                        lane_rows[rail, lane] = 100 * max(found)[0] / supply

    # drops of the two levels add; the sum of both worsts is held to the limit, and the drop at the lanes' own pins is shown beside it
    for rail in RAILS:
        if ('bvh_lane', rail) not in worst or ('bvh_builder', rail) not in worst:
            failures.append(f'{rail}: no combined drop, since a level has no figure')
            continue
        total = worst['bvh_lane', rail] + worst['bvh_builder', rail]
        scaled = SCALE_TO_LIMIT * total
        verdict = 'ok  ' if total <= PEAK_LIMIT_PCT else 'FAIL'
        beside = ''
        if rail in lane_pins:
            beside = f'; at the lanes\' pins {worst["bvh_lane", rail] + lane_pins[rail]:.3f} %'
        print(f'{verdict} combined    {rail}: lane {worst["bvh_lane", rail]:.3f} % + top {worst["bvh_builder", rail]:.3f} % '
              f'= {total:.3f} % at peak (at most {PEAK_LIMIT_PCT} %), {scaled:.3f} % at {SCALE_TO_LIMIT} times peak '
              f'(at most {SCALE_TO_LIMIT * PEAK_LIMIT_PCT:g} %){beside}')
        if total > PEAK_LIMIT_PCT:
            failures.append(f'{rail}: lane and top together drop {total:.3f} %, above {PEAK_LIMIT_PCT} % at peak')

    # notch probe: the top's drop at each lane's supply pins, the lanes beside the notch against those under full bump cover
    for rail in RAILS:
        if ('bvh_builder', rail) not in worst:
            continue
        missing = [lane for lane in NOTCH_LANES + COVERED_LANES if (rail, lane) not in lane_rows]
        if missing:
            failures.append(f'notch {rail}: the top\'s map has no row for lane {", ".join(map(str, missing))}')
            continue
        own = worst.get(('bvh_lane', rail), 0.0)
        print(f'     notch       {rail}: ' + ', '.join(f'lane {lane} {lane_rows[rail, lane]:.3f} %' for lane in sorted(NOTCH_LANES + COVERED_LANES))
              + ' at the lane\'s pins in the top\'s map')
        notch = max((lane_rows[rail, lane], lane) for lane in NOTCH_LANES)
        cover = max((lane_rows[rail, lane], lane) for lane in COVERED_LANES)
        print(f'     notch       {rail}: worst beside the notch lane {notch[1]} {notch[0]:.3f} %, worst under full cover '
              f'lane {cover[1]} {cover[0]:.3f} %, difference {notch[0] - cover[0]:+.3f} % '
              f'(with the lane\'s own {own:.3f} %: {notch[0] + own:.3f} % against {cover[0] + own:.3f} %)')

    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print(f'ir_report: {len(failures)} failures')
        return 1
    print('ir_report: every share and the combined limit are met')
    return 0


if __name__ == '__main__':
    sys.exit(main())
