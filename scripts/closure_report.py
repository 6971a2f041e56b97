import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


NUMBER = r'-?\d+\.\d+'
DRIVER = re.compile(rf'^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) [v^] (\S+) \((\S+)\)$')
LOAD = re.compile(rf'^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) [v^] (\S+) \((\S+)\)$')
EXTERNAL = re.compile(rf'^\s+({NUMBER})\s+({NUMBER}) [v^] input external delay$')
LABEL = re.compile(rf'^\s+({NUMBER})\s+({NUMBER})\s+([a-z_].*)$')
TOTAL = re.compile(rf'^\s+({NUMBER})\s+(data arrival time|data required time)$')
SLACK = re.compile(rf'^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)$')
EDGE = re.compile(r'^clock (\S+) \((rise|fall) edge\)$')
NETWORK = re.compile(r'^clock network delay \((ideal|propagated)\)$')
BORROW = re.compile(rf'^(\S+ nominal pulse width|clock latency difference|library setup time|max time borrow|'
                    rf'actual time borrow|CRPR difference|open edge uncertainty)\s+({NUMBER})$')
CLOCKED = re.compile(r'clocked by (\S+?)\)|clock (\S+?)\)')
ADJUSTMENTS = {'clock uncertainty', 'clock reconvergence pessimism', 'library setup time', 'library hold time',
               'library recovery time', 'library removal time', 'output external delay',
               'time borrowed from endpoint', 'max_delay', 'min_delay'}
ROUNDING = 0.00015

HOLD_NAME = re.compile(r'^(eco_)?hold\d+$')
HOLD_MASTER = re.compile(r'^sg13g2_(dlygate4sd[123]_1|buf_\d+)$')
DELAY_MASTER = re.compile(r'^sg13g2_dlygate')
SPARE_PREFIX = 'spare_'
PASSING = re.compile(r'^sg13g2_(buf|inv)_\d+$')
MACRO_MASTER = re.compile(r'^RM_')
BIT = re.compile(r'\[\d+\]')


def is_hold_cell(name, master):
    return bool(HOLD_NAME.match(name) and HOLD_MASTER.match(master))


def bus_of(instance):
    return BIT.sub('[]', instance.split('$')[0])


def close(a, b, lines=1):
    return abs(a - b) <= ROUNDING * max(lines, 1)


# path reports

def read_paths(path, port_loads):
    if not os.path.isfile(path):
        raise Failure(f'missing report {path}')
    with open(path) as stream:
        lines = stream.read().split('\n')
    blocks = []
    for number, line in enumerate(lines, 1):
        if line.startswith('[WARNING'):
            continue
        if line.startswith('Startpoint: '):
            blocks.append([])
        if not blocks:
            if line.strip():
                raise Failure(f'{path}:{number}: unexpected text before the first path: {line.strip()[:80]}')
            continue
        blocks[-1].append((number, line))
    if not blocks:
        raise Failure(f'{path}: no paths in the report')
    return [parse_path(path, block, port_loads) for block in blocks]


def entry_kind(line):
    match = DRIVER.match(line)
    if match:
        return {'kind': 'driver', 'delay': float(match[4]), 'time': float(match[5]),
                'name': match[6], 'cell': match[7]}
    match = LOAD.match(line)
    if match:
        return {'kind': 'load', 'delay': float(match[2]), 'time': float(match[3]),
                'name': match[4], 'cell': match[5]}
    match = EXTERNAL.match(line)
    if match:
        return {'kind': 'external', 'delay': float(match[1]), 'time': float(match[2]), 'name': 'input external delay'}
    match = LABEL.match(line)
    if match:
        return {'kind': 'label', 'delay': float(match[1]), 'time': float(match[2]), 'name': match[3].strip()}
    return None


