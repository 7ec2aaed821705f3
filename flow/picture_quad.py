# Doha-VPE quad cluster layout picture
import os
import re
import struct
import tempfile
import zlib

import pya

gds = os.environ["GDS"]
def_file = os.environ["DEF"]
image = os.environ["IMAGE"]
platform = os.environ["PLATFORM_DIR"]
# Optional window in um, x0 y0 x1 y1, for a close view of the strip
window = [float(value) for value in os.environ.get("WINDOW", "").split()]

# Strip cells by kind, first match on the instance or master name wins
kinds = [
    ("cluster flops", 0x3a8fe8, r"^SDFH"),
    ("clock tree", 0xffffff, r"^(clk_root|clk_branch|clk_leaf|clkbuf_)"),
    ("clock delay chains", 0xe8e03a, r"^clk_delay_"),
    ("port buffers", 0x4cc25a, r"_port_buffer$"),
    ("hold and repair buffers", 0xe8413a, r"^(hold|rebuffer|load_slew|split|wire|input|output)\d*"),
    ("reset and control logic", 0xb45ae8, r"."),
]
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Read the die and the placed instances from the DEF
components = []
die = None
with open(def_file) as stream:
    section = None
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DIEAREA":
            die = (int(fields[2]), int(fields[3]), int(fields[6]), int(fields[7]))
        elif fields[0] == "COMPONENTS":
            section = fields[0]
        elif fields[0] == "END":
            section = None
        elif section == "COMPONENTS" and fields[0] == "-":
            place = fields.index("(")
            name = fields[1].replace("\\", "")
            components.append((name, fields[2], int(fields[place + 1]), int(fields[place + 2])))
if die is None or not components:
    raise SystemExit(f"picture_quad: no die or components in {def_file}")

# Open the layout with the kit's colours, the PEs drawn through
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
scale = top.bbox().width() / (die[2] - die[0])

# Show the signal metals faintly and M9 a little, not the devices
routing = {20: 0x202a40, 30: 0x202a40, 40: 0x34406a, 50: 0x28304a, 60: 0x2a2a44, 70: 0x2a2a44, 90: 0x3a2a2a}
# Dim the metals further and drop M9 in the strip's close views
faint = {20: 0x12161f, 30: 0x12161f, 40: 0x181c2c, 50: 0x141824, 60: 0x141422, 70: 0x141422}


# Show only the given metals and the picture's own layers
def style(metals, hidden=()):
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        number = props.source_layer
        if number >= 1000:
            props.visible = number not in hidden
        else:
            props.visible = number in metals and props.source_datatype == 0
            if props.visible:
                props.fill_color = metals[number]
                props.frame_color = metals[number]
                props.dither_pattern = 0
        view.set_layer_properties(layer, props)
        layer.next()


def add_layer(number, colour, fill=True, width=1):
    index = layout.layer(number, 0)
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = width
    view.insert_layer(view.end_layers(), props)
    return index


# Draw each standard cell of the strip as a box coloured by its kind
kind_layers = [add_layer(1000 + number, colour) for number, (_, colour, _) in enumerate(kinds)]
patterns = [re.compile(pattern) for _, _, pattern in kinds]
sizes = {}
pes = []
counts = [0] * len(kinds)
for name, master, x, y in components:
    if physical.match(master):
        continue
    if master == "doha_vpe_compact":
        pes.append((name, x, y))
        continue
    if master not in sizes:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"picture_quad: {master} of {name} is not in {gds}")
        sizes[master] = cell.bbox_per_layer(layout.layer(100, 0))
    box = sizes[master]
    number = next(index for index, pattern in enumerate(patterns)
                  if pattern.search(master if index == 0 else name))
    counts[number] += 1
    left = round(x * scale)
    bottom = round(y * scale)
    top.shapes(kind_layers[number]).insert(pya.Box(left, bottom, left + box.width(), bottom + box.height()))
if len(pes) != 4:
    raise SystemExit(f"picture_quad: {len(pes)} PEs in {def_file}")

# Outline and label each PE, with its size from its abstract
with open(os.path.join(os.environ["PE_LEF"])) as stream:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
pe_width, pe_height = (round(float(value) * 1000 * scale) for value in size.groups())
outline_layer = add_layer(1100, 0xffffff, fill=False, width=3)
label_layer = add_layer(1101, 0xffffff)
text_size = round(12000 * scale) if not window else round(2500 * scale)
for name, x, y in sorted(pes):
    box = pya.Box(round(x * scale), round(y * scale), round(x * scale) + pe_width, round(y * scale) + pe_height)
    top.shapes(outline_layer).insert(box)
    text = pya.Text(name, pya.Trans(box.center().x, box.center().y))
    text.size = text_size
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)
top.shapes(outline_layer).insert(pya.Box(0, 0, round(die[2] * scale), round(die[3] * scale)))

# Write the legend inside the PE row's top margin of the view
step = round((11000 if not window else 1200) * scale)
if window:
    legend_x = round((window[0] * 1000 + 1000) * scale)
    legend_y = round((window[3] * 1000 - 1500) * scale)
else:
    legend_x = round(die[2] * scale) + step
    legend_y = round(die[3] * scale) - step
