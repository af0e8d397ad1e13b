#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def pairs(values):
    return dict(v.split('=', 1) for v in values)


def fingerprint(files):
    """Key of a session: each input's path and content, so that a session is reused only while
    every input holds the same bytes, whatever their dates."""
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.encode() + b'\0')
        if os.path.exists(path):
            with open(path, 'rb') as data:
                for block in iter(lambda: data.read(1 << 20), b''):
                    digest.update(block)
        digest.update(b'\0')
    return digest.hexdigest()


def session(args, mode, sdc, corner, liberty):
    core_spef = args.core_spef.get(corner, '')
    tile_spef = args.tile_spef.get(corner, '')
    environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=sdc, LIBERTY=liberty,
                       REPORTS=args.reports, TOP=args.top, TILE_MODULE=args.tile_module,
                       CORE_NETLIST=args.core_netlist, TILE_NETLIST=args.tile_netlist,
                       CORE_SPEF=core_spef, TILE_SPEF=tile_spef,
                       CLOCK_TREE=str(args.clock_tree), MAX_UNANNOTATED=str(args.max_unannotated))
    script = os.path.join(HERE, 'flat_timing.tcl')
    inputs = [script, sdc, args.core_netlist, args.tile_netlist, core_spef, tile_spef] + \
        liberty.split() + [str(args.clock_tree), str(args.max_unannotated)]
    summary = os.path.join(args.reports, '%s.%s.summary' % (mode, corner))
    stamp = os.path.join(args.reports, '%s.%s.inputs' % (mode, corner))
    key = fingerprint(inputs)
    if os.path.exists(summary) and os.path.exists(stamp) and open(stamp).read() == key:
        return mode, corner, summary, True
    for path in (summary, stamp):
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.reports, '%s.%s.log' % (mode, corner))
    with open(log, 'w') as out:
        status = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', script],
                                env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    if status == 0 and os.path.exists(summary):
        with open(stamp, 'w') as out:
            out.write(key)
    return mode, corner, summary, False


def read_summary(path):
    rows = {'boundary': [], 'latency': [], 'clock': [], 'error': [], 'unclocked': []}
    values = {}
    if os.path.exists(path):
        for line in open(path):
            key, _, rest = line.rstrip('\n').partition(' ')
            if key in rows:
                rows[key].append(rest)
            else:
                values[key] = rest
    if 'done' not in values and not rows['error']:
        log = path.replace('.summary', '.log')
        errors = [line.strip() for line in open(log) if line.startswith('Error')]
        rows['error'].append('the session stopped early%s (%s)' % (
            ': ' + errors[0] if errors else '', log))
    return values, rows


def slack(text):
    return '%.3f' % float(text) if text not in ('-', 'none') else '-'