def parse_path(path, block, port_loads):
    where = f'{path}:{block[0][0]}'
    head = {}
    arrival, required = [], []
    totals = {}
    slack = None
    state = 'head'
    last_key = None
    for number, line in block:
        text = line.strip()
        if state == 'head':
            if line.startswith(('Startpoint: ', 'Endpoint: ')):
                last_key, _, value = line.partition(': ')
                name, _, note = value.partition(' ')
                head[last_key] = name
                head[last_key + ' note'] = note.strip()
            elif text.startswith('(') and last_key:
                head[last_key + ' note'] = text
            elif line.startswith('Path Group: '):
                head['group'] = line.partition(': ')[2].strip()
            elif line.startswith('Path Type: '):
                head['type'] = line.partition(': ')[2].strip()
            elif text.startswith('Fanout') or not text:
                pass
            elif set(text) == {'-'}:
                state = 'arrival'
            else:
                raise Failure(f'{path}:{number}: unparsed header line: {text[:80]}')
        elif state in ('arrival', 'required'):
            match = TOTAL.match(line)
            if match:
                totals[match[2]] = float(match[1])
                state = 'required' if state == 'arrival' else 'summary'
                continue
            if not text:
                continue
            entry = entry_kind(line)
            if entry is None:
                raise Failure(f'{path}:{number}: unparsed path line: {text[:80]}')
            entry['line'] = number
            (arrival if state == 'arrival' else required).append(entry)
        elif state == 'summary':
            match = SLACK.match(line)
            if match:
                slack = float(match[1])
                state = 'tail'
            elif not (TOTAL.match(line) or set(text) == {'-'}):
                raise Failure(f'{path}:{number}: unparsed summary line: {text[:80]}')
        else:
            if text and text != 'Time Borrowing Information' and set(text) != {'-'} and not BORROW.match(text):
                raise Failure(f'{path}:{number}: unparsed line after the slack: {text[:80]}')
    for key in ('Startpoint', 'Endpoint', 'group', 'type'):
        if key not in head:
            raise Failure(f'{where}: path without its {key} line')
    if slack is None:
        raise Failure(f'{where}: path cut short, no slack line (truncated report?)')
    if head['type'] not in ('max', 'min'):
        raise Failure(f'{where}: path type {head["type"]} unknown')
    return analyse(where, head, arrival, required, totals, slack, port_loads)


