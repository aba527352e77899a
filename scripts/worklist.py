#!/usr/bin/env python3
"""Setup endpoints below zero from a timing report in JSON (report_checks -format json, one path an endpoint),
sorted into path classes, with the count, worst and total slack of each and its worst path.

usage: worklist.py REPORT.json [--period-ps P] [--output FILE]

A class is decided by the path's startpoint and endpoint names alone, in the order of CLASSES; an endpoint that
no class takes is counted under 'other' and listed, so that nothing is dropped. The script fails on a report
that it can't read or that holds no check at all."""
import argparse
import json
import re
import sys

RAM = r'\.u_macro/'
CLASSES = [
    # name, test on (start, end), lever planned
    ('resets', lambda s, e: re.match(r'(core|cfg)_rst_n$', s) is not None,
     'reset fan-out tree: registered local copies are not allowed (the reset is synchronous and timed as a port); '
     'buffer the port to the flops in LVT and place the first stage at the pin'),
    ('scan', lambda s, e: s.startswith('scan_') or e.startswith('scan_'),
     'scan ports: LVT buffering at the pins'),
    ('ports', lambda s, e: '/' not in s and '.' not in s or '/' not in e and '.' not in e,
     'port paths: LVT on the first and last stage, registers beside their pins, clock skew toward the port'),
    ('RAM gate enable', lambda s, e: re.search(r'\.(u_ram|u_table(_\d)?)\.u_clock_gate\.', e) is not None,
     'enable of a RAM clock gate at the gate: LVT on the enable cone, the gate clock never earlier than the tree'),
    ('RAM address', lambda s, e: re.search(RAM + r'(addr_in|ce_in|we_in|wd_in|w_mask_in)', e) is not None,
     'registered refill data to the RAM address: LVT on the cone, the landing registers beside their RAM, '
     'the RAM clock later only as far as its hold check at FF allows'),
    ('RAM read data', lambda s, e: re.search(RAM, s) is not None,
     'RAM read data: LVT on the cone, capturing registers beside the RAM, RAM clock earlier'),
    ('grant matrix', lambda s, e: s.startswith('u_match.') or e.startswith('u_match.'),
     'single-cycle grant across the L: LVT on the arbiters, buffering of the long matrix routes, useful skew '
     'where the report shows one-sided paths'),
    ('drop FIFO', lambda s, e: '.u_drop_fifo.' in e,
     'refill data to the drop FIFO: LVT on the cone, placement beside the queue manager'),
    ('queue and request state', lambda s, e: re.search(r'\.(u_queue_manager|u_request)\.', e) is not None,
     'queue state and request logic: LVT on the cone'),
    ('control', lambda s, e: e.startswith('u_control.') or e.startswith('g_copy['),
     'control core and classifier: LVT on the cone'),
]


def pin_owner(name):
    return name.rsplit('/', 1)[0] if '/' in name else name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('report')
    parser.add_argument('--output')
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            checks = json.load(stream)['checks']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'worklist: {args.report}: {error}')
    if not isinstance(checks, list):
        sys.exit(f'worklist: {args.report}: no list of checks')
    rows = {name: [] for name, _, _ in CLASSES}
    rows['other'] = []
    for check in checks:
        try:
            start = check['startpoint']
            end = check['endpoint']
            slack = float(check['slack']) * 1e12
        except (KeyError, TypeError, ValueError) as error:
            sys.exit(f'worklist: {args.report}: a check without startpoint, endpoint or slack ({error})')
        if check.get('path_type') != 'max':
            sys.exit(f'worklist: {args.report}: a {check.get("path_type")} check; the worklist takes setup only')
        if slack >= 0:
            continue
        for name, test, _ in CLASSES:
            if test(pin_owner(start), end):
                rows[name].append((slack, start, end))
                break
        else:
            rows['other'].append((slack, start, end))
    total = sum(len(row) for row in rows.values())
    lines = [f'{"class":<26} {"endpoints":>9} {"worst ps":>9} {"total ps":>10}  worst path']
    for name in list(rows):
        row = sorted(rows[name])
        if not row:
            lines.append(f'{name:<26} {0:>9} {"-":>9} {"-":>10}')
            continue
        slack, start, end = row[0]
        lines.append(f'{name:<26} {len(row):>9} {slack:>9.1f} {sum(r[0] for r in row):>10.1f}  {start} -> {end}')
    lines.append(f'{"all":<26} {total:>9}')
    lines.append('')
    lines.append('levers planned')
    for name, _, lever in CLASSES:
        if rows[name]:
            lines.append(f'- {name}: {lever}')
    for slack, start, end in sorted(rows['other']):
        lines.append(f'other: {slack:.1f} ps {start} -> {end}')
    text = '\n'.join(lines) + '\n'
    if args.output:
        with open(args.output, 'w') as stream:
            stream.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
