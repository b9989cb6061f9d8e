import argparse

import klayout.db as kdb
import klayout.lay as lay
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--spares", action="store_true", help="mark the spare cells, each grown by 1.5 um")
parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="show only this window, in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("nzc")
layers = {name: layout.layer(index, 0) for index, name in enumerate(
    ["outline", "tile", "sram", "cell", "buffer", "pin", "spare"], start=1)}


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


corners = [kdb.Point(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
top.shapes(layers["outline"]).insert(kdb.Path(corners + corners[:2], 1000))

# macros, then cells; buffers that the flow added carry names of its own, unlike synthesis's _N_
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        kind = "tile" if master.getName() == "nzc_tile" else "sram"
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.isFiller():
        continue
    else:
        added = master.getName().startswith("BUF") and not inst.getName().startswith("_")
        kind = "buffer" if added else "cell"
    top.shapes(layers[kind]).insert(box(inst.getBBox()))
    if args.spares and inst.getName().startswith("spare_"):
        top.shapes(layers["spare"]).insert(box(inst.getBBox()).enlarged(1500, 1500))

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            rect = box(pin_box)
            top.shapes(layers["pin"]).insert(rect.enlarged(600, 600))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colours = {"outline": (0x000000, 0x000000, 0), "tile": (0x4f81bd, 0xb8cce4, 5), "sram": (0xc0504d, 0xe6b8b7, 5),
           "cell": (0x4a7d2f, 0x76b041, 0), "buffer": (0xe36c0a, 0xf79646, 0), "pin": (0x7030a0, 0x7030a0, 0),
           "spare": (0xd00000, 0xff0000, 0)}
for name, layer in layers.items():
    frame, fill, pattern = colours[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layer).layer}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
if args.area:
    x0, y0, x1, y1 = args.area
    view.zoom_box(kdb.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
else:
    view.zoom_fit()
    die = block.getDieArea()
    height = round(args.width * die.dy() / die.dx())
view.save_image(args.png, args.width, height)
