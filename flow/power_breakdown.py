#!/usr/bin/env python3
"""Power of one level by kind of cell, by unit, by part of the clock network and by the step of
the flow that added each cell, from sign-off's power/instances.tsv."""
import argparse
import collections
import json
import re
import sys

# CLOCK NETWORK PARTS
# Names given by the tree builder and by the project's own clock scripts
CLOCK_PARTS = [
    (r'clktrunk_(gates_north|gates_east)', 'trunk, clock-gate taps'),
    (r'clktrunk_tile', 'trunk, tile taps'),
    (r'clktrunk_port', 'trunk, port to hub'),
    (r'clktrunk_', 'trunk, register region taps'),
    (r'clkhub_', 'trunk hub'),
    (r'clktap_', 'region tap buffers'),
    (r'clkbuf_leaf_', 'tree leaf buffers'),
    (r'clkbuf_far_', 'far-sink buffers'),
    (r'clkbuf_sram_|clkdelay_sram_', 'SRAM clock buffers'),
    (r'clkbuf_pin_|clkbuf_late_', 'ECO clock-pin buffers'),
    (r'clkload', 'tree dummy loads'),
    (r'clkbuf_|delaybuf_', 'tree branch buffers'),
]

# CELLS ADDED AFTER SYNTHESIS
# Name patterns of the flow's steps, first match wins
ADDED = [
    (r'clk|delaybuf_', 'clock tree, trunk and balance'),
    (r'hold|holddelay_', 'hold repair'),
    (r'rebuffer|split|clone|gate_clone', 'setup repair'),
    (r'fanout|wire|max_cap|load_slew|max_length', 'load, slew and fanout repair'),
    (r'input\d|output\d', 'port buffers'),
    (r'rsttree_', 'reset tree'),
    (r'psrep_', 'partial-sum repeaters'),
    (r'sram_dout_buf_', 'SRAM read-data buffers'),
    (r'ANTENNA|input_diode_|tile_antenna_|tilediode_|.*diode', 'antenna diodes'),
    (r'antenna_buffer_', 'antenna buffers'),
    (r'tie|TIE', 'tie cells'),
]


def kind_of(cell):
    for pattern, kind in [(r'RM_', 'SRAM'), (r'gsbf_tile', 'tile'), (r'sg13g2_(fill|decap)', 'fill'),
                          (r'sg13g2_s?df', 'flop'), (r'sg13g2_s?lgcp', 'clock gate'),
                          (r'sg13g2_dlygate', 'delay cell'), (r'sg13g2_buf', 'buffer'),
                          (r'sg13g2_inv', 'inverter'), (r'sg13g2_antenna', 'antenna diode'),
                          (r'sg13g2_tie', 'tie cell')]:
        if re.match(pattern, cell):
            return kind
    return 'logic'


def first_match(table, name):
    for pattern, label in table:
        if re.match(pattern, name):
            return label
    return None


def synthesized_names(path):
    names = set()
    for line in open(path):
        match = re.match(r'\s*(sg13g2_\w+|RM_\w+|gsbf_\w+)\s+(\\\S+|\S+)\s*\(', line)
        if match:
            names.add(match.group(2).lstrip('\\'))
    return names


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def table(title, rows, total_mw, out):
    out.append(title)
    out.append('%-34s %8s %12s %10s %7s' % ('', 'cells', 'area um2', 'mW', 'share'))
    for label, count, area, mw in rows:
        share = 100.0 * mw / total_mw if total_mw else 0.0
        out.append('%-34s %8d %12.0f %10.3f %6.1f%%' % (label, count, area, mw, share))
    out.append('')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True, help="sign-off's power/instances.tsv")
    parser.add_argument('--report', required=True, help="sign-off's report.json, for its figures")
    parser.add_argument('--synth', required=True, help='synthesized netlist')
    parser.add_argument('--lef', action='append', default=[], help='LEF with cell sizes')
    parser.add_argument('--block', action='append', default=[],
                        help="CELL=REPORT: a hardened block's power, from its own sign-off's report.json")
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        name, report = item.split('=', 1)
        blocks[name] = json.load(open(report))['figures']['power_mw']
    synth = synthesized_names(args.synth)
    areas = cell_areas(args.lef)
    figures = json.load(open(args.report)).get('figures', {})
    if 'power_mw' not in figures:
        sys.exit('power_breakdown: %s has no power_mw figure' % args.report)

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_clock = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_added = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0])
    missing_area = set()
    total = 0.0
    rows = 0
    with open(args.instances) as tsv:
        header = tsv.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            sys.exit('power_breakdown: unexpected header %s' % header)
        for line in tsv:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit('power_breakdown: unparsed line %r' % line)
            name, cell = fields[0], fields[1]
            mw = float(fields[5]) * 1e3 + blocks.get(cell, 0.0)
            rows += 1
            kind = kind_of(cell)
            if kind == 'fill':
                continue
            if cell not in areas:
                missing_area.add(cell)
            area = areas.get(cell, 0.0)
            total += mw
            clock_part = first_match(CLOCK_PARTS, name)
            if kind == 'clock gate':
                clock_part = 'clock gates'
            group = 'clock network' if clock_part else kind
            for table_, key in ((by_kind, group), (by_master, (group, cell))):
                table_[key][0] += 1
                table_[key][1] += area
                table_[key][2] += mw
            if clock_part:
                by_clock[clock_part][0] += 1
                by_clock[clock_part][1] += area
                by_clock[clock_part][2] += mw
            if name in synth:
                unit = name.split('.')[0] if '.' in name else '(top level)'
                unit = re.sub(r'\[\d+\]$', '[*]', unit)
            else:
                unit = '(added by the flow)'
                step = {'tie cell': 'tie cells', 'antenna diode': 'antenna diodes'}.get(kind)
                step = step or first_match(ADDED, name) or 'other (%s)' % cell
                by_added[step][0] += 1
                by_added[step][1] += area
                by_added[step][2] += mw
            by_unit[unit][0] += 1
            by_unit[unit][1] += area
            by_unit[unit][2] += mw
    if rows == 0:
        sys.exit('power_breakdown: %s lists no instance' % args.instances)

    out = ['# Generated by flow/power_breakdown.py from %s and %s' % (args.instances, args.report),
           args.title, '',
           'sign-off figures: %s' % ', '.join('%s %.3f' % (key, figures[key]) for key in sorted(figures)
                                                if key.endswith('_power_mw') or key == 'power_mw'),
           'sum of the instances: %.3f mW (fill left out)' % total, '']
    order = lambda table_: sorted(table_.items(), key=lambda item: -item[1][2])
    table('By kind of cell', [(k, *v) for k, v in order(by_kind)], total, out)
    table('By unit (first level of the hierarchy)', [(k, *v) for k, v in order(by_unit)], total, out)
    table('Clock network by part', [(k, *v) for k, v in order(by_clock)], total, out)
    table('Cells added after synthesis, by step', [(k, *v) for k, v in order(by_added)], total, out)
    table('By kind and master', [('%s %s' % k, *v) for k, v in order(by_master)], total, out)
    if missing_area:
        out.append('no LEF size for: %s' % ' '.join(sorted(missing_area)))
    with open(args.out, 'w') as report:
        report.write('\n'.join(out) + '\n')
    print('\n'.join(out[:40]))


if __name__ == '__main__':
    main()
