#!/usr/bin/env python3
"""The worst setup and hold paths of sign-off's timing reports (report_checks, full clock expanded), each with its
start and end point, path class, stage count, Vt mix and slack, and a few of its report lines.

usage: worst_paths.py [--setup REPORT] [--hold REPORT] [--setup-count N] [--hold-count N] [--output FILE]

Stages are the cell arcs of the data path from the start point to the end point, the launching register's clock
to output arc included, and the Vt mix counts the same cells by the _R or _L suffix of their names. The class is
that of scripts/worklist.py. The script fails on a line it can't read, on a path cut short, on a report with no
path of its type and on fewer paths than asked."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from worklist import CLASSES  # noqa: E402

NUMBERS = re.compile(r'^\s*((?:-?\d+(?:\.\d+)?\s+)*)(.*)$')
PIN = re.compile(r'^([\^v]) (\S+) \((\S+)\)$')
LABELS = re.compile(r'^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)'
                    r'|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|data arrival time'
                    r'|data required time|max_delay|min_delay|(input|output) external delay|time borrowed from endpoint'
                    r'|slack \((MET|VIOLATED)\))$')
HEADER = re.compile(r'^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$')
NOTICE = re.compile(r'^\[(WARNING|INFO) [A-Z]+-\d+\]')
CELL_VT = re.compile(r'_ASAP7_75t_(R|L|SL|SRAM)$')
PATH_TYPES = {'setup': 'max', 'hold': 'min'}


class ReportError(Exception):
    pass


def read_paths(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f'{path}: {error}')
    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if current is None:
            if not text or NOTICE.match(text):
                continue
            if not text.startswith('Startpoint: '):
                raise ReportError(f'{path}:{number}: unparsed line outside a path: {text[:80]}')
            current = {'start': text.split()[1], 'line': number, 'text': [line], 'rows': [], 'arrival': None}
            continue
        current['text'].append(line)
        if not text or set(text) == {'-'} or HEADER.match(text) or text.startswith('('):
            continue
        for key in ('Endpoint', 'Path Group', 'Path Type'):
            if text.startswith(key + ': '):
                current[key] = text[len(key) + 2:].split(' (')[0]
                current[key + ' line'] = len(current['text']) - 1
                break
        else:
            numbers, rest = NUMBERS.match(text).groups()
            values = [float(value) for value in numbers.split()]
            pin = PIN.match(rest)
            if pin:
                current['rows'].append((len(current['text']) - 1, pin.group(2), pin.group(3)))
            elif not LABELS.match(re.sub(r'^[\^v] ', '', rest)):
                raise ReportError(f'{path}:{number}: unparsed line in the path from line {current["line"]}: {text[:80]}')
            elif rest == 'data arrival time' and current['arrival'] is None:
                current['arrival'] = len(current['rows'])
            elif rest.startswith('slack'):
                if not values:
                    raise ReportError(f'{path}:{number}: slack without a value')
                current['slack'] = values[-1]
                paths.append(finish(path, current))
                current = None
    if current is not None:
        raise ReportError(f'{path}: the path from line {current["line"]} ends before its slack')
    return paths


def finish(path, current):
    where = f'{path}:{current["line"]}'
    for key in ('Endpoint', 'Path Group', 'Path Type'):
        if key not in current:
            raise ReportError(f'{where}: the path has no {key} line')
    if current['arrival'] is None:
        raise ReportError(f'{where}: the path has no data arrival time')
    rows = current['rows'][:current['arrival']]
    start = current['start']
    first = next((index for index, (_, pin, cell) in enumerate(rows)
                  if pin == start and cell == 'in' or pin.rsplit('/', 1)[0] == start), None)
    if first is None or first == len(rows) - 1:
        raise ReportError(f'{where}: the data path from {start} is not in the report')
    end_pin = rows[-1][1]
    if end_pin.rsplit('/', 1)[0] != current['Endpoint'] and end_pin != current['Endpoint']:
        raise ReportError(f'{where}: the data path ends at {end_pin}, not at {current["Endpoint"]}')
    stages = rows[first + 1:-1]
    vt = {'R': 0, 'L': 0, 'other': 0}
    for _, _, cell in stages:
        match = CELL_VT.search(cell)
        vt[match.group(1) if match and match.group(1) in vt else 'other'] += 1
    start_pin = rows[first][1]
    owner = start_pin.rsplit('/', 1)[0] if '/' in start_pin else start_pin
    name = next((name for name, test, _ in CLASSES if test(owner, end_pin)), 'other')
    return {'start': owner, 'end': end_pin, 'group': current['Path Group'], 'type': current['Path Type'],
            'class': name, 'stages': len(stages), 'vt': vt, 'slack': current['slack'], 'text': current['text'],
            'rows': rows, 'first': first, 'line': current['line'], 'end line': current['Endpoint line']}


def excerpt(path, context=2):
    text = path['text']
    rows = path['rows']
    keep = {row[0] for row in rows[path['first']:path['first'] + context + 1]}
    keep |= {row[0] for row in rows[max(path['first'], len(rows) - context):]}
    keep.add(len(text) - 1)
    lines = [text[0].rstrip(), text[path['end line']].rstrip()]
    previous = None
    for index in sorted(keep):
        if previous is not None and index > previous + 1:
            lines.append('    ...')
        lines.append(text[index].rstrip())
        previous = index
    return lines


def worst(report, kind, count):
    paths = [path for path in read_paths(report) if path['type'] == PATH_TYPES[kind]]
    if not paths:
        raise ReportError(f'{report}: no {kind} path (Path Type: {PATH_TYPES[kind]})')
    if len(paths) < count:
        raise ReportError(f'{report}: {len(paths)} {kind} paths, {count} asked')
    return sorted(paths, key=lambda path: path['slack'])[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--setup')
    parser.add_argument('--hold')
    parser.add_argument('--setup-count', type=int, default=3)
    parser.add_argument('--hold-count', type=int, default=1)
    parser.add_argument('--output')
    args = parser.parse_args()
    if not args.setup and not args.hold:
        parser.error('give --setup or --hold')
    chosen = []
    try:
        for kind, report, count in (('setup', args.setup, args.setup_count), ('hold', args.hold, args.hold_count)):
            if report:
                chosen += [(kind, report, path) for path in worst(report, kind, count)]
    except ReportError as error:
        print(f'worst paths FAILED: {error}')
        sys.exit(1)

    lines = [f'{"check":<6} {"slack ps":>8} {"stages":>6} {"RVT":>4} {"LVT":>4}  {"class":<24} start -> end']
    for kind, _, path in chosen:
        vt = path['vt']
        other = f' (+{vt["other"]} other)' if vt['other'] else ''
        lines.append(f'{kind:<6} {path["slack"] * 1000:>+8.1f} {path["stages"]:>6} {vt["R"]:>4} {vt["L"]:>4}  '
                     f'{path["class"]:<24} {path["start"]} -> {path["end"]}{other}')
    for kind, report, path in chosen:
        lines.append('')
        lines.append(f'{kind}, {report} line {path["line"]}, group {path["group"]}:')
        lines += ['    ' + line for line in excerpt(path)]
    text = '\n'.join(lines) + '\n'
    if args.output:
        Path(args.output).write_text(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
