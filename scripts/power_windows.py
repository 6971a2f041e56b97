#!/usr/bin/env python3
"""Checks that a configuration's power window lies on the steady frames of its mode.

usage: power_windows.py CONFIG FRAMES [--from-ns T --to-ns T]
       power_windows.py CONFIG --run ACTIVITY_DIR FRAMES

With --run, the workload of sign-off's activity folder is run again with
+progress, and its output is written to FRAMES before the check. The window
is [power] from_ns and to_ns of CONFIG, or the times given.
"""
import argparse
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

# The bench measures full-rate throughput from the end of frame 0 to the end
# of frame 3 on the west port, and half-rate throughput from the end of frame
# 5 to the end of frame 8, after the drain and the rate switch.
STEADY_FRAMES = {'func_hi': (0, 3), 'func_lo': (5, 8)}
# the window must cover this share of the steady frames
MINIMUM_SHARE = 0.9
FRAME_IN = re.compile(r'^(\d+\.\d+) ns: frame (\d+) in$')
SWITCH = re.compile(r'^(\d+\.\d+) ns: (ENABLE cleared|idle) with (\d+) frames in, (\d+) out$')


class Failure(Exception):
    pass


def power_settings(config):
    settings = tomllib.loads(Path(config).read_text())
    power = dict(settings.get('power', {}))
    includes = settings.get('include', [])
    if isinstance(includes, str):
        includes = [includes]
    for include in includes:
        for key, value in power_settings(include).items():
            power.setdefault(key, value)
    return power


def mode_of(config, power):
    if 'mode' in power:
        return power['mode']
    modes = tomllib.loads(Path(config).read_text()).get('mode', [])
    if not modes:
        raise Failure(f'{config}: no [power] mode and no [[mode]]')
    return modes[0]['name']


def run_workload(activity, frames):
    command_file = Path(activity) / 'run.log.cmd'
    if not command_file.is_file():
        raise Failure(f'{command_file} is missing')
    words = shlex.split(command_file.read_text())
    if '&&' not in words:
        raise Failure(f'{command_file}: unparsed command')
    folder = words[words.index('&&') - 1]
    program = words[words.index('&&') + 1:]
    counts = [word for word in program if word.startswith('+so_counts=')]
    if len(counts) != 1:
        raise Failure(f'{command_file}: no single counts file')
    scratch = Path(frames).with_suffix('.counts')
    program[program.index(counts[0])] = f'+so_counts={scratch}'
    result = subprocess.run(program + ['+progress'], cwd=folder, capture_output=True, text=True, timeout=1800)
    Path(frames).write_text(result.stdout)
    if result.returncode != 0 or 'BENCH PASS' not in result.stdout:
        raise Failure(f'the workload did not pass again with +progress (status {result.returncode}), see {frames}')


def frame_times(frames):
    times = {}
    switches = []
    for line in Path(frames).read_text().splitlines():
        match = FRAME_IN.match(line)
        if match:
            times[int(match.group(2))] = float(match.group(1))
        match = SWITCH.match(line)
        if match:
            switches.append((float(match.group(1)), match.group(2), int(match.group(3))))
    return times, switches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('config')
    parser.add_argument('frames')
    parser.add_argument('--run')
    parser.add_argument('--from-ns', type=float)
    parser.add_argument('--to-ns', type=float)
    args = parser.parse_args()

    power = power_settings(args.config)
    mode = mode_of(args.config, power)
    if mode not in STEADY_FRAMES:
        raise Failure(f'{args.config}: no steady frames are defined for mode {mode}')
    start = args.from_ns if args.from_ns is not None else power.get('from_ns')
    end = args.to_ns if args.to_ns is not None else power.get('to_ns')
    if not isinstance(start, (int, float)) or not isinstance(end, (int, float)):
        raise Failure(f'{args.config}: [power] from_ns and to_ns must be times in ns')

    if args.run:
        run_workload(args.run, args.frames)
    times, switches = frame_times(args.frames)
    first, last = STEADY_FRAMES[mode]
    for frame in (first, last):
        if frame not in times:
            raise Failure(f'{args.frames}: no line for the end of frame {frame} on the west port')
    # the rate changes only while the datapath is stopped and drained
    stops = [time for time, kind, count in switches if kind == 'ENABLE cleared']
    if not stops:
        raise Failure(f'{args.frames}: no line for the datapath stop')
    if any(times[first] < stop < times[last] for stop in stops):
        raise Failure(f'{args.frames}: the datapath stops between frames {first} and {last}')

    steady = times[last] - times[first]
    share = (min(end, times[last]) - max(start, times[first])) / steady
    print(f'{mode}: steady frames {first} to {last} end at {times[first]:.3f} and {times[last]:.3f} ns; '
          f'window {start} to {end} ns, {share:.1%} of them')
    if start < times[first] or end > times[last]:
        raise Failure(f'the window {start} to {end} ns reaches outside the steady frames of {mode}')
    if share < MINIMUM_SHARE:
        raise Failure(f'the window covers {share:.1%} of the steady frames, less than {MINIMUM_SHARE:.0%}')
    print('power window: pass')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError, tomllib.TOMLDecodeError, subprocess.TimeoutExpired) as error:
        print(f'power window: FAIL: {error}')
        sys.exit(1)
