#!/usr/bin/env python3
# ===========================================================================
# bench_figures.py : latency and throughput from testbench logs
# ===========================================================================

import argparse
import re
import sys
import tomllib

FIGURE_RE = re.compile(r'^FIGURE\s+(\S+)\s+(\S+)\s*$')
ERROR_RE = re.compile(r'^(%?Error|ERROR|BENCH FAIL)')

# Figure of the log, and how the logs of several tests combine into the goal's figure
FIGURES = {
    'latency_cycles': ('bench_max_latency_cycles', max),
    'msym_per_s': ('bench_msym_per_s', min),
}


def read_goals(path):
    with open(path, 'rb') as handle:
        limits = tomllib.load(handle)
    goals = {}
    for goal in limits.get('goal', []):
        goals[goal['figure']] = (goal.get('min'), goal.get('max'))
    return goals


def read_log(path, problems):
    figures = {}
    passed = False
    with open(path, errors='replace') as text:
        for line in text:
            line = line.rstrip()
            if line.startswith('FIGURE'):
                match = FIGURE_RE.match(line)
                try:
                    name, value = match.group(1), float(match.group(2))
                except (AttributeError, ValueError):
                    problems.append(f'{path}: unparsed line: {line}')
                    continue
                figures.setdefault(name, []).append(value)
            elif ERROR_RE.match(line):
                problems.append(f'{path}: {line}')
            elif line == 'BENCH PASS':
                passed = True
    if not passed:
        problems.append(f'{path}: no BENCH PASS line')
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limits', required=True)
    parser.add_argument('logs', nargs='*')
    args = parser.parse_args()

    problems = []
    if not args.logs:
        problems.append('no testbench log was given')
    try:
        goals = read_goals(args.limits)
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f'BENCH FIGURES FAIL {args.limits}: {error}')
        return 1

    combined = {}
    print(f'{"log":<48} {"latency":>8} {"Msym/s":>8}')
    for path in args.logs:
        try:
            figures = read_log(path, problems)
        except OSError as error:
            problems.append(str(error))
            continue
        cells = []
        for name in FIGURES:
            values = figures.get(name, [])
            cells.append(f'{FIGURES[name][1](values):g}' if values else '-')
            combined.setdefault(name, []).extend(values)
        print(f'{path.split("/")[-1]:<48} {cells[0]:>8} {cells[1]:>8}')

    print()
    print(f'{"figure":<28} {"value":>8}  limit')
    for name, (goal, combine) in FIGURES.items():
        if goal not in goals:
            problems.append(f'{args.limits} has no goal for {goal}')
            continue
        low, high = goals[goal]
        values = combined.get(name, [])
        if not values:
            problems.append(f'no log holds a FIGURE {name} line')
            continue
        value = combine(values)
        limit = ' '.join(text for text in (f'>= {low:g}' if low is not None else '',
                                           f'<= {high:g}' if high is not None else '') if text)
        print(f'{goal:<28} {value:>8g}  {limit}')
        if low is not None and value < low:
            problems.append(f'{goal} is {value:g}, below {low:g}')
        if high is not None and value > high:
            problems.append(f'{goal} is {value:g}, above {high:g}')

    for problem in problems:
        print(f'BENCH FIGURES FAIL {problem}')
    if problems:
        return 1
    print('BENCH FIGURES PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
