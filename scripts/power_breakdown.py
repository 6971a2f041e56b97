#!/usr/bin/env python3
"""Power by part of the design, from the per-instance table of sign-off's power check.

usage: power_breakdown.py NAME=DIR [NAME=DIR ...] [--rate-from NAME --rate-to NAME]

DIR is a sign-off output folder with power/instances.tsv and report.json. With
--rate-from and --rate-to, the second table lists the power of the instances
whose power does not fall by at least a fifth from the first run to the
second, that is, the part that does not follow the rate.
"""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r'^(eco_)?hold\d+$')
HOLD_MASTER = re.compile(r'^sg13g2_(dlygate4sd[123]_1|buf_\d+)$')
REGISTER_MASTER = re.compile(r'^sg13g2_(sdf|df|dll|dlh)')
GATE_MASTER = re.compile(r'^sg13g2_s?lgcp')
TREE_NAME = re.compile(r'^(clkbuf|clkload)')
CLOCK_CELL_NAME = re.compile(r'^u_clock/u_[a-z0-9_]+_(mux|gate)/u_cell$')
MACRO_MASTER = re.compile(r'^RM_')
PARTS = ['clock network', 'registers', 'combinational', 'hold cells', 'SRAM macros']


class Failure(Exception):
    pass


def part_of(name, master):
    if MACRO_MASTER.match(master):
        return 'SRAM macros'
    if HOLD_NAME.match(name) and HOLD_MASTER.match(master):
        return 'hold cells'
    if TREE_NAME.match(name) or GATE_MASTER.match(master) or CLOCK_CELL_NAME.match(name):
        return 'clock network'
    if REGISTER_MASTER.match(master):
        return 'registers'
    return 'combinational'


def read_run(folder):
    table = Path(folder) / 'power' / 'instances.tsv'
    report = Path(folder) / 'report.json'
    for path in (table, report):
        if not path.is_file():
            raise Failure(f'{path} is missing')
    figures = json.loads(report.read_text()).get('figures', {})
    if 'power_mw' not in figures:
        raise Failure(f'{report} has no power_mw figure')
    instances = {}
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        expected = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if reader.fieldnames != expected:
            raise Failure(f'{table}: columns {reader.fieldnames}, expected {expected}')
        for row in reader:
            try:
                values = [float(row[key]) for key in expected[2:]]
            except (TypeError, ValueError):
                raise Failure(f'{table}: unparsed line {row}')
            instances[row['instance']] = (row['cell'], values)
    if not instances:
        raise Failure(f'{table} has no instance')
    return instances, figures


def breakdown(instances):
    sums = {part: [0, 0.0, 0.0, 0.0] for part in PARTS}
    leakage = 0.0
    for name, (master, (internal, switching, leak, _total)) in instances.items():
        entry = sums[part_of(name, master)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        leakage += leak
    return sums, leakage


def mw(watts):
    return f'{watts * 1e3:.3f}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='+')
    parser.add_argument('--rate-from')
    parser.add_argument('--rate-to')
    args = parser.parse_args()

    runs = {}
    for item in args.runs:
        if '=' not in item:
            raise Failure(f'{item}: expected NAME=DIR')
        name, folder = item.split('=', 1)
        runs[name] = read_run(folder)

    names = list(runs)
    print('Dynamic power by part (internal and switching), and leakage, in mW')
    print()
    print('| part | instances | ' + ' | '.join(names) + ' |')
    print('|---|---|' + '---|' * len(names))
    results = {name: breakdown(runs[name][0]) for name in names}
    for part in PARTS:
        count = results[names[0]][0][part][0]
        cells = [mw(results[name][0][part][1] + results[name][0][part][2]) for name in names]
        print(f'| {part} | {count} | ' + ' | '.join(cells) + ' |')
    print('| leakage | all | ' + ' | '.join(mw(results[name][1]) for name in names) + ' |')
    totals = []
    for name in names:
        sums, leakage = results[name]
        total = sum(entry[1] + entry[2] for entry in sums.values()) + leakage
        reported = runs[name][1]['power_mw'] * 1e-3
        if abs(total - reported) > 1e-3 * reported:
            raise Failure(f'{name}: the parts add up to {mw(total)} mW, the report gives {mw(reported)} mW')
        totals.append(mw(total))
    print('| total | | ' + ' | '.join(totals) + ' |')

    if args.rate_from or args.rate_to:
        if args.rate_from not in runs or args.rate_to not in runs:
            raise Failure('--rate-from and --rate-to must name two of the runs')
        full = runs[args.rate_from][0]
        half = runs[args.rate_to][0]
        if set(full) != set(half):
            raise Failure('the two runs are not of the same netlist')
        steady = {part: [0, 0.0, 0.0] for part in PARTS}
        for name, (master, values) in full.items():
            dynamic_full = values[0] + values[1]
            dynamic_half = half[name][1][0] + half[name][1][1]
            if dynamic_full > 0 and dynamic_half > 0.8 * dynamic_full:
                entry = steady[part_of(name, master)]
                entry[0] += 1
                entry[1] += dynamic_full
                entry[2] += dynamic_half
        print()
        print(f'Dynamic power that does not follow the rate from {args.rate_from} to {args.rate_to} '
              '(instances whose power falls by less than a fifth), in mW')
        print()
        print(f'| part | instances | {args.rate_from} | {args.rate_to} |')
        print('|---|---|---|---|')
        for part in PARTS:
            count, first, second = steady[part]
            print(f'| {part} | {count} | {mw(first)} | {mw(second)} |')
        print(f'| leakage | all | {mw(results[args.rate_from][1])} | {mw(results[args.rate_to][1])} |')


if __name__ == '__main__':
    try:
        main()
    except Failure as error:
        print(f'power breakdown: FAIL: {error}')
        sys.exit(1)
