# =============================================================================
# def_stubs.py  Drop router end stubs that KLayout's DEF reader mangles
# =============================================================================
# python3 def_stubs.py IN.def OUT.def
#
# The router ends some wires with a stub of a few nm and no extension, as in
# "( 9120 * ) ( 9117 * 0 ) ;". KLayout joins such a stub to the segment
# before it and ends the path at the stub without that segment's default
# extension, so the GDS loses up to 6 nm of metal that the database has. A
# stub that ends a path of three points or more and is no longer than half
# the narrowest wire lies inside the previous point's extension, and is
# dropped without changing any shape. A path of two points that is shorter than its wire is wide,
# such as "NEW M2 ( 84930 62523 ) ( 84933 * 0 )", comes out short the same
# way, and is written as the rectangle it covers.
import re
import sys

HALF_WIDTH = 9
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|;|\S+")

if len(sys.argv) != 3:
    sys.exit("usage: def_stubs.py IN.def OUT.def")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
section = text[start:end]

out = []
last = 0
previous = None
points = 0
in_wire = False
dropped = 0
matches = list(TOKEN.finditer(section))
for index, match in enumerate(matches):
    token = match.group(0)
    if match.group(1) is None:
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            in_wire = True
        elif token in (";", "+"):
            in_wire = False
        if token in (";", "+", "NEW", "ROUTED", "FIXED", "COVER"):
            previous = None
            points = 0
        continue
    if not in_wire:
        continue
    x, y, extension = match.group(1), match.group(2), match.group(3)
    x_value = previous[0] if x == "*" else int(x)
    y_value = previous[1] if y == "*" else int(y)
    following = matches[index + 1].group(0) if index + 1 < len(matches) else ";"
    points += 1
    if (extension == "0" and points > 2 and following in (";", "NEW", "+")
            and abs(x_value - previous[0]) + abs(y_value - previous[1]) <= HALF_WIDTH):
        out.append(section[last:match.start()].rstrip(" "))
        last = match.end()
        dropped += 1
        continue
    previous = (x_value, y_value)
out.append(section[last:])

section = "".join(out)

HALF_WIDTHS = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16}
SHORT_PATH = re.compile(r"(NEW|ROUTED) (M\d) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) 0 \)(?=\s*(?:NEW|;|\+|\n))")
rewritten = 0

def as_rectangle(match):
    global rewritten
    keyword, layer, x0, y0, x1, y1 = match.groups()
    half = HALF_WIDTHS.get(layer)
    x0, y0 = int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    length = abs(x1 - x0) + abs(y1 - y0)
    if half is None or length == 0 or length >= 2 * half or (x1 != x0 and y1 != y0):
        return match.group(0)
    rewritten += 1
    if y1 == y0:
        box = (-half, -half, x1 - x0, half) if x1 > x0 else (x1 - x0, -half, half, half)
    else:
        box = (-half, -half, half, y1 - y0) if y1 > y0 else (-half, y1 - y0, half, half)
    return f"{keyword} {layer} ( {x0} {y0} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )"

section = SHORT_PATH.sub(as_rectangle, section)

open(target, "w").write(text[:start] + section + text[end:])
print(f"def_stubs: {dropped} end stubs dropped, {rewritten} short paths written as rectangles")
