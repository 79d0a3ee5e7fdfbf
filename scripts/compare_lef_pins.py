#!/usr/bin/env python3
"""Compares a block's abstract with the one that the chip already holds: the
macro's size and every pin, its direction, use and shapes, must be equal.
Obstructions may differ and are counted by layer. Exits 1 on a difference,
or on a LEF line that it can't read."""
import argparse
import sys
from collections import Counter


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obs": Counter()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and pin is None and not in_obs:
                macro["size"] = (words[1], words[3])
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                macro.setdefault("antenna", {})[pin] = []
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif key.startswith("ANTENNA") and pin is not None:
                macro["antenna"][pin].append(" ".join(words[:-1]))
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if pin is not None:
                    macro["pins"][pin]["shapes"].append((layer, key, tuple(words[1:-1])))
                elif in_obs:
                    macro["obs"][layer] += 1
                else:
                    raise ValueError(f"{path} line {number}: a shape outside a pin or obstruction")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or no pins")
    for pin_data in macro["pins"].values():
        pin_data["shapes"].sort()
    return macro


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the abstract that the chip holds")
    parser.add_argument("--final", required=True, help="the new abstract")
    args = parser.parse_args()
    try:
        start = read_abstract(args.start)
        final = read_abstract(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    problems = []
    if start["size"] != final["size"]:
        problems.append(f"size {final['size']} against {start['size']}")
    for name in sorted(set(start["pins"]) | set(final["pins"])):
        if name not in final["pins"]:
            problems.append(f"pin {name} is missing")
        elif name not in start["pins"]:
            problems.append(f"pin {name} is new")
        elif start["pins"][name] != final["pins"][name]:
            problems.append(f"pin {name} differs in direction, use or shapes")
    print(f"Size: {final['size'][0]} x {final['size'][1]} um (start {start['size'][0]} x {start['size'][1]})")
    print(f"Pins compared: {len(start['pins'])}, shapes {sum(len(p['shapes']) for p in start['pins'].values())}")
    antenna = [name for name in start["pins"] if name in final["pins"]
               and start.get("antenna", {}).get(name) != final.get("antenna", {}).get(name)]
    print(f"Pins whose antenna figures differ: {len(antenna)} (the chip's antenna check reads them)")
    layers = sorted(set(start["obs"]) | set(final["obs"]))
    print("Obstructions by layer (start, final): " + ", ".join(f"{l} {start['obs'][l]} {final['obs'][l]}" for l in layers))
    for problem in problems:
        print(f"FAIL: {problem}")
    print(f"LEF pins and size: {'differ' if problems else 'equal'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