def analyse(where, head, arrival, required, totals, slack, port_loads):
    side = head['type']
    start, end = head['Startpoint'], head['Endpoint']

    # launch clock and the start of the data
    launch_edge = next((e for e in arrival if e['kind'] == 'label' and EDGE.match(e['name'])), None)
    data_from = None
    launch_latency = None
    for index, entry in enumerate(arrival):
        if entry['kind'] == 'label' and NETWORK.match(entry['name']):
            launch_latency = entry['time'] - launch_edge['time']
            data_from = index + 1
            following = arrival[index + 1] if index + 1 < len(arrival) else None
            if following and following['kind'] == 'load' and following['name'].startswith(start + '/'):
                data_from = index + 2
            break
        if entry['kind'] == 'external' or (entry['kind'] != 'label' and entry['name'] == start):
            data_from = index
            if launch_edge and index > 0:
                launch_latency = arrival[index - 1]['time'] - launch_edge['time']
            break
        if entry['kind'] == 'load' and entry['name'].startswith(start + '/'):
            data_from = index + 1
            if launch_edge:
                launch_latency = entry['time'] - launch_edge['time']
            break
    # Some input-port paths jump from the launch clock straight to the port's
    # first cell, with the input delay and its reference clock only in the time
    # column. The layout names that cell, and the jump is kept apart from it.
    lumped = False
    if data_from is None and start in port_loads:
        for index, entry in enumerate(arrival):
            if entry['kind'] == 'driver' and entry['name'].rsplit('/', 1)[0] in port_loads[start]:
                data_from = index
                lumped = True
                if launch_edge:
                    launch_latency = arrival[index - 1]['time'] - launch_edge['time']
                break
    if data_from is None:
        raise Failure(f'{where}: cannot find where the data path of {start} begins')
    data = arrival[data_from:]
    if not data or data[-1]['kind'] != 'load':
        raise Failure(f'{where}: the data path does not end on an input pin')
    origin = arrival[data_from - 1]['time'] if data_from > 0 else 0.0

    parts = Counter()
    stages = 0
    hold_cells = []
    largest = None
    nets_shown = 0
    previous = origin
    for position, entry in enumerate(data):
        kind = entry['kind']
        step = entry['time'] - previous
        previous = entry['time']
        if lumped and position == 0:
            parts['lumped'] += step - entry['delay']
        elif not close(step, entry['delay']):
            raise Failure(f'{where}: line {entry["line"]}: increment {entry["delay"]} against times {step:.4f} apart')
        if kind == 'external':
            parts['input external delay'] += entry['delay']
        elif kind == 'label':
            if entry['name'] != 'time given to startpoint':
                raise Failure(f'{where}: line {entry["line"]}: {entry["name"]} inside the data path')
            parts['time given to startpoint'] += entry['delay']
        elif kind == 'load':
            parts['nets'] += entry['delay']
            nets_shown += 1
        elif entry['cell'] == 'in':
            parts['nets'] += entry['delay']
        else:
            instance = entry['name'].rsplit('/', 1)[0]
            if largest is None or entry['delay'] > largest['delay']:
                largest = entry
            if instance == start:
                parts['launch'] += entry['delay']
            elif is_hold_cell(instance, entry['cell']):
                parts['hold cells'] += entry['delay']
                hold_cells.append(instance)
            else:
                parts['cells'] += entry['delay']
                stages += 1
    arrival_time = totals.get('data arrival time')
    if arrival_time is None or not close(arrival_time, arrival[-1]['time']):
        raise Failure(f'{where}: data arrival time does not match the last arrival line')
    if not close(origin + sum(parts.values()), arrival_time, len(data)):
        raise Failure(f'{where}: the data path increments do not add up to the arrival time')

    # capture clock and the check
    capture_edge = next((e for e in required if e['kind'] == 'label' and EDGE.match(e['name'])), None)
    capture_latency = None
    adjustments = Counter()
    budget = None
    capture_pin = None
    for entry in required:
        name = entry['name']
        if entry['kind'] in ('driver', 'load'):
            capture_pin = entry
        elif EDGE.match(name) or name == 'clock source latency':
            continue
        elif NETWORK.match(name):
            capture_pin = entry
        elif name in ('max_delay', 'min_delay'):
            budget = entry['time']
        elif name in ADJUSTMENTS:
            adjustments[name] += entry['delay']
        else:
            raise Failure(f'{where}: line {entry["line"]}: unknown line {name} in the required time')
    if capture_edge:
        last = capture_pin or next(e for e in required if e['name'] == 'clock source latency')
        capture_latency = last['time'] - capture_edge['time']
    required_time = totals.get('data required time')
    if required_time is None or not close(required_time, required[-1]['time']):
        raise Failure(f'{where}: data required time does not match the last required line')
    expected = required_time - arrival_time if side == 'max' else arrival_time - required_time
    if not close(expected, slack, 2):
        raise Failure(f'{where}: slack {slack} is not the difference of required and arrival times')

    launch_clock = launch_edge and EDGE.match(launch_edge['name'])[1]
    capture_clock = capture_edge and EDGE.match(capture_edge['name'])[1]
    if not launch_clock:
        found = CLOCKED.search(head['Startpoint note'])
        launch_clock = found and (found[1] or found[2])
    if not capture_clock:
        found = CLOCKED.search(head['Endpoint note'])
        capture_clock = found and (found[1] or found[2])
    note = head['Endpoint note']
    if head['group'] == 'path delay':
        check = 'max_delay' if side == 'max' else 'min_delay'
    elif 'recovery check' in note:
        check = 'recovery'
    elif 'removal check' in note:
        check = 'removal'
    elif 'output port' in note:
        check = 'output ' + ('setup' if side == 'max' else 'hold')
    elif 'latch' in note:
        check = 'latch ' + ('setup' if side == 'max' else 'hold')
    else:
        check = 'setup' if side == 'max' else 'hold'

    return {
        'where': where, 'side': side, 'check': check, 'group': head['group'], 'slack': slack,
        'start': start, 'end': end, 'end_pin': data[-1]['name'], 'end_cell': data[-1]['cell'],
        'start_cell': next((e['cell'] for e in data if e['kind'] == 'driver'
                            and e['name'].rsplit('/', 1)[0] == start), None),
        'launch_clock': launch_clock or 'none', 'capture_clock': capture_clock or 'none',
        'launch_edge': launch_edge['time'] if launch_edge else None,
        'capture_edge': capture_edge['time'] if capture_edge else None,
        'launch_latency': launch_latency, 'capture_latency': capture_latency,
        'parts': parts, 'stages': stages, 'nets_shown': nets_shown, 'hold_cells': hold_cells,
        'largest': largest, 'adjustments': adjustments, 'budget': budget, 'lumped': lumped,
        'launch_pin': arrival[data_from - 1]['name'] if data_from > 0 and arrival[data_from - 1]['kind'] == 'load'
        else None,
        'capture_pin': capture_pin['name'] if capture_pin and capture_pin['kind'] == 'load' else None,
    }


