import argparse
import re
import sys


# NETS SECTION
def read_nets(path):
    nets = {}
    clocks = set()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if re.match(r"^(SPECIAL)?NETS \d+ ;$", text):
                section = text.split()[0]
                continue
            if text in ("END NETS", "END SPECIALNETS"):
                section = None
                continue
            if section != "NETS" or not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                words = " ".join(statement).split()
                statement = []
                if words[0] != "-":
                    raise SystemExit(f"{path}: unparsed net statement starting {' '.join(words[:4])}")
                name = words[1]
                routing = []
                if "+ ROUTED" in " ".join(words):
                    start = words.index("ROUTED")
                    routing = words[start + 1:]
                    while routing and routing[-1] in (";",):
                        routing.pop()
                nets[name] = " ".join(routing)
                if "CLOCK" in words and words[words.index("CLOCK") - 1] == "USE":
                    clocks.add(name)
    if statement:
        raise SystemExit(f"{path}: net statement not closed")
    if not nets:
        raise SystemExit(f"{path}: no nets read")
    return nets, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--new-prefix", required=True)
    parser.add_argument("--hold", choices=["clock", "all"], default="all")
    parser.add_argument("--allow", action="append", default=[], metavar="NET",
                        help="a held net whose wiring may change, such as a clock leaf that gains a sink")
    parser.add_argument("--max-rerouted", type=int, metavar="N", help="fail above N rerouted signal nets")
    args = parser.parse_args()

    start, start_clocks = read_nets(args.start)
    final, _ = read_nets(args.final)

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    foreign = [name for name in added if not name.startswith(args.new_prefix)]
    unrouted = [name for name in added if name.startswith(args.new_prefix) and not final[name]]
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    held = set(start) if args.hold == "all" else start_clocks
    not_held = sorted(name for name in args.allow if name not in held)
    allowed = set(args.allow) & held
    clock_changed = [name for name in changed if name in start_clocks and name not in allowed]
    rerouted = [name for name in changed if name not in start_clocks and name not in allowed]

    print(f"Nets of the start: {len(start)}, {len(start_clocks)} of them clock nets")
    print(f"Nets added: {len(added)}, {len(added) - len(foreign)} named {args.new_prefix}*, {len(unrouted)} unrouted")
    for name in foreign[:20]:
        print(f"  added without the prefix: {name}")
    for name in removed[:20]:
        print(f"  removed: {name}")
    for name in changed[:40]:
        kind = "clock" if name in start_clocks else "signal"
        print(f"  rewired {kind} net: {name}{' (allowed)' if name in allowed else ''}")
    for name in sorted(allowed):
        print(f"  allowed held net {name}: {'rewired' if name in changed else 'unchanged'}")
    for name in not_held:
        print(f"  allowed net {name} is no held net of the start")
    print(f"Nets rewired: {len(changed)}, clock nets {len(clock_changed)}, allowed {len(allowed & set(changed))}, removed {len(removed)}")
    print(f"Rerouted signal nets: {len(rerouted)}")

    failures = []
    if removed:
        failures.append(f"{len(removed)} nets removed")
    if foreign:
        failures.append(f"{len(foreign)} new nets without the prefix")
    if unrouted:
        failures.append(f"{len(unrouted)} new nets unrouted")
    if clock_changed:
        failures.append(f"{len(clock_changed)} clock nets rewired")
    if args.hold == "all" and rerouted:
        failures.append(f"{len(rerouted)} signal nets rewired")
    if not_held:
        failures.append(f"{len(not_held)} allowed nets not held")
    if args.max_rerouted is not None and len(rerouted) > args.max_rerouted:
        failures.append(f"{len(rerouted)} rerouted signal nets, above {args.max_rerouted}")
    if failures:
        print("Wiring check: FAIL (" + ", ".join(failures) + ")")
        return 1
    kept = "every net" if args.hold == "all" else f"every clock net, {len(rerouted)} signal nets rewired"
    if allowed:
        kept += f", {len(allowed)} allowed"
    print(f"Wiring check: PASS (wiring of the start held on {kept})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
