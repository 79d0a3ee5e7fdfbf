#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^slack (\{[^}]+\}|\S+) (setup|hold) (\S+) (-?[0-9.]+)$")


# PORT SLACKS
# The flat view check writes each port's setup and hold slack against its
# budget, timed on the whole netlist with its parasitics.
def slacks(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text.startswith("slack "):
            continue
        match = LINE.match(text)
        if not match:
            raise SystemExit(f"{path}:{number}: unparsed line: {text}")
        port, check, clock, value = match.groups()
        found[(port.strip("{}"), check, clock)] = float(value)
    if not found:
        raise SystemExit(f"{path}: no port slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    start = slacks(args.start)
    final = slacks(args.final)
    if set(start) != set(final):
        print(f"Port timing {args.corner}: FAIL (ports differ: {sorted(set(start) ^ set(final))[:5]})")
        return 1
    changes = sorted(((final[key] - start[key], key) for key in start), key=lambda item: -abs(item[0]))
    moved = [(change, key) for change, key in changes if abs(change) > args.tolerance + 1e-9]
    change, key = changes[0]
    print(f"{args.corner}: {len(start)} port checks, largest change {change * 1000:+.1f} ps ({key[0]} {key[1]})")
    for change, key in moved:
        print(f"  {key[0]} {key[1]} {key[2]}: {start[key]:.4f} -> {final[key]:.4f} ns")
    if moved:
        print(f"Port timing {args.corner}: FAIL ({len(moved)} port checks moved by more than {args.tolerance * 1000:.1f} ps)")
        return 1
    print(f"Port timing {args.corner}: PASS (every port check within {args.tolerance * 1000:.1f} ps of the start)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
