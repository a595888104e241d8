import re
import sys

# Every routed net of an ECO splice is moved one M2 track (36 nm) north, so
# that its vias leave their pins and its M2 wires land on the next track.
source, target = sys.argv[1:3]
track = 36


def shift(match):
    x, y = match.group(1), match.group(2)
    return f"( {x} {y if y == '*' else int(y) + track} )"


with open(source) as lines, open(target, "w") as out:
    in_nets = False
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            line = re.sub(r"\( (\S+) (\S+) \)", shift, line)
        out.write(line)
