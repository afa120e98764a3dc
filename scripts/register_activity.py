#!/usr/bin/env python3
"""Clock and data rates of each register bank on the sign-off workload.

Edges is the share of cycles with a clock edge at the bank, Change the value
changes and Input the input changes a flop and cycle. Idle (mW) estimates the
power of edges that load an unchanged value and Inputs (mW) that of input
changes, at the scan flop's clock and data pin energies of the typical Liberty.
"""

import argparse
import collections
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BIT = re.compile(r'\[\d+\]')


def unescape(name):
    return name.replace('\\', '')


def bank_of(instance):
    name = instance.split('$')[0]
    return BIT.sub('', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('activity', help='activity script of the power check')
    parser.add_argument('instances', help='instance power table of the power check')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--depth', type=int, default=0,
                        help='keep this many levels of hierarchy (0: whole bank name)')
    parser.add_argument('--top', type=int, default=0, help='rows to print, by power')
    parser.add_argument('--clock-energy', type=float, default=0.0337,
                        help='pJ a clock pulse at a flop, clock pin and its load')
    parser.add_argument('--data-energy', type=float, default=0.0203,
                        help='pJ an input change at a flop')
    parser.add_argument('--out')
    args = parser.parse_args()

    toggles = {}
    with open(args.activity) as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if match:
                toggles[unescape(match.group(1))] = float(match.group(2))
    if args.clock not in toggles:
        sys.exit(f'register_activity: no activity for clock {args.clock}')
    cycles = toggles[args.clock] / 2.0

    banks = collections.OrderedDict()
    missing = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            sys.exit('register_activity: unexpected instance table header')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'register_activity: unparsed line: {line.strip()}')
            instance, cell = fields[0], fields[1]
            if not re.match(r'sg13g2_s?df', cell):
                continue
            clock_pin = toggles.get(instance + '.CLK')
            input_pin = toggles.get(instance + '.D')
            data_pin = toggles.get(instance + '.Q')
            if data_pin is None:
                data_pin = toggles.get(instance + '.Q_N')
            if clock_pin is None or data_pin is None or input_pin is None:
                missing.append(instance)
                continue
            bank = bank_of(instance)
            if args.depth:
                bank = '.'.join(bank.split('.')[:args.depth])
            entry = banks.setdefault(bank, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += clock_pin / 2.0 / cycles
            entry[2] += data_pin / 2.0 / cycles
            entry[3] += float(fields[-1]) * 1e3
            entry[4] += input_pin / 2.0 / cycles
    if missing:
        sys.exit(f'register_activity: {len(missing)} registers without activity, first {missing[0]}')

    frequency = cycles
    rows = []
    for bank, (flops, clock_sum, data_sum, power, input_sum) in banks.items():
        clock_rate = clock_sum / flops
        data_rate = data_sum / flops
        input_rate = input_sum / flops
        idle = flops * max(clock_rate - data_rate, 0.0) * frequency * args.clock_energy * 1e-9
        inputs = flops * 2.0 * input_rate * frequency * args.data_energy * 1e-9
        rows.append((power, bank, flops, clock_rate, data_rate, input_rate, idle, inputs))
    rows.sort(reverse=True)
    total = sum(row[0] for row in rows)
    if args.top:
        rows = rows[:args.top]

    width = max(len('Bank'), *(len(row[1]) for row in rows))
    rule = '=' * width + '  =====  ======  ======  ======  ======  ======  ======'
    lines = [rule,
             f'{"Bank":<{width}}  Flops   Edges  Change   Input    Idle  Inputs      mW',
             rule]
    for power, bank, flops, clock_rate, data_rate, input_rate, idle, inputs in rows:
        lines.append(f'{bank:<{width}}  {flops:5d}  {clock_rate:6.3f}  {data_rate:6.3f}  {input_rate:6.3f}  '
                     f'{idle:6.3f}  {inputs:6.3f}  {power:6.3f}')
    lines.append(rule)
    lines.append(f'{"all registers":<{width}}  {sum(b[0] for b in banks.values()):5d}'
                 f'                          {sum(r[6] for r in rows):6.3f}  {sum(r[7] for r in rows):6.3f}  {total:6.3f}')
    lines.append(rule)
    text = '\n'.join(lines) + '\n'
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == '__main__':
    main()
