"""Pictures of the static drop that a sign-off run found on each supply net of one level."""

import argparse
import csv
import html
import json
import math
import pathlib
import re
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = 40

# Viridis, sampled at ten points
RAMP = [
    (0x44, 0x01, 0x54), (0x48, 0x28, 0x78), (0x3E, 0x49, 0x89), (0x31, 0x68, 0x8E), (0x26, 0x82, 0x8E),
    (0x1F, 0x9E, 0x89), (0x35, 0xB7, 0x79), (0x6E, 0xCE, 0x58), (0xB5, 0xDE, 0x2B), (0xFD, 0xE7, 0x25),
]
EMPTY = "#e4e4e4"
FEED = "#e8202a"


class CannotRender(Exception):
    pass


def read_lines(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRender(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise CannotRender(f"{path} is empty")
    return text.splitlines()


def plain(name):
    return name.replace("\\", "")


# Run files

def read_report(folder):
    path = folder / "report.json"
    lines = read_lines(path)
    try:
        report = json.loads("\n".join(lines))
        level = report["name"]
        power_mw = float(report["figures"]["power_mw"])
        power_items = report["checks"]["power"]["items"]
        ir_notes = report["checks"]["ir"]["notes"]
        inputs = report["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRender(f"{path} has no name, power_mw, power and ir checks or inputs ({error!r})")
    workload = ""
    for item in power_items:
        if item.get("name") == "total":
            workload = re.sub(r"^[0-9.]+ mW ", "", item.get("text", ""))
    if not workload:
        raise CannotRender(f"{path} has no total in its power check, so the workload is unknown")
    databases = [(name, digest) for name, digest in inputs.items() if name.endswith(".odb")]
    return {"level": level, "power_mw": power_mw, "workload": workload, "ir_notes": ir_notes,
            "databases": databases}


def read_survey(folder):
    """Die, database units and the hardened blocks and macros, from the placement survey."""
    path = folder / "placement" / "survey.tsv"
    block_masters = set()
    blocks = {}
    die = None
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "block":
                dbu = int(fields[1])
                die = [int(value) / dbu for value in fields[3:7]]
            elif fields[0] == "master" and fields[2] == "BLOCK":
                block_masters.add(fields[1])
            elif fields[0] == "instance" and fields[2] in block_masters:
                blocks[plain(fields[1])] = [int(value) / dbu for value in fields[4:8]]
        except (IndexError, ValueError, NameError):
            raise CannotRender(f"{path} line {number} cannot be read: {line[:120]}")
    if die is None:
        raise CannotRender(f"{path} has no block line with the die")
    return die, dbu, blocks


def read_script(folder, net, dbu):
    """Feed boxes of the net, from the script that the ir check ran."""
    path = folder / "ir" / f"{net}.tcl"
    settings = {}
    for line in read_lines(path):
        match = re.match(r'set ::so::(net|sources) (.*)$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    missing = [key for key in ("net", "sources") if key not in settings]
    if missing:
        raise CannotRender(f"{path} sets no {', '.join(missing)}")
    if settings["net"] != f'"{net}"':
        raise CannotRender(f"{path} analyses {settings['net']}, not {net}")

    box = re.compile(r'\[list "([^"]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
    found = box.findall(settings["sources"])
    if not found or settings["sources"].count('[list "') != 2 * len(found):
        raise CannotRender(f"{path}: the sources list cannot be read as layer and box pairs")
    return [(layer, [int(value) / dbu for value in corners]) for layer, *corners in found]


def read_log(folder, net):
    path = folder / "ir" / f"{net}.log"
    lines = read_lines(path)
    fields = {}
    for line in lines:
        match = re.match(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
        if match and match.group(1) not in fields:
            fields[match.group(1)] = match.group(2)
    missing = [key for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop") if key not in fields]
    if missing or "SCRIPT FINISHED" not in lines:
        raise CannotRender(f"{path} is not a finished IR report (missing {', '.join(missing) or 'SCRIPT FINISHED'})")
    if fields["Net"] != net:
        raise CannotRender(f"{path} reports net {fields['Net']}, not {net}")
    try:
        watts = float(fields["Total power"].rstrip("W"))
        supply = float(fields["Supply voltage"].rstrip("V"))
        worst = float(fields["Worstcase IR drop"].rstrip("V"))
    except ValueError as error:
        raise CannotRender(f"{path}: {error}")

    # The log rounds to three digits, so its worst drop matches the voltage file to half of the last one
    mantissa = fields["Worstcase IR drop"].lower().split("e")
    decimals = len(mantissa[0].split(".")[1]) if "." in mantissa[0] else 0
    exponent = int(mantissa[1]) if len(mantissa) > 1 and mantissa[1] else 0
    tolerance = 0.5 * 10 ** (exponent - decimals) * 1.001
    return {"watts": watts, "supply": supply, "worst": worst, "tolerance": tolerance}


def read_voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    lines = read_lines(path)
    nodes = []
    for number, row in enumerate(csv.reader(lines), start=1):
        if number == 1:
            if row != VOLTAGE_COLUMNS:
                raise CannotRender(f"{path} starts with {row}, not the columns {VOLTAGE_COLUMNS}")
            continue
        try:
            if len(row) != len(VOLTAGE_COLUMNS):
                raise ValueError(f"{len(row)} fields")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError("not a finite number")
        except ValueError as error:
            raise CannotRender(f"{path} line {number} is not a node ({error}): {','.join(row)[:120]}")
        nodes.append((plain(row[0]), x, y, volts))
    if not nodes:
        raise CannotRender(f"{path} holds no node of {net}")
    return nodes


def level_net(folder, net, dbu, die):
    log = read_log(folder, net)
    feeds = read_script(folder, net, dbu)
    nodes = read_voltages(folder, net)
    ground = log["supply"] == 0.0

    points = []
    for name, x, y, volts in nodes:
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            raise CannotRender(f"{net}: node {name} at ({x}, {y}) lies outside the die")
        drop_mv = 1000 * (volts if ground else log["supply"] - volts)
        points.append((name, x, y, drop_mv))
    worst = max(points, key=lambda point: point[3])

    # A voltage file from another run would show a worst drop that the log never saw
    if abs(worst[3] / 1000 - log["worst"]) > log["tolerance"]:
        raise CannotRender(f"{net}: the voltage file's worst drop {worst[3]:.3f} mV differs from the log's "
                           f"{1000 * log['worst']:.3g} mV, so the two come from different runs")
    return {"net": net, "log": log, "feeds": feeds, "points": points, "worst": worst}


# Picture

def nice_step(span):
    raw = span / 6
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(fraction), len(RAMP) - 2)
    part = fraction - low
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))
    return f"#{red:02x}{green:02x}{blue:02x}"


def level_of(drop_mv, scale_mv):
    return min(LEVELS - 1, max(0, int(drop_mv / scale_mv * LEVELS)))


def level_colour(level):
    return colour((level + 0.5) / LEVELS)


# Outlines are filled even-odd shapes rather than strokes, since some SVG renderers drop strokes on closed shapes

def frame(left, top, right, bottom, width, fill):
    return (f'<path fill="{fill}" fill-rule="evenodd" d="M{left:.1f} {top:.1f}H{right:.1f}V{bottom:.1f}H{left:.1f}z'
            f'M{left + width:.1f} {top + width:.1f}V{bottom - width:.1f}H{right - width:.1f}V{top + width:.1f}z"/>')


def ring(x, y, radius, width, fill):
    inner = radius - width
    outer = f"M{x - radius:.1f} {y:.1f}a{radius} {radius} 0 1 0 {2 * radius} 0a{radius} {radius} 0 1 0 {-2 * radius} 0z"
    hole = f"M{x - inner:.1f} {y:.1f}a{inner} {inner} 0 1 0 {2 * inner} 0a{inner} {inner} 0 1 0 {-2 * inner} 0z"
    return f'<path fill="{fill}" fill-rule="evenodd" d="{outer}{hole}"/>'


def render(run, net_data, die, blocks, cell_um, scale_mv, alias):
    net = net_data["net"]
    x0, y0, x1, y1 = die
    width_um, height_um = x1 - x0, y1 - y0
    pixels = min(1000 / width_um, 640 / height_um)
    map_width, map_height = width_um * pixels, height_um * pixels
    left, top = 24, 118
    bar_left = left + map_width + 36
    canvas_width = max(bar_left + 110, 1100)
    notes_top = top + map_height + 28

    def px(x):
        return left + (x - x0) * pixels

    def py(y):
        return top + (y1 - y) * pixels

    # Cells of the net's own nodes, blocks apart
    columns = math.ceil(width_um / cell_um)
    rows = math.ceil(height_um / cell_um)
    cells = {}
    block_points = []
    for name, x, y, drop_mv in net_data["points"]:
        if name in blocks:
            block_points.append((name, x, y, drop_mv))
            continue
        key = (min(int((x - x0) / cell_um), columns - 1), min(int((y - y0) / cell_um), rows - 1))
        cells[key] = max(drop_mv, cells.get(key, drop_mv))

    strips = {}
    for row in range(rows):
        column = 0
        while column < columns:
            if (column, row) not in cells:
                column += 1
                continue
            level = level_of(cells[(column, row)], scale_mv)
            start = column
            while column + 1 < columns and (column + 1, row) in cells \
                    and level_of(cells[(column + 1, row)], scale_mv) == level:
                column += 1
            strips.setdefault(level, []).append(f"M{start} {row}h{column - start + 1}v1h-{column - start + 1}z")
            column += 1

    log = net_data["log"]
    worst_name, worst_x, worst_y, worst_mv = net_data["worst"]
    shown = f"{net} ({alias} at the top)" if alias else net
    notes = []
    if cells:
        notes.append(f"Each {cell_um:g} um cell shows the largest drop among the {net} nodes in it. "
                     f"Grey cells hold no node of {net}.")
    if block_points:
        notes.append(f"A hardened block or macro is one node of the solver, drawn as a dot where the voltage file "
                     f"places it ({len(block_points)} here).")
    if not cells:
        notes.append(f"{net} has only these {len(block_points)} nodes at this level, one for each block, "
                     f"so the picture shows points and not a field.")
    feed_note = next((part.strip() for note in run["ir_notes"] for part in re.split(r"[:;]", note)
                      if part.strip().startswith(f"{net} ")), "")
    notes.append(f"Red: the {len(net_data['feeds'])} feed boxes of {net}.tcl"
                 + (f" ({feed_note})." if feed_note else "."))
    notes.append("Sign-off computes the drop at the workload's power. A static drop scales with current, "
                 "so at 1.25 times that power every value here is 1.25 times larger.")

    canvas_height = notes_top + 20 * len(notes) + 12
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{canvas_width:.0f}" height="{canvas_height:.0f}" '
           f'viewBox="0 0 {canvas_width:.0f} {canvas_height:.0f}" font-family="Helvetica, Arial, sans-serif" '
           f'font-size="13">',
           '<!-- Generated by flow/irmaps/ir_map.py (make ir-maps) from a sign-off run -->',
           f'<rect width="100%" height="100%" fill="white"/>']

    # Title
    databases = ", ".join(f"{name} ({digest[:12]})" for name, digest in run["databases"])
    heading = f'{run["level"]}, {shown}, static drop, run {run["label"]}'
    title = [
        f'<text x="{left}" y="24" font-size="18" font-weight="bold">{html.escape(heading)}</text>',
        f'<text x="{left}" y="46">Sign-off folder {html.escape(str(run["folder"]))}, layout {html.escape(databases)}'
        f'</text>',
        f'<text x="{left}" y="66">Computed at the level\'s {run["power_mw"]:.2f} mW '
        f'{html.escape(run["workload"])}, of which {net} carries {1000 * log["watts"]:.3g} mW, '
        + (f'supply {log["supply"]:g} V' if log["supply"] else "ground, drop is the rise above 0 V") + '</text>',
        f'<text x="{left}" y="86">Worst {worst_mv:.2f} mV at ({worst_x:.3f}, {worst_y:.3f}) um, '
        f'{html.escape(worst_name)}; {len(net_data["points"])} nodes</text>',
    ]
    out += title

    # Map
    out.append(f'<clipPath id="die"><rect x="{left}" y="{top}" width="{map_width:.1f}" height="{map_height:.1f}"/>'
               f'</clipPath>')
    out.append(f'<rect x="{left}" y="{top}" width="{map_width:.1f}" height="{map_height:.1f}" fill="{EMPTY}"/>')
    cell_pixels = cell_um * pixels
    out.append(f'<g clip-path="url(#die)"><g transform="translate({left},{top + map_height:.2f}) '
               f'scale({cell_pixels:.4f},{-cell_pixels:.4f})" shape-rendering="crispEdges">')
    for level in sorted(strips):
        out.append(f'<path fill="{level_colour(level)}" d="{"".join(strips[level])}"/>')
    out.append("</g></g>")

    for name, (bx0, by0, bx1, by1) in sorted(blocks.items()):
        out.append(frame(px(bx0), py(by1), px(bx1), py(by0), 1, "#333"))
        label = name if len(name) * 7 < (bx1 - bx0) * pixels else re.split(r"[./]", name)[0]
        if len(label) * 7 < (bx1 - bx0) * pixels:
            out.append(f'<text x="{px(bx0) + 4:.1f}" y="{py(by1) + 14:.1f}" font-size="11" fill="#333">'
                       f'{html.escape(label)}</text>')

    for _, (fx0, fy0, fx1, fy1) in net_data["feeds"]:
        feed_width = max((fx1 - fx0) * pixels, 1.0)
        feed_height = max((fy1 - fy0) * pixels, 1.0)
        out.append(f'<rect x="{px(fx0):.1f}" y="{py(fy1):.1f}" width="{feed_width:.1f}" height="{feed_height:.1f}" '
                   f'fill="{FEED}" fill-opacity="0.75"/>')

    for name, x, y, drop_mv in block_points:
        fill = level_colour(level_of(drop_mv, scale_mv))
        out.append(f'<circle cx="{px(x):.1f}" cy="{py(y):.1f}" r="6" fill="{fill}"/>')
        out.append(ring(px(x), py(y), 6, 1.2, "black"))
        out.append(f'<text x="{px(x) + 9:.1f}" y="{py(y) + 4:.1f}" font-size="11">{drop_mv:.2f} mV</text>')

    out.append(ring(px(worst_x), py(worst_y), 13, 5, "white"))
    out.append(ring(px(worst_x), py(worst_y), 12, 3, "black"))
    label = f"worst {worst_mv:.2f} mV ({worst_x:.1f}, {worst_y:.1f})"
    label_width = len(label) * 8
    label_x = min(max(px(worst_x) + 14, left + 4), left + map_width - label_width - 4)
    label_y = py(worst_y) - 14 if py(worst_y) - 14 > top + 14 else py(worst_y) + 26
    out.append(f'<rect x="{label_x - 3:.1f}" y="{label_y - 13:.1f}" width="{label_width + 6}" height="18" '
               f'fill="white" fill-opacity="0.85"/>')
    out.append(f'<text x="{label_x:.1f}" y="{label_y:.1f}" font-weight="bold">{label}</text>')
    out.append(frame(left, top, left + map_width, top + map_height, 1.5, "black"))
    out.append(f'<text x="{left}" y="{top + map_height + 16:.1f}" font-size="11">({x0:g}, {y0:g}) um</text>')
    out.append(f'<text x="{left + map_width:.1f}" y="{top - 6}" font-size="11" text-anchor="end">'
               f'({x1:g}, {y1:g}) um</text>')

    # Colour scale
    bar_height = min(map_height, 320)
    step = nice_step(scale_mv)
    out.append(f'<text x="{bar_left}" y="{top - 6}" font-size="12">drop (mV)</text>')
    for level in range(LEVELS):
        band_top = top + bar_height * (1 - (level + 1) / LEVELS)
        out.append(f'<rect x="{bar_left}" y="{band_top:.2f}" width="20" height="{bar_height / LEVELS + 0.3:.2f}" '
                   f'fill="{level_colour(level)}"/>')
    out.append(frame(bar_left, top, bar_left + 20, top + bar_height, 1, "black"))
    tick = 0.0
    while tick <= scale_mv + 1e-9:
        tick_y = top + bar_height * (1 - tick / scale_mv)
        out.append(f'<line x1="{bar_left + 20}" y1="{tick_y:.1f}" x2="{bar_left + 25}" y2="{tick_y:.1f}" '
                   f'stroke="black"/>')
        out.append(f'<text x="{bar_left + 28}" y="{tick_y + 4:.1f}" font-size="12">{tick:g}</text>')
        tick += step
    out.append(f'<rect x="{bar_left}" y="{top + bar_height + 14:.1f}" width="20" height="12" fill="{EMPTY}"/>')
    out.append(f'<text x="{bar_left + 28}" y="{top + bar_height + 24:.1f}" font-size="12">no node</text>')
    out.append(f'<rect x="{bar_left}" y="{top + bar_height + 34:.1f}" width="20" height="8" fill="{FEED}"/>')
    out.append(f'<text x="{bar_left + 28}" y="{top + bar_height + 43:.1f}" font-size="12">feed</text>')

    for index, note in enumerate(notes):
        out.append(f'<text x="{left}" y="{notes_top + 14 + 20 * index:.1f}">{html.escape(note)}</text>')
    out.append("</svg>")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="sign-off output folder of one level")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the pictures")
    parser.add_argument("--run", default="", help="run name shown in the title, by default the folder's name")
    parser.add_argument("--cell-um", type=float, default=4.0)
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale, by default the worst drop rounded up")
    parser.add_argument("--alias", action="append", default=[], metavar="NET=TOPNET",
                        help="name of the level's net at the top, shown in the title")
    arguments = parser.parse_args()

    try:
        if arguments.cell_um <= 0:
            raise CannotRender(f"a cell of {arguments.cell_um} um")
        if any("=" not in pair for pair in arguments.alias):
            raise CannotRender(f"an alias is NET=TOPNET, not {arguments.alias}")
        aliases = dict(pair.split("=", 1) for pair in arguments.alias)
        run = read_report(arguments.folder)
        run["folder"] = arguments.folder
        run["label"] = arguments.run or arguments.folder.name
        die, dbu, blocks = read_survey(arguments.folder)
        nets = [level_net(arguments.folder, net, dbu, die) for net in arguments.nets]

        # One scale for every net of the level, so that the pictures compare
        scale_mv = arguments.scale_mv
        if scale_mv is None:
            worst_mv = max(data["worst"][3] for data in nets)
            step = nice_step(max(worst_mv, 1e-3))
            scale_mv = max(math.ceil(worst_mv / step), 1) * step
        if scale_mv <= 0:
            raise CannotRender(f"a colour scale of {scale_mv} mV")

        arguments.out.mkdir(parents=True, exist_ok=True)
        for data in nets:
            path = arguments.out / f"{run['level']}_{data['net']}.svg"
            path.write_text(render(run, data, die, blocks, arguments.cell_um, scale_mv, aliases.get(data["net"])))
            name, x, y, drop_mv = data["worst"]
            print(f"ir-maps: {path} ({len(data['points'])} nodes, worst {drop_mv:.2f} mV at ({x:.3f}, {y:.3f}), "
                  f"scale 0 to {scale_mv:g} mV, {path.stat().st_size // 1024} KB)")
    except CannotRender as error:
        print(f"ir-maps: cannot render {arguments.folder}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
