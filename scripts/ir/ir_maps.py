# Static IR-drop map of one rail from a level's sign-off results, drawn by KLayout
# KLayout's Qt draws the text, so this must run under klayout -z with
# QT_QPA_PLATFORM=offscreen. Under -zz there is no font database, and the first
# label crashes KLayout.
import csv
import json
import math
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy
import pya

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SMALL_WIDTH = 600
SMALL_HEIGHT = 960
FULL_SIDE = 1800

# viridis, sampled
PALETTE = numpy.array([
    (68, 1, 84), (72, 40, 120), (62, 74, 137), (49, 104, 142), (38, 130, 142),
    (31, 158, 137), (53, 183, 121), (109, 205, 89), (180, 222, 44), (253, 231, 37),
], dtype=float)
EMPTY = (217, 217, 217)


class Missing(Exception):
    pass


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise Missing(f"no -rd {name}=...")
    return value


def need_file(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Missing(f"no {path}")
    return path


# sign-off results
def read_voltages(path):
    instances = []
    xs = []
    ys = []
    volts = []
    with need_file(path).open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Missing(f"{path} has columns {header}, not {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
                instances.append(row[0])
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number} is not a voltage row")
    if not volts:
        raise Missing(f"{path} has no rows")
    return instances, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def log_volts(log, label, path):
    match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)\s*V\s*$", log, re.MULTILINE)
    if not match:
        raise Missing(f"no '{label}' line in {path}")
    return float(match.group(1))


def power_basis(report_path):
    report = json.loads(need_file(report_path).read_text())
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = next((item["text"] for item in items if item.get("name") == "total"), "")
    match = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise Missing(f"no power total in {report_path}")
    return match.groups()