def terms(path):
    # signed terms that add up to the slack, the costs being the negative ones
    side = 1 if path['side'] == 'max' else -1
    parts, adjust = path['parts'], path['adjustments']
    sram_start = path['start_cell'] and MACRO_MASTER.match(path['start_cell'])
    sram_end = MACRO_MASTER.match(path['end_cell'])
    names = {
        'launch': 'SRAM clock-to-output' if sram_start else 'launch clock-to-output',
        'cells': 'data cells', 'hold cells': 'hold cells', 'nets': 'data nets',
        'input external delay': 'input external delay', 'time given to startpoint': 'latch borrow at start',
        'lumped': 'input delay with its reference clock',
    }
    result = {}
    for key, value in parts.items():
        result[names[key]] = -side * value
    for key, value in adjust.items():
        label = key
        if key.startswith('library ') and sram_end:
            label = 'SRAM ' + key[len('library '):]
        result[label] = side * value
    if path['budget'] is not None:
        result['path delay limit'] = side * path['budget']
    elif path['capture_edge'] is not None and path['launch_edge'] is not None:
        result['clock edges'] = side * (path['capture_edge'] - path['launch_edge'])
    if path['lumped'] and path['capture_latency'] is not None:
        result['capture clock latency'] = side * path['capture_latency']
        result['launch clock shown'] = -side * (path['launch_latency'] or 0.0)
    elif path['launch_latency'] is not None and path['capture_latency'] is not None:
        result['clock skew'] = side * (path['capture_latency'] - path['launch_latency'])
    total = sum(result.values())
    if not close(total, path['slack'], 40):
        raise Failure(f'{path["where"]}: the terms add up to {total:.4f}, not to the slack {path["slack"]:.4f}')
    return result


def choose(paths):
    ranked = sorted(paths, key=lambda p: p['slack'])
    chosen, seen, skipped = [], set(), 0
    for path in ranked:
        bus = bus_of(path['end'])
        if bus in seen:
            skipped += 1
            continue
        seen.add(bus)
        chosen.append(path)
        if len(chosen) == 3:
            break
    filled = 0
    for path in ranked:
        if len(chosen) == 3:
            break
        if path not in chosen:
            chosen.append(path)
            filled += 1
    return chosen, skipped, filled


