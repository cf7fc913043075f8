import struct
import sys
import zlib

boxes_file, image_file = sys.argv[1:]
width = 400
colours = {
    "cell": (150, 150, 150),
    "tap": (190, 190, 190),
    "macro": (60, 90, 170),
    "pin": (200, 0, 0),
}

boxes = []
for line in open(boxes_file):
    kind, *numbers = line.split()
    boxes.append((kind, [float(number) for number in numbers]))
die = next(box for kind, box in boxes if kind == "die")
scale = width / (die[2] - die[0])
height = round((die[3] - die[1]) * scale)
pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

def fill(box, colour, grow=0):
    left = int((box[0] - die[0]) * scale) - grow
    right = int((box[2] - die[0]) * scale) + grow
    top = height - 1 - int((box[3] - die[1]) * scale) - grow
    bottom = height - 1 - int((box[1] - die[1]) * scale) + grow
    for y in range(max(top, 0), min(bottom, height - 1) + 1):
        for x in range(max(left, 0), min(right, width - 1) + 1):
            pixels[y][3 * x:3 * x + 3] = bytes(colour)

# Cells first, then macros, then ports made a little larger to be seen
for layer in ("tap", "cell", "macro", "pin"):
    for kind, box in boxes:
        if kind == layer:
            fill(box, colours[kind], 1 if kind == "pin" else 0)
for x in range(width):
    pixels[0][3 * x:3 * x + 3] = pixels[height - 1][3 * x:3 * x + 3] = b"\x00\x00\x00"
for row in pixels:
    row[0:3] = row[-3:] = b"\x00\x00\x00"

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
