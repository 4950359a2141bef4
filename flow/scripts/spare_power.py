#!/usr/bin/env python3
"""Spare cells' power on the workload, from sign-off's power report.

Reads the per-instance table that sign-off's power check writes
(build/signoff/NAME/power/instances.tsv: internal, switching and leakage
power of every instance on the workload's activity at TT) and sums the
spare cells of one level by kind. A spare flop is clocked every cycle
while its data stay constant, so its internal power is its cost on the
clock; the switching of its clock pin's capacitance on the leaf net, which
the table books to the leaf buffer, is added as C * V^2 * f from the TT
Liberty (the leaf wire to the flop is not counted).

usage: spare_power.py INSTANCES_TSV LIBERTY VOLTAGE FREQUENCY_GHZ
A missing file, a table without spares or a Liberty without the flop's
clock pin stops it with an error.
"""
import re
import sys

SPARE = re.compile(r'^spare_\d+_([A-Za-z0-9]+)_\d+(_tie)?$')
FLOP = 'SDFHx1_ASAP7_75t_L'


def clock_pin_capacitance(liberty):
    text = open(liberty).read()
    start = text.find('cell (%s)' % FLOP)
    if start < 0:
        sys.exit('spare_power: no cell %s in %s' % (FLOP, liberty))
    pin = text.find('pin (CLK)', start)
    match = re.compile(r'\bcapacitance\s*:\s*([0-9.]+)').search(text, pin)
    if pin < 0 or not match:
        sys.exit('spare_power: no CLK capacitance of %s in %s' % (FLOP, liberty))
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)', text):
        sys.exit('spare_power: %s does not give capacitance in fF' % liberty)
    return float(match.group(1))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    table, liberty, voltage, frequency = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    kinds = {}
    ties = [0, 0.0]
    with open(table) as channel:
        header = channel.readline().rstrip('\n').split('\t')
        if header[:6] != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('spare_power: unexpected header in %s: %s' % (table, header))
        for line in channel:
            fields = line.rstrip('\n').split('\t')
            match = SPARE.match(fields[0])
            if not match:
                continue
            internal, switching, leakage = (float(value) for value in fields[2:5])
            if match.group(2):
                ties[0] += 1
                ties[1] += internal + switching + leakage
                continue
            entry = kinds.setdefault(match.group(1), [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    if not kinds:
        sys.exit('spare_power: no spare cell in %s' % table)
    if FLOP.split('_')[0] not in kinds:
        sys.exit('spare_power: no spare flop in %s' % table)
    total = 0.0
    for kind in sorted(kinds):
        count, internal, switching, leakage = kinds[kind]
        total += internal + switching + leakage
        print('SPARE POWER %-10s %4d cells: internal %.4f mW, switching %.4f mW, leakage %.5f mW'
              % (kind, count, internal * 1e3, switching * 1e3, leakage * 1e3))
    total += ties[1]
    print('SPARE POWER ties       %4d cells: %.5f mW' % (ties[0], ties[1] * 1e3))
    flops, internal, _, leakage = kinds[FLOP.split('_')[0]]
    capacitance = clock_pin_capacitance(liberty)
    pins = flops * capacitance * 1e-15 * voltage ** 2 * frequency * 1e9
    print('SPARE POWER flops clock: %d flops, internal %.4f mW + clock pins %d x %.4f fF at %.2f V and %.4f GHz %.4f mW = %.4f mW'
          % (flops, internal * 1e3, flops, capacitance, voltage, frequency, pins * 1e3, (internal + pins) * 1e3))
    print('SPARE POWER all spares and ties %.4f mW, with the flops\' clock pins %.4f mW' % (total * 1e3, (total + pins) * 1e3))


if __name__ == '__main__':
    main()
