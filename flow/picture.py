# Doha-VPE layout picture
import os
import re

import pya

gds = os.environ["GDS"]
def_file = os.environ["DEF"]
image = os.environ["IMAGE"]
platform = os.environ["PLATFORM_DIR"]

# Unit regions by instance name, first match wins
units = [
    ("lanes", 0x3a8fe8, r"u_vec\.gen_lane"),
    ("crossbar and operands", 0xe8a33a, r"u_vec\.(vx|vr|vm\d|opnd|va)_"),
    ("write-back", 0xe8413a, r"u_vec\.(wb_|u_bank)"),
    ("scalar core", 0x4cc25a, r"(u_core|u_imem|u_dmem|u_cpif)\."),
    ("inbound", 0xb45ae8, r"(u_inbound\.|in_ready\$)"),
    ("outbound", 0x3ad6d0, r"(u_outbound\.|out_valid\$)"),
    ("configuration", 0xe8e03a, r"u_cfg\."),
    ("spare cells", 0xff4fc8, r"spare_"),
    ("clock tree and gates", 0xffffff, r"(clkbuf_|u_clock_gates\.)"),
]
other_colour = 0x6a6a6a
macro_labels = [
    (r"u_vec\.u_bank(\d)\.u_sram_(lo|hi)\.u_macro", lambda m: f"bank{m[1]} {m[2]}"),
    (r"u_vec\.u_bank(\d)\.u_sram\.u_macro", lambda m: f"bank{m[1]}"),
    (r"u_vec\.u_pat\.u_macro", lambda m: "pattern"),
    (r"u_imem\.u_sram(\d)\.u_macro", lambda m: f"imem{m[1]}"),
    (r"u_dmem\.u_sram(\d)\.u_macro", lambda m: f"dmem{m[1]}"),
]
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Read the die, the placed instances and the signal connections from the DEF
components = []
nets = []
die = None
pin_pair = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
with open(def_file) as stream:
    section = None
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DIEAREA":
            die = (int(fields[2]), int(fields[3]), int(fields[6]), int(fields[7]))
        elif fields[0] in ("COMPONENTS", "NETS"):
            section = fields[0]
        elif fields[0] == "END":
            section = None
        elif section == "COMPONENTS" and fields[0] == "-":
            place = fields.index("(")
            name = fields[1].replace("\\", "")
            components.append((name, fields[2], int(fields[place + 1]), int(fields[place + 2]), fields[place + 4]))
        elif section == "NETS" and fields[0] in ("-", "("):
            if fields[0] == "-":
                nets.append([])
            connections = line.split("+", 1)[0]
            nets[-1].extend(inst.replace("\\", "") for inst in pin_pair.findall(connections) if inst != "PIN")
if die is None or not components:
    raise SystemExit(f"picture: no die or components in {def_file}")

# Give each unnamed cell the unit of the nearest named cell in the netlist
unit_of = {}
patterns = [re.compile(pattern) for _, _, pattern in units]
for name, master, *_ in components:
    if master.startswith("fakeram"):
        continue
    for number, pattern in enumerate(patterns):
        if pattern.match(name):
            unit_of[name] = number
            break
neighbours = {}
for net in nets:
    # Skip wide nets (resets, enables, clocks), which would spread one unit everywhere
    if len(net) > 16:
        continue
    for inst in net:
        neighbours.setdefault(inst, []).extend(net)

# Spread from the unit flops only, so that the clock and spare colours stay on their own cells
clock_unit = len(units) - 1
spare_unit = len(units) - 2
frontier = [name for name, number in unit_of.items() if number not in (clock_unit, spare_unit)]
while frontier:
    reached = []
    for inst in frontier:
        for other in neighbours.get(inst, ()):
            if other not in unit_of:
                unit_of[other] = unit_of[inst]
                reached.append(other)
    frontier = reached
print(f"picture: {len(components)} instances, {len(unit_of)} given a unit")

# Open the layout with the kit's colours
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
scale = top.bbox().width() / (die[2] - die[0])

# Show the signal metals faintly, and neither the devices nor the M8 and M9 mesh
routing = {20: 0x202a40, 30: 0x202a40, 40: 0x28304a, 50: 0x28304a, 60: 0x2a2a44, 70: 0x2a2a44}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in routing and props.source_datatype == 0
    if props.visible:
        props.fill_color = routing[props.source_layer]
        props.frame_color = routing[props.source_layer]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()


# Add a drawing layer of the picture's own, on top of the kit's layers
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


# Draw each standard cell as a box coloured by its unit
unit_layers = [add_layer(1000 + number, colour) for number, (_, colour, _) in enumerate(units)]
other_layer = add_layer(1000 + len(units), other_colour)
sizes = {}
macros = []
for name, master, x, y, orientation in components:
    if physical.match(master):
        continue
    if master.startswith("fakeram"):
        macros.append((name, master, x, y, orientation))
        continue
    if master not in sizes:
        cell = layout.cell(master)
        if cell is None:
            raise SystemExit(f"picture: {master} of {name} is not in {gds}")
        sizes[master] = cell.bbox_per_layer(layout.layer(100, 0))
    box = sizes[master]
    target = unit_layers[unit_of[name]] if name in unit_of else other_layer
    left = round(x * scale)
    bottom = round(y * scale)
    top.shapes(target).insert(pya.Box(left, bottom, left + box.width(), bottom + box.height()))

# Outline and label each macro, with its size from the kit's LEF
outline_layer = add_layer(1100, 0xffffff, fill=False, width=3)
label_layer = add_layer(1101, 0xffffff)
text_size = round(3000 * scale)
for name, master, x, y, orientation in macros:
    with open(os.path.join(platform, "lef", f"{master}.lef")) as stream:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read())
    width, height = (round(float(value) * 1000 * scale) for value in size.groups())
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(round(x * scale), round(y * scale), round(x * scale) + width, round(y * scale) + height)
    top.shapes(outline_layer).insert(box)
    label = name
    for pattern, short in macro_labels:
        match = re.fullmatch(pattern, name)
        if match:
            label = short(match)
    # Run the label up a macro that is taller than wide
    rotation = pya.Trans.R90 if box.height() > box.width() else pya.Trans.R0
    text = pya.Text(label, pya.Trans(rotation, box.center().x, box.center().y))
    text.size = text_size
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)
top.shapes(outline_layer).insert(pya.Box(0, 0, round(die[2] * scale), round(die[3] * scale)))

# Write the legend beside the die
legend_x = round((die[2] + 6000) * scale)
step = round(8000 * scale)
legend_y = round(die[3] * scale) - step
for number, (title, _, _) in enumerate(units + [("other", other_colour, "")]):
    target = unit_layers[number] if number < len(units) else other_layer
    y = legend_y - number * step
    top.shapes(target).insert(pya.Box(legend_x, y, legend_x + step // 2, y + step // 2))
    text = pya.Text(title, pya.Trans(legend_x + step, y + step // 4))
    text.size = text_size * 5 // 6
    text.valign = pya.Text.VAlignCenter
    top.shapes(label_layer).insert(text)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "2")
microns = scale * layout.dbu
view.zoom_box(pya.DBox(-1000 * microns, -1000 * microns, (die[2] + 62000) * microns, (die[3] + 1000) * microns))
view.save_image(image, 1200, 720)
print(f"picture: {image}")
