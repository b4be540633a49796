# Floorplan picture from the JSON that scripts/layout_dump.py writes

import json
import re

import pya

with open(layout) as source:
    data = json.load(source)
run_name = globals().get("run", "")
bus_span_width = float(span_width)

# units by the first level of the register names, in pipeline order
units = [
    ("input and control", ("u_input", "u_pixel_control"), "#8c6d31"),
    ("line store", ("u_line_store",), "#1f77b4"),
    ("estimators", ("u_est_",), "#ff7f0e"),
    ("conversion", ("u_conv_",), "#2ca02c"),
    ("candidate store", ("u_candidate_store",), "#9467bd"),
    ("scorer", ("u_scorer",), "#d62728"),
    ("selector", ("u_selector",), "#e377c2"),
    ("cleanup", ("g_clean_",), "#17becf"),
    ("output", ("u_output",), "#bcbd22"),
    ("statistics bus", ("u_stat_pipe",), "#3b3b8f"),
]
unknown_colour = "#b4b4b4"

macro_labels = {
    "u_line_store": "line store",
    "u_cand_h": "cand H",
    "u_cand_v": "cand V",
    "u_cand_d45": "cand D45",
    "u_cand_d135": "cand D135",
    "u_counts": "counts",
}


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(units):
        if name.startswith(prefixes):
            return index
    return None


def macro_label(name):
    cleanup = re.match(r"g_clean_(\d+)\.", name)
    if cleanup:
        return f"cleanup {cleanup.group(1)}"
    for token, label in macro_labels.items():
        if token in name.split("."):
            return label
    raise SystemExit(f"no label for macro {name}")


def blend(colour, weight):
    channels = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(255 - weight * (255 - value)):02x}" for value in channels)


die_x0, die_y0, die_x1, die_y1 = data["die"]
core_x0, core_y0, core_x1, core_y1 = data["core"]

# cell area and register area by unit in bins of four rows
bin_size = 1.08
columns = int((die_x1 - die_x0) / bin_size) + 1
rows = int((die_y1 - die_y0) / bin_size) + 1
cell_area = [[0.0] * columns for _ in range(rows)]
register_area = [[[0.0] * len(units) for _ in range(columns)] for _ in range(rows)]
for x0, y0, x1, y1, kind, name in data["cells"]:
    column = int(((x0 + x1) / 2 - die_x0) / bin_size)
    row = int(((y0 + y1) / 2 - die_y0) / bin_size)
    area = (x1 - x0) * (y1 - y0)
    cell_area[row][column] += area
    unit = unit_of(name)
    if kind == "register" and unit is not None:
        register_area[row][column][unit] += area


def window_sum(grid, row, column, reach, pick):
    total = 0.0
    for r in range(max(0, row - reach), min(rows, row + reach + 1)):
        for c in range(max(0, column - reach), min(columns, column + reach + 1)):
            total += pick(grid[r][c])
    return total


# Each bin takes the unit with the most register area within 5.4 um, since synthesis leaves the
# combinational cells unnamed. Density sets the shade, averaged over 3.24 um.
shades = (0.4, 0.7, 1.0)
bins = {}
for row in range(rows):
    for column in range(columns):
        density = window_sum(cell_area, row, column, 1, float) / (9 * bin_size * bin_size)
        if density == 0.0:
            continue
        weights = [window_sum(register_area, row, column, 2, lambda bin_units: bin_units[unit])
                   for unit in range(len(units))]
        best = max(range(len(units)), key=lambda unit: (weights[unit], -unit))
        colour = units[best][2] if weights[best] > 0.0 else unknown_colour
        shade = shades[0] if density < 0.25 else shades[1] if density < 0.5 else shades[2]
        box = pya.DBox(die_x0 + column * bin_size, die_y0 + row * bin_size,
                       die_x0 + (column + 1) * bin_size, die_y0 + (row + 1) * bin_size)
        bins.setdefault(blend(colour, shade), []).append(box)

# drawing in microns, one layer per style
drawing = pya.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("picture")
styles = []


# Layers draw in the order they are made, later ones on top.
def layer_for(fill, frame=None, width=1, line_style=-1):
    key = (fill, frame, width, line_style)
    for index, style in enumerate(styles):
        if style == key:
            return drawing.layer(index + 1, 0)
    styles.append(key)
    return drawing.layer(len(styles), 0)