def main():
    parser = argparse.ArgumentParser(description='Flat timing of the core with its tile copies.')
    parser.add_argument('--judge', choices=['timing', 'clocks'], required=True)
    parser.add_argument('--top', default='gsbf_core')
    parser.add_argument('--tile-module', default='gsbf_tile')
    parser.add_argument('--core-netlist', required=True)
    parser.add_argument('--tile-netlist', required=True)
    parser.add_argument('--mode', action='append', required=True, help='NAME=SDC')
    parser.add_argument('--corner', action='append', required=True, help='NAME=LIBERTY...')
    parser.add_argument('--core-spef', action='append', default=[], help='CORNER=SPEF')
    parser.add_argument('--tile-spef', action='append', default=[], help='CORNER=SPEF')
    parser.add_argument('--clock-tree', type=int, default=1)
    parser.add_argument('--max-unannotated', type=int, default=10)
    parser.add_argument('--smoke', help='what makes this run a smoke test, not a result')
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--reports', required=True)
    args = parser.parse_args()
    args.core_spef = pairs(args.core_spef)
    args.tile_spef = pairs(args.tile_spef)
    os.makedirs(args.reports, exist_ok=True)
    modes = pairs(args.mode)
    corners = pairs(args.corner)
    smoke = args.smoke

    # INPUTS
    failures = []
    for corner in corners:
        for level, spefs in (('core', args.core_spef), ('tile', args.tile_spef)):
            if not smoke and not spefs.get(corner):
                failures.append('no %s SPEF for the %s corner' % (level, corner))
    inputs = [args.core_netlist, args.tile_netlist] + list(modes.values()) + \
        [path for group in corners.values() for path in group.split()] + \
        list(args.core_spef.values()) + list(args.tile_spef.values())
    for path in dict.fromkeys(inputs):
        if not os.path.exists(path):
            failures.append('missing input %s' % path)
    if failures:
        for failure in failures:
            print('FLAT FAIL: %s' % failure)
        print('FLAT %s FAIL' % args.judge.upper())
        sys.exit(1)

    # SESSIONS
    jobs = [(mode, sdc, corner, liberty) for mode, sdc in modes.items()
            for corner, liberty in corners.items()]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        done = list(pool.map(lambda job: session(args, *job), jobs))
    results = {}
    for mode, corner, summary, reused in done:
        results[mode, corner] = read_summary(summary)
        if reused:
            print('note: %s %s reused from %s' % (mode, corner, summary))

    if smoke:
        print('SMOKE TEST, NOT A RESULT: %s' % smoke)

    for (mode, corner), (values, rows) in sorted(results.items()):
        for error in rows['error']:
            failures.append('%s %s: %s' % (mode, corner, error))

    # TIMING
    if args.judge == 'timing':
        print('%-6s %-6s %10s %12s %10s %12s %12s' % (
            'mode', 'corner', 'setup WNS', 'setup TNS', 'hold WNS', 'hold TNS', 'unannotated'))
        for (mode, corner), (values, rows) in sorted(results.items()):
            if 'setup' not in values:
                continue
            setup_wns, setup_tns = map(float, values['setup'].split())
            hold_wns, hold_tns = map(float, values['hold'].split())
            unannotated = values.get('unannotated', '-').split()[0]
            print('%-6s %-6s %10.3f %12.3f %10.3f %12.3f %12s' % (
                mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, unannotated))
            if setup_wns < 0:
                failures.append('%s %s: setup WNS %.3f ns' % (mode, corner, setup_wns))
            if hold_wns < 0:
                failures.append('%s %s: hold WNS %.3f ns' % (mode, corner, hold_wns))
        print()
        print('Worst paths through the tile boundary (ns)')
        print('%-6s %-6s %-13s %8s %8s  %s' % ('mode', 'corner', 'group', 'setup', 'hold',
                                                'setup endpoint'))
        for (mode, corner), (values, rows) in sorted(results.items()):
            groups = {}
            for row in rows['boundary']:
                group, side, value, endpoint = row.split(' ', 3)
                groups.setdefault(group, {})[side] = (value, endpoint)
            for group, sides in groups.items():
                setup = sides.get('max', ('-', '-'))
                hold = sides.get('min', ('-', '-'))
                print('%-6s %-6s %-13s %8s %8s  %s' % (mode, corner, group, slack(setup[0]),
                                                      slack(hold[0]), setup[1]))

    # CLOCKS
    print()
    print('Clock arrival at register clock pins (ns, rising edge, late unless noted)')
    print('%-6s %-6s %-5s %-14s %6s %8s %8s %8s %8s %8s' % (
        'mode', 'corner', 'clock', 'level', 'sinks', 'early', 'minimum', 'mean', 'maximum',
        'skew'))
    for (mode, corner), (values, rows) in sorted(results.items()):
        ideal = [row.split()[0] for row in rows['clock'] if row.endswith('ideal')]
        if ideal:
            print('%-6s %-6s ideal clocks %s, no tree to measure' % (mode, corner, ' '.join(ideal)))
            if args.judge == 'clocks':
                failures.append('%s %s: clocks %s are ideal, so the tree is not measured' % (
                    mode, corner, ' '.join(ideal)))
        tiles = values.get('tiles', '').split()
        means = {}
        for row in rows['latency']:
            clock, level, sinks, early, minimum, mean, maximum, skew, first, last = row.split()
            means[clock, level] = float(mean)
            print('%-6s %-6s %-5s %-14s %6s %8s %8s %8s %8s %8s' % (
                mode, corner, clock, level, sinks, early, minimum, mean, maximum, skew))
        for (clock, level), mean in sorted(means.items()):
            if level in tiles and (clock, 'core') in means:
                print('%-6s %-6s %-5s %-14s tile mean minus core mean %+.3f ns' % (
                    mode, corner, clock, level, mean - means[clock, 'core']))
        for row in rows['unclocked']:
            failures.append('%s %s: no clock arrival at %s' % (mode, corner, row))
        slew = values.get('clock_slew', 'none').split()
        if slew and slew[0] != 'none':
            limit, checked, over, worst = slew
            print('%-6s %-6s clock-path slew limit %s ns: %s pins, %s over, worst %s ns' % (
                mode, corner, limit, checked, over, worst))
            if int(over):
                failures.append('%s %s: %s clock pins over the %s ns slew limit' % (
                    mode, corner, over, limit))
        elif 'clock_slew' in values:
            print('%-6s %-6s the SDC sets no clock-path slew limit' % (mode, corner))

    print()
    for failure in failures:
        print('FLAT FAIL: %s' % failure)
    label = ' (smoke test, not a result)' if smoke else ''
    if failures:
        print('FLAT %s FAIL%s' % (args.judge.upper(), label))
        sys.exit(1)
    print('FLAT %s PASS%s' % (args.judge.upper(), label))


if __name__ == '__main__':
    main()
