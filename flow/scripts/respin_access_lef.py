#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")


def shorten(port, cell_width, side_reach, reach_y):
    """The port's lines with each M1 rect near the cell's sides cut back at its ends, and None if no M1 is left."""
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
            # Via-in-pin does not measure a pad's height within three M1
            # widths of the cell's left or right edge, so there the rect
            # itself keeps a centred via's pad off the rect's ends.
            if x0 <= side_reach or x1 >= cell_width - side_reach:
                if y1 - y0 <= 2 * reach_y:
                    continue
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
    parser = argparse.ArgumentParser(description="Writes a routing copy of a cell LEF whose signal pins near the cell's sides keep only the M1 on which a V1 pad fits.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--side-reach", type=int, default=54, help="distance from the cell's sides within which via-in-pin measures only the pad's width (nm)")
    parser.add_argument("--reach-y", type=int, default=11, help="half height of the V1 via's M1 pad (nm)")
    args = parser.parse_args()

    output = []
    port = None
    signal = False
    bare = []
    macro = pin = None
    width = 0
    for line in open(args.source):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            pin = words[1]
            signal = True
        elif words[:1] == ["USE"] and pin is not None:
            signal = words[1] == "SIGNAL"
        size = SIZE.match(line)
        if size and pin is None:
            width = round(float(size.group(1)) * 1000)
        if port is not None:
            port.append(line)
            if words[:1] == ["END"] and len(words) == 1:
                short = shorten(port[1:-1], width, args.side_reach, args.reach_y) if signal else None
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
    print(f"{args.target}: {len(bare)} signal pins keep their whole M1, having no rect long enough")
    return 0


if __name__ == "__main__":
    sys.exit(main())
