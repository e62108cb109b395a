#!/usr/bin/env python3
"""Picture of a level after the ECO: start cells grey, the ECO's cells red,
macros outlined, from the routed DEF and the ECO's list of added cells.

eco_picture.py FINAL.def ECO_CELLS.txt OUT.png WIDTH
"""
import re
import struct
import sys
import zlib


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    def_path, list_path, out_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    text = open(def_path).read()
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    x0, y0, x1, y1 = map(int, die.groups())
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    added = {line.split()[0] for line in open(list_path) if line.strip()}
    if not added:
        sys.exit('eco_picture: no added cells listed')
    image = [[0] * (3 * width) for _ in range(height)]

    def paint(x, y, colour, size):
        px = int((x - x0) * scale)
        py = height - 1 - int((y - y0) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= px + dx < width and 0 <= py - dy < height:
                    image[py - dy][3 * (px + dx):3 * (px + dx) + 3] = colour

    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    found = 0
    marked = []
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            continue
        if name.replace('\\', '') in added or name in added:
            marked.append((x, y))
            found += 1
        elif master.startswith('RM_IHPSG13') or master == 'llr_port':
            paint(x, y, (120, 160, 220), 6)
        else:
            paint(x, y, (90, 90, 90), 1)
    for x, y in marked:
        paint(x, y, (255, 40, 40), 3)
    if found != len(added):
        sys.exit(f'eco_picture: {len(added) - found} listed cells are not in {def_path}')
    write_png(out_path, width, height, image)
    print(f'eco_picture: {found} cells of the ECO marked in {out_path}')


if __name__ == '__main__':
    main()