def add_box(layer, box):
    top.shapes(layer).insert(pya.DBox(*box))


text_generator = pya.TextGenerator.default_generator()


def text_region(string, height, x, y, align="left", rotation=0, fit=None):
    # KLayout's stock font has 0.7 um capitals at magnification 1.
    region = text_generator.text(string, drawing.dbu, height / 0.7)
    width = region.bbox().width() * drawing.dbu
    if fit and width > fit:
        region = text_generator.text(string, drawing.dbu, height / 0.7 * fit / width)
        width = region.bbox().width() * drawing.dbu
    shift = {"left": 0.0, "center": -width / 2, "right": -width}[align]
    region.transform(pya.ICplxTrans(1.0, 0, False, round(shift / drawing.dbu), 0))
    transform = pya.DCplxTrans(1.0, rotation, False, x, y)
    return region.transformed(pya.ICplxTrans(transform.to_itrans(drawing.dbu)))


# Labels go in last, so that they draw over the macros.
labels = []


def add_text(string, height, x, y, colour="#202020", align="left", rotation=0, fit=None):
    labels.append((colour, text_region(string, height, x, y, align, rotation, fit)))


# cells
for colour in sorted(bins):
    region = pya.Region()
    for box in bins[colour]:
        region.insert(pya.Box.from_dbox(box * (1 / drawing.dbu)))
    top.shapes(layer_for(colour, colour)).insert(region.merged())

# bus span and fences
span_center = (core_x0 + core_x1) / 2
span_x0, span_x1 = span_center - bus_span_width / 2, span_center + bus_span_width / 2
span_layer = layer_for(None, "#000000", 2, line_style=2)
for x in (span_x0, span_x1):
    top.shapes(span_layer).insert(pya.DPath([pya.DPoint(x, die_y0), pya.DPoint(x, die_y1)], 0))
fence_layer = layer_for(None, "#202020", 2)
for region in data["regions"]:
    x0, y0, x1, y1 = region["box"]
    add_box(fence_layer, region["box"])
    add_text(region["name"].replace("bus_", "").replace("stage", "stage "), 3.5,
             (x0 + x1) / 2, (y0 + y1) / 2 - 1.75, colour="#ffffff", align="center")

# macros
macro_layer = layer_for("#e8e8e8", "#202020", 2)
for macro in data["macros"]:
    x0, y0, x1, y1 = macro["box"]
    add_box(macro_layer, macro["box"])
    label = macro_label(macro["name"])
    size = macro["master"].split("_")[-1].replace("x", " x ")
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x1 - x0 > 25.0:
        add_text(label, 4.5, x, y + 1.0, align="center", fit=x1 - x0 - 4.0)
        add_text(size, 3.0, x, y - 4.5, colour="#505050", align="center")
    else:
        add_text(label, 4.5, x - 1.0, y, align="center", rotation=90, fit=y1 - y0 - 4.0)
        add_text(size, 3.0, x + 4.5, y, colour="#505050", align="center", rotation=90)

# die and core
add_box(layer_for(None, "#000000", 3), (die_x0, die_y0, die_x1, die_y1))
core_layer = layer_for(None, "#707070", 1)
add_box(core_layer, (core_x0, core_y0, core_x1, core_y1))

# ports, drawn outward from the die edge and wider than they are
pin_layer = layer_for("#202020", "#202020")
edges = {"south": [], "north": [], "west": [], "east": []}
for pin in data["pins"]:
    x0, y0, x1, y1 = pin["box"]
    if y0 <= die_y0 + 0.01:
        edges["south"].append(pin)
        add_box(pin_layer, ((x0 + x1) / 2 - 0.2, die_y0 - 3.0, (x0 + x1) / 2 + 0.2, die_y0))
    elif y1 >= die_y1 - 0.01:
        edges["north"].append(pin)
        add_box(pin_layer, ((x0 + x1) / 2 - 0.2, die_y1, (x0 + x1) / 2 + 0.2, die_y1 + 3.0))
    elif x0 <= die_x0 + 0.01:
        edges["west"].append(pin)
        add_box(pin_layer, (die_x0 - 3.0, (y0 + y1) / 2 - 0.2, die_x0, (y0 + y1) / 2 + 0.2))
    else:
        edges["east"].append(pin)
        add_box(pin_layer, (die_x1, (y0 + y1) / 2 - 0.2, die_x1 + 3.0, (y0 + y1) / 2 + 0.2))


