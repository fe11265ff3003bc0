# Layout picture of a placed or routed level (klayout -zz -r flow/picture.py -rd def=... -rd out=... -rd lefs="a b c")
# With -rd mode=tree the DEF holds only the clock tree (flow/clock_tree_def.tcl),
# and its wires are drawn wide over faint outlines.
import pya

def_file = globals()["def"]
out_file = out
lef_files = lefs.split()
width = int(globals().get("width", "1200"))
# Cell outlines hide the wires of a routed level at this scale
outlines = globals().get("outlines", "1") == "1"
tree = globals().get("mode", "layout") == "tree"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
if tree:
    options.lefdef_config.produce_pins = False
    options.lefdef_config.produce_lef_pins = False
    options.lefdef_config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layers: cell outlines and macros light, power straps and pins strong
colours = {"OUTLINE": 0x9aa7b8, "M1": 0x4c72b0, "M2": 0xdd8452, "M3": 0x55a868, "M4": 0xc44e52,
           "M5": 0x8172b3, "M6": 0x937860, "M7": 0xda8bc3}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    name = props.source_name if props.source_name else ""
    base = name.split(".")[0].split("/")[0].split(" ")[0]
    key = next((k for k in colours if props.name.startswith(k) or base.startswith(k) or k in str(props.source)), None)
    if key:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 1 if key == "OUTLINE" else 5
        props.visible = outlines or key != "OUTLINE"
        if tree:
            props.width = 1 if key == "OUTLINE" else 3
            props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layer, props)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out_file, width, height)
