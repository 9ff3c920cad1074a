# Map of the routed top by function, drawn from its DEF with KLayout's Qt
# Usage: klayout -zz -rd layout_def=DEF -rd lefs="LEF ..." -rd out=PNG -r lsu_top_map.py
import collections
import re
import sys

import pya

SCALE = 2.0
LEGEND_WIDTH = 150

# Unnamed cells take the group of the nearest named cell of the first three
# groups in the netlist, counted in nets, so that a register's logic shows
# with it. Buffers of the tree, scan enable and ports spread no group.
SPREADING = 3
GROUPS = [
    ("isolation clamps and gates", re.compile(r"^u_isolation_\d"), 0xD03030),
    ("crossbar and bank ports", re.compile(r"^(u_crossbar|bank_req_|rsp_)"), 0x2060D0),
    ("ring and configuration", re.compile(r"^(g_station|cfg_region|u_top_station|ring_out|u_tile_iso_sync)"), 0x20A040),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|CTS_|.*_clk_)"), 0xE0A000),
    ("scan enable and port buffers", re.compile(r"^(scan_enable_|input\d|output\d|scan_out_buffer)"), 0x9040C0),
]
OTHER = ("other logic and repair buffers", 0x909090)
TILE_FILL = 0xDCDCE6
# Qt alignment flags
ALIGN_LEFT = 0x0001
ALIGN_CENTRE = 0x0084
WORD_WRAP = 0x1000
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP|PHY_)")


def fail(message):
    print(f"lsu_top_map: {message}", file=sys.stderr)
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    nets = []
    section = None
    # END lines carry no semicolon
    text = re.sub(r"^\s*END\s+\w+\s*$", r"\g<0> ;", open(path).read(), flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        elif words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words and words[0] == "-":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                cells[name] = (master, float(words[at + 1]), float(words[at + 2]), words[at + 4])
        elif section == "NETS" and words and words[0] == "-":
            members = []
            for index, word in enumerate(words):
                if word == "(" and index + 2 < len(words) and words[index + 1] != "PIN":
                    members.append(words[index + 1])
            nets.append(members)
    if units is None or die is None or not cells:
        fail(f"{path} has no units, die area or placed components")
    return units, [value / units for value in die], cells, nets


def classify(cells, nets):
    group_of = {}
    for name in cells:
        for index, (_, pattern, _) in enumerate(GROUPS):
            if pattern.match(name.replace("\\", "")):
                group_of[name] = index
                break
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > 40:
            continue
        for member in members:
            neighbours[member].extend(members)
    queue = collections.deque(name for name, group in group_of.items() if group < SPREADING)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in group_of and other in cells and not SKIP.match(cells[other][0]):
                group_of[other] = group_of[name]
                queue.append(other)
    return group_of


def main():
    lefs = lefs_setting.split()
    sizes = macro_sizes(lefs)
    units, die, cells, nets = read_def(def_path)
    group_of = classify(cells, nets)

    width = int((die[2] - die[0]) * SCALE)
    height = int((die[3] - die[1]) * SCALE)
    image = pya.QImage(width + LEGEND_WIDTH, height, pya.QImage.Format_RGB32)
    image.fill(0xFFFFFF)
    painter = pya.QPainter(image)
    counts = collections.Counter()
    try:
        face = pya.QFont("DejaVu Sans")
        face.setPixelSize(11)
        painter.setFont(face)
        painter.setPen(pya.QPen(pya.QColor(0x000000)))
        painter.drawRect(0, 0, width - 1, height - 1)
        tiles = []
        for name, (master, x, y, orient) in cells.items():
            if SKIP.match(master):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master} ({name})")
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            left = (x / units - die[0]) * SCALE
            top = (die[3] - y / units - cell_height) * SCALE
            box = pya.QRectF(left, top, max(cell_width * SCALE, 1.0), max(cell_height * SCALE, 1.0))
            if master == "lsu_tile":
                tiles.append((name, box))
                continue
            group = group_of.get(name)
            colour = GROUPS[group][2] if group is not None else OTHER[1]
            counts[group] += 1
            painter.fillRect(box, pya.QColor(colour))
        for name, box in tiles:
            painter.fillRect(box, pya.QColor(TILE_FILL))
            painter.setPen(pya.QPen(pya.QColor(0x404040)))
            painter.drawRect(box)
            painter.drawText(box, ALIGN_CENTRE, name)

        # legend
        entries = [("tile (lsu_tile)", TILE_FILL)] + [(label, colour) for label, _, colour in GROUPS] + [OTHER]
        for row, (label, colour) in enumerate(entries):
            y = 12 + row * 34
            painter.fillRect(pya.QRectF(width + 8, y, 14, 14), pya.QColor(colour))
            painter.setPen(pya.QPen(pya.QColor(0x000000)))
            painter.drawText(pya.QRectF(width + 28, y - 4, LEGEND_WIDTH - 30, 34),
                             ALIGN_LEFT | WORD_WRAP, label)
        y = 12 + len(entries) * 34
        painter.drawText(pya.QRectF(width + 8, y, LEGEND_WIDTH - 10, 40), ALIGN_LEFT | WORD_WRAP,
                         f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
        painter.fillRect(pya.QRectF(width + 8, y + 40, 50 * SCALE, 4), pya.QColor(0x000000))
        painter.drawText(pya.QRectF(width + 8, y + 46, LEGEND_WIDTH - 10, 20), ALIGN_LEFT, "50 um")
    finally:
        # A painter left open crashes KLayout when Python frees it.
        painter.end()
    if not image.save(out, "PNG"):
        fail(f"could not write {out}")
    for group, count in sorted(counts.items(), key=lambda item: -1 if item[0] is None else item[0]):
        label = OTHER[0] if group is None else GROUPS[group][0]
        print(f"{label}: {count} cells")


def_path = globals().get("layout_def")
lefs_setting = globals().get("lefs")
out = globals().get("out")
if not def_path or not lefs_setting or not out:
    fail("needs -rd layout_def=, -rd lefs= and -rd out=")
main()