def span(pins, axis):
    values = [(pin["box"][axis] + pin["box"][axis + 2]) / 2 for pin in pins]
    return min(values), max(values)


def group(edge, prefixes):
    return [pin for pin in edges[edge] if pin["name"].startswith(prefixes)]


low, high = span(group("south", ("stat_in_", "fab_")), 0)
add_text(f"stat_in ({len(group('south', ('stat_in_',)))}), fab_clk, fab_rst_n", 3.5,
         (low + high) / 2, die_y0 - 7.5, align="center")
low, high = span(group("north", ("stat_out_", "scan_fab_", "scan_en")), 0)
add_text(f"stat_out ({len(group('north', ('stat_out_',)))}), scan_en, scan_fab", 3.5,
         (low + high) / 2, die_y1 + 4.5, align="center")
add_text(f"scan_pix ({len(group('north', ('scan_pix_in',)))} pairs)", 3.5, die_x0 + 2.0, die_y1 + 4.5)

# The west label is longer than its pins' span, so it ends at the die corner.
add_text(f"raw stream, pix_clk, pix_rst_n ({len(edges['west'])})", 3.5, die_x0 - 4.5,
         die_y1, align="right", rotation=90)
low, high = span(edges["east"], 1)
add_text(f"RGB stream ({len(edges['east'])})", 3.5, die_x1 + 4.5, (low + high) / 2,
         align="center", rotation=270)

# legend
legend_x = die_x1 + 14.0
legend_y = die_y1 + 4.0
step = 6.6
swatch = 4.2


def legend_row(text):
    global legend_y
    legend_y -= step
    add_text(text, 3.4, legend_x + swatch + 2.0, legend_y)
    return (legend_x, legend_y - 0.6, legend_x + swatch, legend_y + swatch - 0.6)


def legend_note(lines):
    global legend_y
    legend_y -= 1.8
    for line in lines:
        legend_y -= 4.4
        add_text(line, 2.9, legend_x, legend_y, colour="#505050")
    legend_y -= 1.8


add_text(data["design"] + (f", run {run_name}" if run_name else ""), 4.5, legend_x, legend_y)
legend_note((f"from {data['database'].split('/')[-1]}",
             f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um",
             f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um"))
legend_y -= 7.0
add_text("cells by unit", 3.8, legend_x, legend_y)
for name, _, colour in units + [("unit not known", (), unknown_colour)]:
    add_box(layer_for(colour, colour), legend_row(name))
x0, y0, x1, y1 = legend_row("")
for index, shade in enumerate(shades):
    colour = blend(unknown_colour, shade)
    add_box(layer_for(colour, colour), (x0 + index * swatch, y0, x1 + index * swatch, y1))
add_text("density <25 %, <50 %, more", 3.4, x0 + 3 * swatch + 2.0, legend_y)
legend_note(("Only registers keep their unit in", "the netlist: a 1.08 um bin shows",
             "the unit with the most register", "area within 5.4 um."))

add_box(macro_layer, legend_row("SRAM macro, words x bits"))
x0, y0, x1, y1 = legend_row(f"bus span, {bus_span_width:g} um")
for x in (x0 + 1.0, x1 - 1.0):
    top.shapes(span_layer).insert(pya.DPath([pya.DPoint(x, y0), pya.DPoint(x, y1)], 0))
add_box(fence_layer, legend_row("bus stage register fence"))
add_box(core_layer, legend_row("core boundary"))
x0, y0, x1, y1 = legend_row("port, drawn enlarged")
for index in range(4):
    add_box(pin_layer, (x0 + index * 1.2, y0, x0 + index * 1.2 + 0.4, y1))
legend_note(("Routing, fill and tap cells", "are not drawn."))

for colour, region in labels:
    top.shapes(layer_for(colour, colour, 0)).insert(region)

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
for index, (fill, frame, width, line_style) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.dither_pattern = 0 if fill else 1
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.frame_color = int(frame[1:], 16) if frame else properties.fill_color
    properties.width = width
    properties.line_style = line_style
    view.insert_layer(view.end_layers(), properties)

frame = pya.DBox(die_x0 - 12.0, die_y0 - 12.0, legend_x + 100.0, die_y1 + 12.0)
width = 1000
height = round(frame.height() * width / frame.width())
view.save_image_with_options(image, width, height, 3, 3, 0, frame, False)
print(f"wrote {image}, {width} x {height} pixels")
