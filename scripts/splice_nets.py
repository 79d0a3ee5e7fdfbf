import argparse
import re
import sys


# DEF SECTIONS
def section(lines, keyword, path):
    begin = next((i for i, line in enumerate(lines) if re.match(rf"^{keyword} \d+ ;$", line)), None)
    if begin is None:
        raise SystemExit(f"{path}: no {keyword} section")
    end = lines.index(f"END {keyword}", begin)
    statements = []
    current = []
    for line in lines[begin + 1:end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            words = current[0].split()
            if len(words) < 2 or words[0] != "-":
                raise SystemExit(f"{path}: unparsed {keyword} statement: {current[0]}")
            statements.append((words[1], current))
            current = []
    if current:
        raise SystemExit(f"{path}: {keyword} statement not closed: {current[0]}")
    return begin, end, statements


def pins(text):
    return set(re.findall(r"\( (\S+) (\S+) \)", " ".join(text).split(" + ")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--held", required=True)
    parser.add_argument("--new-prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    held = [line.strip().replace("\\", "") for line in open(args.held) if line.strip()]
    if not held:
        raise SystemExit(f"{args.held} names no net")
    start_lines = open(args.start).read().split("\n")
    _, _, start_nets = section(start_lines, "NETS", args.start)
    originals = {name.replace("\\", ""): text for name, text in start_nets}
    lines = open(args.layout).read().split("\n")

    # HELD NETS OUT OF SPECIAL WIRING
    begin, end, specials = section(lines, "SPECIALNETS", args.layout)
    kept = [(name, text) for name, text in specials if name.replace("\\", "") not in held]
    if len(specials) - len(kept) != len(held):
        raise SystemExit(f"{len(held)} held nets, {len(specials) - len(kept)} found as special wiring in {args.layout}")
    lines = (lines[:begin] + [f"SPECIALNETS {len(kept)} ;"] + [line for _, text in kept for line in text]
             + lines[end:])

    # ORIGINAL WIRING BACK
    # Each held net takes its start statement in place of its unrouted one,
    # and both must join the same pins.
    begin, end, nets = section(lines, "NETS", args.layout)
    found = 0
    body = []
    for name, text in nets:
        plain = name.replace("\\", "")
        routed = "+ ROUTED" in "\n".join(text)
        if plain in held:
            if routed:
                raise SystemExit(f"held net {plain} has wiring of its own in {args.layout}")
            if plain not in originals:
                raise SystemExit(f"held net {plain} is not in {args.start}")
            if pins(text) != pins(originals[plain]):
                raise SystemExit(f"held net {plain} joins other pins than in {args.start}")
            text = originals[plain]
            found += 1
        elif plain.startswith(args.new_prefix) and not routed:
            raise SystemExit(f"new net {plain} is unrouted")
        body.extend(text)
    if found != len(held):
        raise SystemExit(f"{len(held)} held nets, {found} found in the nets of {args.layout}")
    lines = lines[:begin + 1] + body + lines[end:]

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"Spliced nets: {len(held)} held nets back with their original wiring, {len(nets)} nets in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