for number, (title, _, _) in enumerate(kinds):
    y = legend_y - number * step
    top.shapes(kind_layers[number]).insert(pya.Box(legend_x, y, legend_x + step // 2, y + step // 2))
    text = pya.Text(f"{title} ({counts[number]})", pya.Trans(legend_x + step, y + step // 4))
    text.size = step * 3 // 4
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)

# Label each PE's span of the strip for its close view
panel_width = 240000
panel_height = 14000
panel_layer = add_layer(1102, 0xffffff)
panels = []
for index, (name, _, y) in enumerate(sorted(pes)):
    left = index * panel_width
    right = min(left + panel_width, die[2])
    title = f"strip under {name}, x {left // 1000} to {right // 1000} um"
    text = pya.Text(title, pya.Trans(round((left + 3000) * scale), round((y + 1900) * scale)))
    text.size = round(1600 * scale)
    text.valign = pya.Text.VAlignCenter
    top.shapes(panel_layer).insert(text)
    panels.append((title, left))

    # Mark every 20 um along the margin under the rows
    for mark in range(left + 20000, min(left + panel_width, right + 1), 20000):
        top.shapes(panel_layer).insert(pya.Box(round((mark - 80) * scale), 0, round((mark + 80) * scale), round(500 * scale)))
        text = pya.Text(f"{mark // 1000}", pya.Trans(round(mark * scale), round(1250 * scale)))
        text.size = round(1000 * scale)
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        top.shapes(panel_layer).insert(text)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "2")
microns = scale * layout.dbu


# Decode an 8-bit PNG into rows of RGB
def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 8
    compressed = []
    while position < len(data):
        length, chunk = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if chunk == b"IHDR":
            width, height, bits, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
            if bits != 8 or colour not in (2, 6) or interlace:
                raise SystemExit(f"picture_quad: {path} is not 8-bit RGB or RGBA without interlace")
        elif chunk == b"IDAT":
            compressed.append(body)
        position += 12 + length
    raw = zlib.decompress(b"".join(compressed))
    channels = 3 if colour == 2 else 4
    stride = width * channels
    previous = bytearray(stride)
    rows = []
    for number in range(height):
        start = number * (stride + 1)
        method = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        if method == 1:
            for index in range(channels, stride):
                row[index] = (row[index] + row[index - channels]) & 255
        elif method == 2:
            row = bytearray((value + above) & 255 for value, above in zip(row, previous))
        elif method == 3:
            for index in range(stride):
                left = row[index - channels] if index >= channels else 0
                row[index] = (row[index] + ((left + previous[index]) >> 1)) & 255
        elif method == 4:
            for index in range(stride):
                if index >= channels:
                    left = row[index - channels]
                    corner = previous[index - channels]
                else:
                    left = corner = 0
                above = previous[index]
                estimate = left + above - corner
                near_left = abs(estimate - left)
                near_above = abs(estimate - above)
                near_corner = abs(estimate - corner)
                if near_left <= near_above and near_left <= near_corner:
                    predicted = left
                elif near_above <= near_corner:
                    predicted = above
                else:
                    predicted = corner
                row[index] = (row[index] + predicted) & 255
        elif method:
            raise SystemExit(f"picture_quad: {path} has filter type {method}")
        previous = row
        # Drop the alpha channel
        rows.append(bytes(row) if channels == 3 else bytes(row[channel] for channel in range(stride) if channel % 4 != 3))
    return width, rows


# Encode rows of RGB unfiltered
def write_png(path, width, rows):
    raw = b"".join(b"\0" + row for row in rows)
    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        for chunk, body in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")):
            stream.write(struct.pack(">I", len(body)) + chunk + body)
            stream.write(struct.pack(">I", zlib.crc32(chunk + body)))


# Write a single close view when a window is given
if window:
    style(routing, hidden={1102})
    view.zoom_box(pya.DBox(*(value * 1000 * microns for value in window)))
    view.save_image(image, 1600, round(1600 * (window[3] - window[1]) / (window[2] - window[0])))
    print(f"picture_quad: {image}: " + ", ".join(f"{title} {count}" for (title, _, _), count in zip(kinds, counts)))
    raise SystemExit(0)

# Render the whole die, then each PE's span of the strip with M9 hidden
width = 3200
views = []
with tempfile.TemporaryDirectory() as folder:
    style(routing, hidden={1102})
    whole = pya.DBox(-2000 * microns, -2000 * microns, (die[2] + 240000) * microns, (die[3] + 2000) * microns)
    view.zoom_box(whole)
    views.append(os.path.join(folder, "die.png"))
    view.save_image(views[-1], width, round(width * whole.height() / whole.width()))
    print("picture_quad: rendered the die")
    style(faint, hidden={1101})
    for number, (title, left) in enumerate(panels):
        view.zoom_box(pya.DBox(left * microns, 0, (left + panel_width) * microns, panel_height * microns))
        views.append(os.path.join(folder, f"strip{number}.png"))
        view.save_image(views[-1], width, round(width * panel_height / panel_width))
        print(f"picture_quad: rendered the {title}")

    # Stack the views with a grey rule between them
    rows = []
    rule = bytes([0x60] * 3 * width)
    for path in views:
        view_width, view_rows = read_png(path)
        if view_width != width:
            raise SystemExit(f"picture_quad: {path} is {view_width} pixels wide, not {width}")
        if rows:
            rows += [rule] * 3
        rows += view_rows
write_png(image, width, rows)
print(f"picture_quad: {image}: {width} x {len(rows)}, " + ", ".join(f"{title} {count}" for (title, _, _), count in zip(kinds, counts)))