def read_def(path, macro):
    """DEF units, die box in um, and the macro's instances with their origins in DEF units."""
    units = None
    die = None
    placed = []
    with need_file(path).open() as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif macro and f" {macro} " in line:
                match = re.match(rf"\s*- (\S+) {macro} \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    placed.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
            elif macro is None and line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise Missing(f"no UNITS or DIEAREA in {path}")
    return units, [value / units for value in die], placed


def read_sources(config_path, net, tcl_path, units):
    """Feed boxes in um, their description, and whether they are pin straps."""
    config = tomllib.loads(need_file(config_path).read_text())
    points = config.get("power", {}).get("sources", {}).get(net)
    if points:
        # drawn 1.6 um square, the size that the ir check gives a bump
        boxes = [(x - 0.8, y - 0.8, x + 0.8, y + 0.8) for layer, x, y in points]
        return boxes, f"{len(boxes)} bumps on {points[0][0]} ({config_path.name})", False

    # Without sources of its own, a net is fed over its block pins, and the
    # ir check's script lists those boxes in database units.
    text = need_file(tcl_path).read_text()
    line = re.search(r"^set ::so::sources (.*)$", text, re.MULTILINE)
    if not line:
        raise Missing(f"no source list in {tcl_path}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        raise Missing(f"no source boxes in {tcl_path}")
    return [tuple(int(value) / units for value in box) for layer, *box in boxes], \
        f"{len(boxes)} {boxes[0][0]} pins, as the ir check feeds them", True


# drawing
def png_bytes(rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def colours(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(PALETTE) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(PALETTE) - 1)
    weight = (position - low)[..., None]
    return (PALETTE[low] * (1 - weight) + PALETTE[high] * weight).round().astype(numpy.uint8)


def tick_step(span):
    for step in (5, 10, 20, 50, 100, 200):
        if span / step <= 8:
            return step
    return 500


def pen(colour, width):
    stroke = pya.QPen()
    stroke.setColor(colour)
    stroke.setWidthF(width)
    return stroke


def font(size, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(size)
    face.setBold(bold)
    return face


def render(path, scale, text_size, rail):
    die = rail["die"]
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    map_width = int(round(width_um * scale))
    map_height = int(round(height_um * scale))
    line = int(text_size * 1.45)
    left = 6 * text_size
    top = line * (len(rail["header"]) + 1)
    bar_area = 15 * text_size
    image_width = left + map_width + bar_area
    bar_height = min(max(map_height - 2 * line, 8 * line), 16 * line)
    image_height = int(max(top + map_height + 3 * line, top + bar_height + 7 * line))

    image = pya.QImage(image_width, image_height, pya.QImage.Format_RGB32)
    image.fill(0xFFFFFF)
    painter = pya.QPainter(image)
    try:
        draw(painter, rail, scale, text_size, left, top, line, map_width, map_height, bar_height)
    finally:
        # A painter left open crashes KLayout when Python frees it.
        painter.end()

    path.parent.mkdir(parents=True, exist_ok=True)
    if not image.save(str(path), "PNG"):
        raise Missing(f"could not write {path}")
    print(f"{path}: {image_width} x {image_height} px")


def draw(painter, rail, scale, text_size, left, top, line, map_width, map_height, bar_height):
    die = rail["die"]
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    black = pya.QColor(0, 0, 0)

    def to_pixel(x, y):
        return left + (x - die[0]) * scale, top + (die[3] - y) * scale

    # header
    for index, text in enumerate(rail["header"]):
        painter.setFont(font(text_size, bold=index == 0))
        painter.setPen(black)
        painter.drawText(pya.QPoint(text_size // 2, line * (index + 1)), text)

    # drop raster, the worst drop in each bin
    painter.fillRect(pya.QRect(left, top, map_width, map_height), pya.QColor(*EMPTY))
    worst = rail["worst"]
    if rail["dense"]:
        bin_um = max(1.0 / scale, 0.54)
        columns = max(1, math.ceil(width_um / bin_um))
        rows = max(1, math.ceil(height_um / bin_um))
        column = numpy.clip(((rail["x"] - die[0]) / bin_um).astype(int), 0, columns - 1)
        row = numpy.clip(((die[3] - rail["y"]) / bin_um).astype(int), 0, rows - 1)
        grid = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(grid, (row, column), rail["drop"])

        # The rails' nodes lie on a 0.54 um pitch, as do the bins, so rounding
        # leaves single empty bins between rows. Those take the worst of their
        # neighbours, while wider areas without a node of the net stay grey.
        for _ in range(2):
            padded = numpy.pad(grid, 1, constant_values=-1.0)
            around = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
            neighbours = sum((padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx] >= 0).astype(int)
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1))
            holes = (grid < 0) & (neighbours >= 5)
            grid[holes] = around[holes]
        rgb = numpy.empty((rows, columns, 3), dtype=numpy.uint8)
        rgb[:] = EMPTY
        filled = grid >= 0
        rgb[filled] = colours(grid[filled] / worst)
        raster = pya.QImage.fromData(png_bytes(rgb))
        painter.drawImage(pya.QRect(left, top, map_width, map_height), raster)

    # macros
    labels = []
    painter.setPen(pen(pya.QColor(90, 90, 90), 1))
    painter.setBrush(pya.QBrush())
    painter.setFont(font(text_size))
    for name, x0, y0, x1, y1 in rail["macros"]:
        px0, py1 = to_pixel(x0, y1)
        px1, py0 = to_pixel(x1, y0)
        painter.drawRect(pya.QRectF(px0, py1, px1 - px0, py0 - py1))
        if not rail["dense"]:
            labels.append((px0 + text_size * 0.4, py1 + line, name))

    # sparse nodes, one per macro pin
    if not rail["dense"]:
        radius = max(4, text_size // 2)
        for x, y, drop in zip(rail["x"], rail["y"], rail["drop"]):
            px, py = to_pixel(x, y)
            painter.setPen(pen(black, 1))
            painter.setBrush(pya.QBrush(pya.QColor(*[int(value) for value in colours(numpy.array([drop / worst]))[0]])))
            painter.drawEllipse(pya.QPointF(px, py), radius, radius)
            labels.append((px + 2 * max(6, text_size * 0.7) + 3, py + text_size * 0.35, f"{drop * 1e3:.2f} mV"))

    # sources
    painter.setPen(pen(black, 1))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
    for x0, y0, x1, y1 in rail["sources"]:
        px0, py1 = to_pixel(x0, y1)
        px1, py0 = to_pixel(x1, y0)
        box_width = max(px1 - px0, 3.0)
        box_height = max(py0 - py1, 3.0)
        if box_width > 12 * box_height:
            painter.fillRect(pya.QRectF(px0, (py0 + py1) / 2 - 1.5, px1 - px0, 3), black)
            painter.fillRect(pya.QRectF(px0, (py0 + py1) / 2 - 0.5, px1 - px0, 1), pya.QColor(255, 255, 255))
        else:
            painter.drawRect(pya.QRectF(px0, py1, box_width, box_height))

    # labels on white, over the sources
    painter.setFont(font(text_size))
    for x, y, text in labels:
        painter.fillRect(pya.QRectF(x - 2, y - text_size, 0.62 * text_size * len(text) + 4, text_size * 1.3), pya.QColor(255, 255, 255))
        painter.drawText(pya.QPointF(x, y), text)

    # worst point
    px, py = to_pixel(rail["worst_x"], rail["worst_y"])
    mark = max(6, text_size * 0.7)
    painter.setPen(pen(pya.QColor(220, 0, 0), 2))
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(pya.QPointF(px, py), mark, mark)
    painter.drawLine(pya.QPointF(px - 2 * mark, py), pya.QPointF(px + 2 * mark, py))
    painter.drawLine(pya.QPointF(px, py - 2 * mark), pya.QPointF(px, py + 2 * mark))

    # axes in um
    painter.setPen(pen(black, 1))
    painter.setBrush(pya.QBrush())
    painter.drawRect(pya.QRect(left, top, map_width, map_height))
    painter.setFont(font(int(text_size * 0.9)))
    step = tick_step(max(width_um, height_um))
    value = 0
    while value <= width_um + 1e-6:
        px, _ = to_pixel(die[0] + value, die[1])
        painter.drawLine(pya.QPointF(px, top + map_height), pya.QPointF(px, top + map_height + 4))
        painter.drawText(pya.QPointF(px - text_size * 0.6, top + map_height + 1.3 * line), f"{value:g}")
        value += step
    value = 0
    while value <= height_um + 1e-6:
        _, py = to_pixel(die[0], die[1] + value)
        painter.drawLine(pya.QPointF(left - 4, py), pya.QPointF(left, py))
        painter.drawText(pya.QPointF(left - 4.2 * text_size, py + text_size * 0.35), f"{value:g}")
        value += step
    painter.drawText(pya.QPointF(left + map_width - 2 * text_size, top + map_height + 2.5 * line), "um")

    # colour scale, drop in mV and in percent of the reference supply
    bar_left = left + map_width + 2 * text_size
    bar_top = top + line
    bar_width = int(1.5 * text_size)
    painter.setFont(font(text_size, bold=True))
    painter.drawText(pya.QPointF(bar_left, top + text_size * 0.2), "drop")
    ramp = colours(numpy.linspace(1.0, 0.0, 256))[:, None, :].repeat(2, axis=1)
    painter.drawImage(pya.QRect(bar_left, bar_top, bar_width, bar_height), pya.QImage.fromData(png_bytes(numpy.ascontiguousarray(ramp))))
    painter.drawRect(pya.QRect(bar_left, bar_top, bar_width, bar_height))
    painter.setFont(font(text_size))
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        drop = fraction * worst
        py = bar_top + (1.0 - fraction) * bar_height
        painter.drawLine(pya.QPointF(bar_left + bar_width, py), pya.QPointF(bar_left + bar_width + 4, py))
        painter.drawText(pya.QPointF(bar_left + bar_width + 7, py + text_size * 0.35),
                         f"{drop * 1e3:.2f} mV  {100 * drop / rail['reference']:.2f}%")
    painter.drawText(pya.QPointF(bar_left, bar_top + bar_height + 1.4 * line), f"% of {rail['reference']:g} V")

    # legend
    legend_top = bar_top + bar_height + 3 * line
    painter.setPen(pen(black, 1))
    painter.setBrush(pya.QBrush(pya.QColor(255, 255, 255)))
    if rail["straps"]:
        painter.fillRect(pya.QRectF(bar_left, legend_top - text_size * 0.4 - 1.5, text_size, 3), black)
        painter.fillRect(pya.QRectF(bar_left, legend_top - text_size * 0.4 - 0.5, text_size, 1), pya.QColor(255, 255, 255))
    else:
        painter.drawRect(pya.QRectF(bar_left, legend_top - text_size * 0.8, text_size * 0.8, text_size * 0.8))
    painter.drawText(pya.QPointF(bar_left + 1.4 * text_size, legend_top), rail["source_label"])
    painter.setPen(pen(pya.QColor(220, 0, 0), 2))
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(pya.QPointF(bar_left + text_size * 0.4, legend_top + line - text_size * 0.4), text_size * 0.4, text_size * 0.4)
    painter.setPen(pen(black, 1))
    painter.drawText(pya.QPointF(bar_left + 1.4 * text_size, legend_top + line), "worst point")
    if rail["dense"]:
        painter.fillRect(pya.QRectF(bar_left, legend_top + 2 * line - text_size * 0.8, text_size * 0.8, text_size * 0.8), pya.QColor(*EMPTY))
        painter.drawText(pya.QPointF(bar_left + 1.4 * text_size, legend_top + 2 * line), "no node of this net")


def main():
    signoff = pathlib.Path(setting("signoff"))
    net = setting("net")
    level = setting("level")
    reference = float(setting("reference"))
    macro = globals().get("macro") or None
    run = globals().get("run") or ""

    instances, xs, ys, volts = read_voltages(signoff / "ir" / f"{net}.voltage.csv")
    log_path = need_file(signoff / "ir" / f"{net}.log")
    log = log_path.read_text()
    supply = log_volts(log, "Supply voltage", log_path)
    logged = log_volts(log, "Worstcase IR drop", log_path)
    drops = volts if supply == 0 else supply - volts
    index = int(numpy.argmax(drops))
    worst = float(drops[index])
    if worst <= 0:
        raise Missing(f"{net} has no drop")

    # The log prints three digits, the table to the microvolt.
    if abs(worst - logged) > 0.006 * logged + 2e-6:
        raise Missing(f"{net}: {worst * 1e3:.3f} mV in the table against {logged * 1e3:.3f} mV in {log_path}")

    milliwatts, workload, mode, corner = power_basis(signoff / "report.json")
    units, die, placed = read_def(signoff / "layout" / "final.def", macro)

    macros = []
    if macro:
        if not placed:
            raise Missing(f"no {macro} instance in {signoff / 'layout' / 'final.def'}")
        _, macro_die, _ = read_def(setting("macro_def"), None)
        size = (macro_die[2] - macro_die[0], macro_die[3] - macro_die[1])
        for name, x, y, orientation in placed:
            if orientation not in ("N", "S", "FN", "FS"):
                raise Missing(f"{name} is placed {orientation}, which the map does not turn")
            macros.append((name, x / units, y / units, x / units + size[0], y / units + size[1]))

    boxes, source_text, straps = read_sources(pathlib.Path(setting("config")), net, signoff / "ir" / f"{net}.tcl", units)

    # A ground net's log gives 0 V, so the level's supply comes from its power nets.
    supplies = set()
    for other in sorted((signoff / "ir").glob("*.log")):
        volts_there = log_volts(other.read_text(), "Supply voltage", other)
        if volts_there:
            supplies.add(volts_there)
    if len(supplies) != 1:
        raise Missing(f"power nets in {signoff / 'ir'} have supplies {sorted(supplies)}")
    solved = supplies.pop()

    percent = 100 * worst / reference
    header = [f"{level} {net} static IR drop"]
    if run:
        header.append(f"run {run}")
    header += [
        f"worst {worst * 1e3:.2f} mV, {percent:.2f}% of {reference:g} V ({100 * worst / solved:.2f}% of {solved:.2f} V solved)",
        f"at {instances[index]} ({xs[index]:.3f}, {ys[index]:.3f}) um",
        f"{float(milliwatts):.2f} mW, {workload}, {mode}, {corner}",
        f"sources: {source_text}",
    ]
    rail = {
        "die": die, "x": xs, "y": ys, "drop": drops, "worst": worst, "reference": reference,
        "worst_x": xs[index], "worst_y": ys[index],
        # a few nodes are drawn one by one, with their values
        "dense": len(drops) > 100,
        "macros": macros, "sources": boxes, "header": header,
        "source_label": "pin strap, fed" if straps else "bump", "straps": straps,
    }

    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    render(pathlib.Path(setting("out")), FULL_SIDE / max(width_um, height_um), 20, rail)

    # small picture within SMALL_WIDTH x SMALL_HEIGHT, with text at its own size
    text_size = 11
    spare_width = SMALL_WIDTH - 21 * text_size
    spare_height = SMALL_HEIGHT - 34 * text_size
    render(pathlib.Path(setting("small")), min(spare_width / width_um, spare_height / height_um), text_size, rail)

    print(f"{level} {net}: worst {worst * 1e3:.3f} mV, {percent:.3f}% of {reference:g} V, "
          f"at {instances[index]} ({xs[index]:.3f}, {ys[index]:.3f})")


try:
    main()
except (Missing, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
    print(f"ir_maps: {error}", file=sys.stderr)
    sys.exit(1)
