#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def shorten(port, reach_x, reach_y):
    """The port's lines with each M1 rect cut back by the pad's reach, and None if no M1 is left."""
    lines = []
    layer = None
    pending = None
    kept = 0
    for line in port:
        layer_match = LAYER.match(line)
        if layer_match:
            layer = layer_match.group(1)
            pending = line
            continue
        rect = RECT.match(line)
        if rect and layer == "M1":
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.groups()[1:])
            if x1 - x0 < 2 * reach_x or y1 - y0 <= 2 * reach_y:
                continue
            # A bar exactly as wide as the pad keeps its width, since the
            # router finds no access on a narrower rect. It can still centre
            # a via on the bar's edge where an M1 track runs there.
            if x1 - x0 > 2 * reach_x:
                x0, x1 = x0 + reach_x, x1 - reach_x
            y0, y1 = y0 + reach_y, y1 - reach_y
            line = f"{rect.group(1)}RECT {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f} ;\n"
            kept += 1
        if pending is not None:
            lines.append(pending)
            pending = None
        lines.append(line)
    if kept == 0:
        return None
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a routing copy of a cell LEF whose signal pins keep only the M1 on which a V1 pad fits.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reach-x", type=int, default=9, help="half width of the V1 via's M1 pad (nm)")
    parser.add_argument("--reach-y", type=int, default=11, help="half height of the V1 via's M1 pad (nm)")
    args = parser.parse_args()

    output = []
    port = None
    signal = False
    bare = []
    macro = pin = None
    for line in open(args.source):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
            signal = True
        elif words[:1] == ["USE"] and pin is not None:
            signal = words[1] == "SIGNAL"
        if port is not None:
            port.append(line)
            if words[:1] == ["END"] and len(words) == 1:
                short = shorten(port[1:-1], args.reach_x, args.reach_y) if signal else None
                if short is None:
                    if signal:
                        bare.append(f"{macro}/{pin}")
                    output.extend(port)
                else:
                    output.extend([port[0], *short, port[-1]])
                port = None
            continue
        if words[:1] == ["PORT"] and pin is not None:
            port = [line]
            continue
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        output.append(line)

    with open(args.target, "w") as target:
        target.writelines(output)
    print(f"{args.target}: {len(bare)} signal pins keep their whole M1, having no bar long enough")
    return 0


if __name__ == "__main__":
    sys.exit(main())
