#!/usr/bin/env python3
"""Run a command and record the memory that it and its children have in use.

The command runs in the memory control group (version 1) that this script is started in, and the
group is read every few seconds while it runs. Memory in use is the group's anonymous and shared
memory (total_rss + total_shmem of memory.stat): the page cache, which the kernel gives back
under pressure, is left out. Each time the use grows past its last peak by the step given, a line
names the time and the largest processes, so that a peak can be tied to the step that made it.
At the end the script prints the peak, the group's limit and the kernel's out-of-memory kills,
and exits with the command's exit code. It stops with 3 before the command if the group cannot
be read.

    memory_peak.py --log FILE [--interval S] [--step GIB] [--group DIR] -- COMMAND ...
"""
import argparse
import os
import subprocess
import sys
import time

GIB = 1024 ** 3


def own_group():
    """The path of this process's version 1 memory control group."""
    with open('/proc/self/cgroup') as handle:
        for line in handle:
            _, controllers, path = line.rstrip('\n').split(':', 2)
            if 'memory' in controllers.split(','):
                return os.path.join('/sys/fs/cgroup/memory', path.lstrip('/'))
    raise RuntimeError('no memory control group in /proc/self/cgroup')


def read_stat(group):
    values = {}
    with open(os.path.join(group, 'memory.stat')) as handle:
        for line in handle:
            key, value = line.split()
            values[key] = int(value)
    for key in ('total_rss', 'total_shmem'):
        if key not in values:
            raise RuntimeError(f'{group}/memory.stat has no {key}')
    return values


def in_use(group):
    stat = read_stat(group)
    return stat['total_rss'] + stat['total_shmem']


def largest(group, count=3):
    """The largest processes of the group by resident memory: (GiB, pid, command line)."""
    found = []
    with open(os.path.join(group, 'cgroup.procs')) as handle:
        pids = [line.strip() for line in handle if line.strip()]
    for pid in pids:
        try:
            with open(f'/proc/{pid}/status') as handle:
                rss = next((int(line.split()[1]) * 1024 for line in handle if line.startswith('VmRSS:')), 0)
            with open(f'/proc/{pid}/cmdline', 'rb') as handle:
                command = handle.read().replace(b'\0', b' ').decode(errors='replace').strip()
        except (FileNotFoundError, ProcessLookupError):
            continue
        found.append((rss / GIB, pid, command[:100]))
    return sorted(found, reverse=True)[:count]


def oom_kills(group):
    with open(os.path.join(group, 'memory.oom_control')) as handle:
        for line in handle:
            key, value = line.split()
            if key == 'oom_kill':
                return int(value)
    raise RuntimeError(f'{group}/memory.oom_control has no oom_kill count')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--log', required=True, help='file for the peak lines')
    parser.add_argument('--interval', type=float, default=2.0, help='seconds between samples')
    parser.add_argument('--step', type=float, default=0.5, help='GiB of growth that writes a line')
    parser.add_argument('--group', help='the control group folder to read, if not this process\'s own')
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        parser.error('no command given')
    try:
        group = args.group or own_group()
        limit = int(open(os.path.join(group, 'memory.limit_in_bytes')).read())
        kills_before = oom_kills(group)
        in_use(group)
    except (OSError, RuntimeError, ValueError) as error:
        print(f'memory_peak: cannot read the memory control group: {error}', file=sys.stderr)
        return 3
    cpus = len(os.sched_getaffinity(0))
    limit_text = f'{limit / GIB:.1f} GiB' if limit < 2 ** 60 else 'none'
    start = time.time()
    peak, peak_time, peak_top, logged = 0, start, [], 0.0
    with open(args.log, 'w') as log:
        log.write(f'memory_peak: group {group}, limit {limit_text}, {cpus} CPUs, '
                  f'command: {" ".join(command)}\n')
        log.flush()
        child = subprocess.Popen(command)
        while child.poll() is None:
            now = time.time()
            try:
                use = in_use(group)
            except (OSError, RuntimeError) as error:
                log.write(f'memory_peak: sample failed: {error}\n')
                log.flush()
                time.sleep(args.interval)
                continue
            if use > peak:
                peak, peak_time = use, now
                peak_top = largest(group, 1)
            if use / GIB >= logged + args.step:
                logged = use / GIB
                stamp = time.strftime('%H:%M:%S', time.gmtime(now))
                top = '; '.join(f'{rss:.1f} GiB pid {pid} {cmd}' for rss, pid, cmd in largest(group))
                log.write(f'{stamp} +{(now - start) / 60:.1f} min in use {use / GIB:.1f} GiB: {top}\n')
                log.flush()
            time.sleep(args.interval)
        kills = oom_kills(group) - kills_before
        summary = (f'memory_peak: peak in use {peak / GIB:.1f} GiB at +{(peak_time - start) / 60:.1f} min '
                   f'of {(time.time() - start) / 60:.1f} min, largest process then '
                   + (f'{peak_top[0][0]:.1f} GiB ({peak_top[0][2][:60]})' if peak_top else 'none')
                   + f'; limit {limit_text}; '
                   f'{cpus} CPUs; out-of-memory kills {kills}; exit {child.returncode}')
        log.write(summary + '\n')
    print(summary)
    return child.returncode if child.returncode >= 0 else 128 - child.returncode


if __name__ == '__main__':
    sys.exit(main())