def endpoint_slacks(table, side):
    if not os.path.isfile(table):
        raise Failure(f'missing endpoint table {table}')
    result = []
    with open(table) as stream:
        for line in stream:
            if not line.startswith('slack\t'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 7:
                raise Failure(f'{table}: unparsed slack line: {line.strip()[:80]}')
            if fields[1] == side:
                pin = fields[5]
                instance = pin.rsplit('/', 1)[0] if fields[3] == '0' else pin
                result.append((float(fields[4]), instance, pin))
    if not result:
        raise Failure(f'{table}: no {side} slack lines')
    return sorted(result)


def format_path(rank, path, out):
    skew = None
    if path['launch_latency'] is not None and path['capture_latency'] is not None:
        skew = path['capture_latency'] - path['launch_latency']
    parts = path['parts']
    out.append(f'  {rank}. slack {path["slack"]:.4f} ns, {path["check"]}, '
               f'{path["launch_clock"]} to {path["capture_clock"]} (group {path["group"]})')
    out.append(f'     from {path["start"]}')
    out.append(f'     to   {path["end_pin"]}')
    if path['lumped']:
        shown = path['launch_latency'] or 0.0
        out.append(f'     clock: launch shown only to {shown:.3f}, the input delay and its reference clock are one '
                   f'step of the report; capture {path["capture_latency"]:.3f}')
    elif skew is None:
        out.append('     clock: latency not part of the check (path delay limit '
                   f'{path["budget"]:.3f} ns)' if path['budget'] is not None else '     clock: none')
    else:
        crpr = path['adjustments'].get('clock reconvergence pessimism', 0.0)
        launch = f'launch {path["launch_latency"]:.3f}'
        if path['launch_pin'] and not path['launch_pin'].startswith(path['start'] + '/'):
            launch += f' at reference pin {path["launch_pin"]}'
        capture = f'capture {path["capture_latency"]:.3f}'
        if path['capture_pin'] and not path['capture_pin'].startswith(path['end'] + '/'):
            capture += f' at reference pin {path["capture_pin"]}'
        out.append(f'     clock: {launch}, {capture}, skew {skew:+.3f}, pessimism removed {abs(crpr):.3f}')
    data = sum(parts.values())
    pieces = []
    if parts.get('lumped'):
        pieces.append(f'input delay with reference clock {parts["lumped"]:.3f}')
    if parts.get('input external delay'):
        pieces.append(f'input delay {parts["input external delay"]:.3f}')
    if 'launch' in parts:
        pieces.append(f'clock-to-output {parts["launch"]:.3f}')
    pieces.append(f'cells {parts.get("cells", 0.0):.3f} in {path["stages"]} stage{"" if path["stages"] == 1 else "s"}')
    pieces.append(f'nets {parts.get("nets", 0.0):.3f} ({path["nets_shown"]} shown)')
    pieces.append(f'hold cells {len(path["hold_cells"])} ({parts.get("hold cells", 0.0):.3f})')
    out.append(f'     data {data:.3f} ns: ' + ', '.join(pieces))
    largest = path['largest']
    if largest:
        out.append(f'     largest cell delay: {largest["name"]} ({largest["cell"]}) {largest["delay"]:.3f}')
    costs = {name: -value for name, value in terms(path).items() if value < 0}
    total = sum(costs.values())
    if path['lumped']:
        out.append('     dominant: not named, because the launch clock latency is inside the input delay step')
    elif total > 0:
        name = max(costs, key=costs.get)
        out.append(f'     dominant: {name} {costs[name]:.3f} ns, {100 * costs[name] / total:.0f}% of '
                   f'{total:.3f} ns of costs')
    else:
        out.append('     dominant: no term costs slack')


def timing_section(signoff, modes, corners, figures, port_loads, out):
    out.append('Worst paths')
    out.append('')
    out.append('Every check of setup.rpt is ranked together (setup, recovery, output, latch, path delay), and '
               'likewise for hold.rpt. The path reports show output pins only, so each cell delay below includes '
               'the net into that cell, and only the net into the endpoint is shown on its own (nets). The dominant '
               'term is the largest of the terms that reduce slack: for setup the data path parts, negative skew, '
               'uncertainty and the library or external times, for hold the positive skew, uncertainty and hold '
               'time.')
    out.append('')
    for mode in modes:
        mode_dir = os.path.join(signoff, 'timing', mode)
        if not os.path.isdir(mode_dir):
            raise Failure(f'mode {mode} missing from {signoff}/timing')
        for side, word, corner in (('max', 'setup', corners[0]), ('min', 'hold', corners[1])):
            folder = os.path.join(mode_dir, corner)
            if not os.path.isdir(folder):
                raise Failure(f'corner {corner} of mode {mode} missing from {signoff}/timing')
            report = os.path.join(folder, f'{word}.rpt')
            paths = read_paths(report, port_loads)
            wrong = [p for p in paths if p['side'] != side]
            if wrong:
                raise Failure(f'{wrong[0]["where"]}: a {wrong[0]["side"]} path in {word}.rpt')
            key = f'{word}_slack_{mode}_{corner}_ns'
            if key not in figures:
                raise Failure(f'report.json has no figure {key}')
            worst = min(p['slack'] for p in paths)
            if not close(worst, figures[key]):
                raise Failure(f'{report}: worst path {worst:.4f} ns, but report.json gives {figures[key]} ns')
            chosen, skipped, filled = choose(paths)
            groups = len({p['group'] for p in paths})
            out.append(f'{mode} {word} at {corner} ({word}.rpt: {len(paths)} paths in {groups} groups, '
                       f'worst {worst:.4f} ns, report.json {figures[key]:.4f} ns)')
            for rank, path in enumerate(chosen, 1):
                format_path(rank, path, out)
            note = f'  one path per register bus; {skipped} worse-ranked paths on buses already shown were passed over'
            if filled:
                note += f'; {filled} repeated bus(es) only because the report holds no other'
            out.append(note)

            # the timer's own endpoint table, for endpoints the report leaves out
            table = endpoint_slacks(os.path.join(folder, 'sta.tsv'), side)
            worst_buses = []
            for value, instance, pin in table:
                if bus_of(instance) not in {bus_of(i) for _, i, _ in worst_buses}:
                    worst_buses.append((value, instance, pin))
                if len(worst_buses) == 3:
                    break
            chosen_buses = {bus_of(p['end']) for p in chosen}
            absent = [f'{pin} ({value:.4f})' for value, instance, pin in worst_buses
                      if bus_of(instance) not in chosen_buses]
            if absent:
                out.append(f'  by the endpoint table (sta.tsv), the report leaves out {" and ".join(absent)}, '
                           f'among the three worst buses; {word}.rpt has no path for them')
            else:
                out.append('  the endpoint table (sta.tsv) gives the same three worst buses')
            out.append('')


# layout walk

def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f'missing DEF {path}')
    masters = {}
    nets = {}
    section = None
    collecting = False
    current = None
    connection = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
    with open(path) as stream:
        for line in stream:
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components':
                text = line.lstrip()
                if text.startswith('- '):
                    fields = text.split()
                    masters[fields[1].replace('\\', '')] = fields[2]
            elif section == 'nets':
                text = line.lstrip()
                if text.startswith('- '):
                    name = text.split()[1]
                    current = name.replace('\\', '')
                    nets[current] = []
                    text = text[2 + len(name):]
                    collecting = True
                elif not collecting:
                    continue
                cut = re.search(r'(^|\s)[+;]', text)
                if cut:
                    text = text[:cut.start()]
                    collecting = False
                for instance, pin in connection.findall(text):
                    nets[current].append((instance.replace('\\', ''), pin.replace('\\', '')))
    if not masters or not nets:
        raise Failure(f'{path}: no COMPONENTS or NETS section')
    return masters, nets


