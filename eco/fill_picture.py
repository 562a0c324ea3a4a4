# A picture of one region of a GDS with its fill: klayout -b -r with -rd gds_in, png_out and window
# (x1 y1 x2 y2 in um), layers=Metal4 to show Metal4 too, and highlight, a file of boxes to draw in black
import pya

view = pya.LayoutView()
view.load_layout(gds_in, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# cell outlines, then Metal2 and Metal3 (and Metal4 where asked) with their fill in lighter shades
shown = [(189, 4, 0x808080, "cell outlines"), (10, 0, 0x2060c0, "Metal2"), (10, 22, 0x90b8f0, "Metal2 fill"),
         (30, 0, 0xc02020, "Metal3"), (30, 22, 0xf0a0a0, "Metal3 fill")]
if "Metal4" in globals().get("layers", ""):
    shown += [(50, 0, 0x20a040, "Metal4"), (50, 22, 0xa0e0b0, "Metal4 fill")]
for layer, datatype, colour, name in shown:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if datatype == 22 else 1
    properties.transparent = datatype != 22
    view.insert_layer(view.end_layers(), properties)

# the wires of a fix, from a file of "x1 y1 x2 y2" boxes in database units, drawn on top in black
if "highlight" in globals():
    layout = view.cellview(0).layout()
    marked = layout.layer(255, 0)
    top = view.cellview(0).cell
    with open(highlight) as stream:
        for line in stream:
            top.shapes(marked).insert(pya.Box(*[int(value) for value in line.split()]))
    properties = pya.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.name = "fix"
    properties.fill_color = 0x000000
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

x1, y1, x2, y2 = [float(value) for value in window.split()]
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(png_out, 800, 600)
print(f"fill-picture: {png_out}")
