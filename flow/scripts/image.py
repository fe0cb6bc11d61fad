# =============================================================================
# image.py  Picture of a placed level from its boxes
# =============================================================================
# python3 image.py BOXES PNG TITLE
import struct
import sys
import zlib

COLOURS = {
    "die": (255, 255, 255),
    "cell": (170, 170, 170),
    "tap": (120, 120, 120),
    "flop": (70, 150, 70),
    "macro": (40, 90, 190),
    "pin": (210, 40, 40),
    "clock": (240, 160, 0),
}
ORDER = ["die", "cell", "tap", "flop", "macro", "pin", "clock"]

if len(sys.argv) != 4:
    sys.exit("usage: python3 image.py BOXES PNG TITLE  (BOXES as written by image.tcl)")
boxes_file, png_file, title = sys.argv[1], sys.argv[2], sys.argv[3]
boxes = []
with open(boxes_file) as handle:
    for line in handle:
        kind, *corners = line.split()
        boxes.append((kind, [float(value) for value in corners]))

_, (die_x0, die_y0, die_x1, die_y1) = next(box for box in boxes if box[0] == "die")
scale = 900.0 / max(die_x1 - die_x0, die_y1 - die_y0)
width = int((die_x1 - die_x0) * scale) + 1
height = int((die_y1 - die_y0) * scale) + 1
pixels = [[(235, 235, 235)] * width for _ in range(height)]

# Pins are drawn a few pixels wide, so that they show at this scale.
for kind in ORDER:
    grow = 2 if kind in ("pin", "clock") else 0
    for box_kind, (x0, y0, x1, y1) in boxes:
        if box_kind != kind:
            continue
        left = max(0, int((x0 - die_x0) * scale) - grow)
        right = min(width - 1, int((x1 - die_x0) * scale) + grow)
        bottom = max(0, int((y0 - die_y0) * scale) - grow)
        top = min(height - 1, int((y1 - die_y0) * scale) + grow)
        for row in range(bottom, top + 1):
            line = pixels[height - 1 - row]
            for column in range(left, right + 1):
                line[column] = COLOURS[kind]

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Title\x00" + title.encode()))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