def read_crossings(path):
    if not os.path.isfile(path):
        raise Failure(f'missing crossing table {path}')
    targets = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header[:6] != ['mode', 'from', 'clock', 'to', 'clock', 'entry']:
            raise Failure(f'{path}: unexpected header {header}')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 6:
                raise Failure(f'{path}:{number}: unparsed line')
            targets.setdefault(fields[3], fields[5].split('/')[0])
    if not targets:
        raise Failure(f'{path}: no crossings')
    return targets


CROSSING_KINDS = {'synchroniser': 'synchronizer first stages', 'reset': 'reset synchronizers',
                  'qualified': 'qualified registers (configuration, EDAC)', 'other': 'other listed crossings'}
SRAM_PINS = [('DIN', 'data in (DIN)'), ('BM', 'bit mask (BM)'), ('ADDR', 'address (ADDR)')]


def classify(instance, pin, masters, crossings):
    if instance == 'PIN':
        return 'other', f'output port {BIT.sub("[]", pin)}'
    master = masters[instance]
    if MACRO_MASTER.match(master):
        family = BIT.sub('', pin)
        if '_BIST_' in family:
            return 'SRAM inputs', 'BIST inputs'
        for suffix, label in SRAM_PINS:
            if family.endswith('_' + suffix):
                return 'SRAM inputs', label
        return 'SRAM inputs', 'controls (MEN, WEN, REN)'
    if pin == 'SCD':
        return 'scan', 'scan data input (SCD)'
    if instance.startswith('scan_lockup_') or master.startswith('sg13g2_dllrq'):
        return 'scan', f'lockup latch ({pin})'
    register = instance.split('$')[0].replace('/', '.')
    if register in crossings and pin not in ('SCE', 'CLK'):
        return 'crossings', CROSSING_KINDS.get(crossings[register], crossings[register])
    if 'sync_stage1' in instance and pin not in ('SCE', 'CLK'):
        return 'crossings', 'sync_stage1 by name, not in the table'
    if master.startswith(('sg13g2_sdf', 'sg13g2_df')):
        return 'other', f'{bus_of(instance)} {pin}'
    return 'other', 'logic gate inputs'


