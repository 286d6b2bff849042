# ============================================================================
# unit_map.py : placement picture coloured by unit
# ============================================================================

import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

database, picture = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

WIDTH = 1200
die = block.getDieArea()
scale = WIDTH / die.dx()
HEIGHT = int(die.dy() * scale)

# unit colours, by the first part of the instance name
UNITS = [
    ("eco_", (230, 20, 120)),
    ("u_peak_engine.u_span_rule", (230, 20, 120)),
    ("u_fft_engine", (214, 96, 77)),
    ("u_resampler", (77, 146, 214)),
    ("u_peak_engine", (120, 190, 90)),
    ("u_magnitude", (230, 180, 60)),
    ("u_packet", (150, 100, 190)),
    ("u_load_bus", (150, 100, 190)),
    ("u_register_file", (150, 100, 190)),
    ("u_acq_sequencer", (150, 100, 190)),
    ("u_sample_ingress", (150, 100, 190)),
    ("u_result_link", (150, 100, 190)),
    ("g_memory", (60, 60, 60)),
]
OTHER = (170, 170, 170)
MACRO = (40, 70, 120)

pixels = bytearray([255] * (WIDTH * HEIGHT * 3))


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(WIDTH, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(HEIGHT, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    for y in range(y0, y1):
        row = (y * WIDTH + x0) * 3
        pixels[row:row + (x1 - x0) * 3] = bytes(colour) * (x1 - x0)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
        continue
    name = inst.getName().replace("\\", "")
    colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
    fill(inst.getBBox(), colour)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), MACRO)

# die outline
for x in range(WIDTH):
    for y in (0, HEIGHT - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = b"\x00\x00\x00"
for y in range(HEIGHT):
    for x in (0, WIDTH - 1):
        pixels[(y * WIDTH + x) * 3:(y * WIDTH + x) * 3 + 3] = b"\x00\x00\x00"


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[y * WIDTH * 3:(y + 1) * WIDTH * 3]) for y in range(HEIGHT))
with open(picture, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, HEIGHT, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"{picture} written")
