# Layout picture of a placed or routed DEF, drawn by KLayout without a display:
# cell outlines, the M5 and M6 power straps and the pins by default.
# klayout -zz -r flow/layout_image.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png
#   [-rd layers="OUTLINE M2 M3"] [-rd box="x0 y0 x1 y1"] (um)
import pya

if "layers" in globals():
    shown = set(layers.split())
else:
    shown = {"OUTLINE", "M5", "M6", "M5.PIN", "M6.PIN"}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# The kit's LEF macros name FOREIGN cells; draw their LEF geometry instead.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
for config, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                      ("text-visible", "false"), ("inst-visible", "false"),
                      ("no-stipple", "true")]:
    view.set_config(config, value)

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_name in shown
    if node.source_name == "OUTLINE":
        node.frame_color = 0x5a5a5a
        # Hollow, so that abutting cells show as rows of frames
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

if "box" in globals():
    x0, y0, x1, y1 = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(png, 1600, 1000)