ORDER = ['SRAM inputs', 'crossings', 'scan', 'other']


def hold_section(def_path, masters, nets, crossings_path, budget, out):
    crossings = read_crossings(crossings_path)
    holds = {name: master for name, master in masters.items() if is_hold_cell(name, master)}
    named_other = sorted(n for n, m in masters.items() if HOLD_NAME.match(n) and n not in holds)
    spare_delay = sorted(n for n, m in masters.items() if DELAY_MASTER.match(m) and n.startswith(SPARE_PREFIX))
    unnamed_delay = sorted(n for n, m in masters.items()
                           if DELAY_MASTER.match(m) and n not in holds and not n.startswith(SPARE_PREFIX))
    if not holds:
        raise Failure(f'{def_path}: no hold cells by the rule')

    # hold cells and plain buffers or inverters are walked through
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            passing = instance in holds or (instance in masters and PASSING.match(masters[instance]))
            if passing and pin in ('X', 'Y'):
                if instance in output_net:
                    raise Failure(f'{def_path}: {instance}/{pin} on two nets')
                output_net[instance] = net
    missing = sorted(set(holds) - set(output_net))
    if missing:
        raise Failure(f'{def_path}: hold cell {missing[0]} drives no net ({len(missing)} such)')

    ends = {}
    buffered = set()

    def walk(cell, trail):
        if cell in ends:
            return ends[cell]
        if cell in trail:
            raise Failure(f'{def_path}: a loop of hold cells and buffers through {cell}')
        found = set()
        for instance, pin in nets[output_net[cell]]:
            if instance == cell:
                continue
            if instance != 'PIN' and instance not in masters:
                raise Failure(f'{def_path}: net {output_net[cell]} reaches unknown instance {instance}')
            if instance in output_net and pin == 'A':
                found |= walk(instance, trail | {cell})
                if instance not in holds or instance in buffered:
                    buffered.add(cell)
            else:
                found.add((instance, pin))
        if not found:
            raise Failure(f'{def_path}: {cell} drives nothing')
        ends[cell] = found
        return found

    types = sorted(set(holds.values()), key=lambda m: (not m.startswith('sg13g2_dlygate'), m))
    table = defaultdict(Counter)
    endpoints = defaultdict(set)
    mixed = Counter()
    per_sram_pin = Counter()
    for cell, master in holds.items():
        reached = walk(cell, frozenset())
        classes = defaultdict(Counter)
        for instance, pin in sorted(reached):
            group, subgroup = classify(instance, pin, masters, crossings)
            classes[group][subgroup] += 1
            endpoints[(group, subgroup)].add((instance, pin))
            if group == 'SRAM inputs':
                per_sram_pin[(instance, pin)] += 1
        if len(classes) > 1:
            mixed[' and '.join(sorted(classes, key=ORDER.index))] += 1
        group = min(classes, key=ORDER.index)
        subgroup = min(classes[group], key=lambda name: (-classes[group][name], name))
        table[(group, subgroup)][master] += 1

    short = {m: m.replace('sg13g2_', '').replace('dlygate4', '').replace('_1', '') if 'dlygate' in m
             else m.replace('sg13g2_', '') for m in types}
    width = 46
    out.append(f'Hold cells in {def_path}')
    out.append('')
    out.append('A hold cell is an instance named hold<N> or eco_hold<N> (the names the repair gives) of a delay '
               'cell sg13g2_dlygate4sd1_1, sd2_1 or sd3_1 or a buffer sg13g2_buf_<N>.')
    out.append(f'Delay cells under other names: {len(unnamed_delay)}. '
               f'Cells named like hold cells but of another type: {len(named_other)}. '
               f'Spare delay cells ({SPARE_PREFIX}*, inputs tied, counted as no hold cell): {len(spare_delay)}.')
    out.append('Each cell is followed forward through the hold cells, plain buffers and inverters it drives to '
               'the pins it finally drives (pins in the table). A cell that reaches several classes is counted once, '
               'in the first of SRAM inputs, crossings, scan, other, and within its class under the group it reaches '
               'most often.')
    if mixed:
        out.append(f'Cells reaching several classes: {sum(mixed.values())} ('
                   + ', '.join(f'{name} {count}' for name, count in mixed.most_common()) + ').')
    out.append(f'Cells whose walk passes a plain buffer or inverter: {len(buffered & set(holds))}.')
    out.append('')
    header = f'{"group":<{width}}' + ''.join(f'{short[m]:>8}' for m in types) + f'{"cells":>8}{"pins":>7}'
    out.append(header)
    grand = Counter()
    for group in ORDER:
        rows = sorted((key for key in table if key[0] == group), key=lambda k: -sum(table[k].values()))
        subtotal = Counter()
        for key in rows:
            subtotal.update(table[key])
        pins = sum(len(endpoints[key]) for key in endpoints if key[0] == group)
        out.append(f'{group:<{width}}' + ''.join(f'{subtotal[m]:>8}' for m in types)
                   + f'{sum(subtotal.values()):>8}{pins:>7}')
        for key in rows:
            label = '  ' + key[1]
            out.append(f'{label[:width]:<{width}}' + ''.join(f'{table[key][m]:>8}' for m in types)
                       + f'{sum(table[key].values()):>8}{len(endpoints[key]):>7}')
        grand.update(subtotal)
    out.append(f'{"total":<{width}}' + ''.join(f'{grand[m]:>8}' for m in types) + f'{sum(grand.values()):>8}')
    out.append('')
    total = sum(grand.values())
    sram = sum(sum(table[k].values()) for k in table if k[0] == 'SRAM inputs')
    if per_sram_pin:
        depth = Counter(per_sram_pin.values())
        spread = ', '.join(f'{count} with {cells}' for cells, count in sorted(depth.items()))
        out.append(f'SRAM input pins behind hold cells: {len(per_sram_pin)}. By the number of hold cells ahead of '
                   f'each pin (in series, or common to several pins): {spread}.')
    out.append(f'The design review (DR-5) budgets about {budget} cells, two per active SRAM input. The layout holds '
               f'{total} ({total - budget:+d}, {100 * (total - budget) / budget:+.0f}%), of which {sram} protect '
               f'SRAM inputs and {total - sram} other endpoints.')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--modes', required=True)
    parser.add_argument('--setup-corner', required=True)
    parser.add_argument('--hold-corner', required=True)
    parser.add_argument('--budget', type=int, required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        summary = os.path.join(options.signoff, 'report.json')
        if not os.path.isfile(summary):
            raise Failure(f'missing {summary}')
        with open(summary) as stream:
            run = json.load(stream)
        recorded = run.get('inputs', {}).get('build/layout/final.def')
        if recorded is None:
            raise Failure(f'{summary} records no layout')
        if not os.path.isfile(options.def_path):
            raise Failure(f'missing DEF {options.def_path}')
        digest = hashlib.sha256()
        with open(options.def_path, 'rb') as stream:
            for chunk in iter(lambda: stream.read(1 << 22), b''):
                digest.update(chunk)
        if digest.hexdigest() != recorded:
            raise Failure(f'{options.def_path} is not the layout sign-off read (sha256 differs from report.json)')
        modes = options.modes.split()
        if not modes:
            raise Failure('no modes given')

        out = [f'Closure report of {options.signoff}',
               '',
               f'Sign-off verdict {run.get("verdict")}, version {run.get("version")}. Layout {options.def_path} '
               'is the one sign-off read (sha256 as in report.json).',
               f'Modes {", ".join(modes)}. Setup paths are from {options.setup_corner}, hold paths from '
               f'{options.hold_corner}. Times in ns.',
               '']
        masters, nets = read_def(options.def_path)
        port_loads = {}
        for pins in nets.values():
            ports = [pin for instance, pin in pins if instance == 'PIN']
            for port in ports:
                port_loads[port] = {instance for instance, _ in pins if instance != 'PIN'}
        timing_section(options.signoff, modes, (options.setup_corner, options.hold_corner),
                       run.get('figures', {}), port_loads, out)
        hold_section(options.def_path, masters, nets, os.path.join(options.signoff, 'crossings', 'crossings.tsv'),
                     options.budget, out)
    except Failure as failure:
        print(f'closure_report: FAIL {failure}', file=sys.stderr)
        return 1
    with open(options.out, 'w') as stream:
        stream.write('\n'.join(out) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
