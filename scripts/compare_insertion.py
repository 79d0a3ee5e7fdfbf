import argparse
import re
import sys

LINE = re.compile(r"^Clock insertion: (\S+) ([0-9.]+) ns at (\S+)$")


# INSERTION DELAYS
def insertion(paths):
    delays = {}
    for path in paths:
        found = 0
        for line in open(path):
            match = LINE.match(line.strip())
            if match:
                clock, delay, corner = match.groups()
                delays[(clock, corner)] = float(delay)
                found += 1
        if found == 0:
            raise SystemExit(f"{path}: no clock insertion line")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", action="append", required=True)
    parser.add_argument("--final", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.0)
    args = parser.parse_args()

    start = insertion(args.start)
    final = insertion(args.final)
    if set(start) != set(final):
        raise SystemExit(f"clocks and corners differ: {sorted(set(start) ^ set(final))}")

    moved = 0
    print(f"{'clock':9} {'corner':6} {'start':>8} {'final':>8} {'change':>8}")
    for clock, corner in sorted(start):
        change = final[(clock, corner)] - start[(clock, corner)]
        flag = "" if abs(change) <= args.tolerance + 1e-9 else "  moved"
        moved += bool(flag)
        print(f"{clock:9} {corner:6} {start[(clock, corner)]:8.3f} {final[(clock, corner)]:8.3f} {change:+8.3f}{flag}")
    if moved:
        print(f"Insertion check: FAIL ({moved} insertion delays moved by more than {args.tolerance:.3f} ns)")
        return 1
    print(f"Insertion check: PASS (every insertion delay within {args.tolerance:.3f} ns of the start)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
