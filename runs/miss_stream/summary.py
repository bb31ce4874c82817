"""Range of each phase of the miss_stream runs over their seeds, per TRACKER_ENTRIES."""
import collections
import glob
import re
import sys

PHASE = re.compile(r'STREAM (.*): (\d+) entries, 25 rounds in (\d+) cycles, ([\d.]+) cycles a round, '
                   r'([\d.]+) bytes per cycle, ([\d.]+) per entry')
PHASES = 6


def main(build):
    rows = collections.defaultdict(list)
    for size in (12, 16, 20, 24):
        logs = sorted(glob.glob(f'{build}/e{size}/seed*.log'))
        if not logs:
            sys.exit(f'MISS STREAM FAILED: no run at {size} entries')
        for log in logs:
            text = open(log).read()
            found = PHASE.findall(text)
            if 'BENCH PASS' not in text or len(found) != PHASES:
                sys.exit(f'MISS STREAM FAILED: {log} did not pass with {PHASES} phases')
            for name, entries, _, cycles, _, per_entry in found:
                if int(entries) != size:
                    sys.exit(f'MISS STREAM FAILED: {log} ran with {entries} entries')
                rows[(size, name)].append((float(per_entry), float(cycles)))
    for (size, name), runs in sorted(rows.items()):
        per_entry = [r[0] for r in runs]
        cycles = [r[1] for r in runs]
        print(f'{size:3d} {name:48s} {min(per_entry):.4f} to {max(per_entry):.4f} per entry, '
              f'{min(cycles):.1f} to {max(cycles):.1f} cycles a round, {len(runs)} seeds')


if __name__ == '__main__':
    main(sys.argv[1])
