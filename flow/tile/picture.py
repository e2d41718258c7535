import collections

import pya

# CELLS BY UNIT
# The dump has the die, then one line a cell: its module path and outline in
# database units. A cell is drawn in the colour of its unit: the second level of
# the hierarchy where that holds 1,000 cells or more, else the first. Taps, port
# buffers and scan drivers are grey.
with open(cells_file) as dump:
    die = [int(value) for value in dump.readline().split()[1:]]
    cells = [line.split() for line in dump]

second_level = collections.Counter("/".join(cell[0].split("/")[:2]) for cell in cells)
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("mtr_tile")
units = {}
centres = {}
for path, *corners in cells:
    levels = path.split("/")
    unit = "/".join(levels[:2]) if second_level["/".join(levels[:2])] >= 1000 else levels[0]
    x0, y0, x1, y1 = (int(value) for value in corners)
    if unit not in units:
        units[unit] = picture.layer(len(units) + 1, 0)
        centres[unit] = [0, 0, 0]
    canvas.shapes(units[unit]).insert(pya.Box(x0, y0, x1, y1))
    centre = centres[unit]
    centre[0] += (x0 + x1) // 2
    centre[1] += (y0 + y1) // 2
    centre[2] += 1

outline = picture.layer(100, 0)
canvas.shapes(outline).insert(pya.Box(*die))
labels = picture.layer(101, 0)
for unit, (x, y, count) in centres.items():
    if unit != "tile":
        label = "/".join(level.removeprefix("u_") for level in unit.split("/"))
        canvas.shapes(labels).insert(pya.Text(label, x // count, y // count))

# IMAGE
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
colours = [0xE6194B, 0x3CB44B, 0xFFE119, 0x4363D8, 0xF58231, 0x911EB4, 0x46F0F0, 0xF032E6,
           0xBCF60C, 0xFABEBE, 0x008080, 0xE6BEFF, 0x9A6324, 0xAAFFC3, 0x808000, 0xFFD8B1]
position = 0
for unit in units:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (picture.get_info(units[unit]).layer, index + 1)
    colour = 0x606060 if unit == "tile" else colours[position % len(colours)]
    if unit != "tile":
        position += 1
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for layer_number in (100, 101):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layer_number, index + 1)
    properties.frame_color = 0xFFFFFF
    properties.fill_color = 0xFFFFFF
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("default-text-size", "3")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
