# klayout -zz -r layout_image.py -rd boxes=FILE -rd png=OUT.png [-rd width=PIXELS] [-rd show="KIND ..."]
import pya

styles = {
    "die": ("#000000", "#ffffff", 1),
    "macro": ("#303070", "#8080c0", 0),
    "logic": ("#909090", "#b8b8b8", 0),
    "flop": ("#2c7a2c", "#5cb85c", 0),
    "buffer": ("#b06000", "#f0a030", 0),
    "tap": ("#404040", "#404040", 0),
    "pin": ("#d00000", "#d00000", 0),
    "M5": ("#3060c0", "#3060c0", 1),
    "M6": ("#c04040", "#c04040", 1),
    "M7": ("#208080", "#208080", 1),
    "M8": ("#a06000", "#a06000", 1),
    "M9": ("#7030a0", "#7030a0", 1),
    "mark": ("#e000e0", "#e000e0", 0),
}

shown = globals().get("show", " ".join(styles)).split()
styles = {kind: style for kind, style in styles.items() if kind in shown}

layout = pya.Layout()
top = layout.create_cell("image")
layers = {}
for number, name in enumerate(styles):
    layers[name] = layout.layer(number + 1, 0, name)
with open(boxes) as source:
    for line in source:
        words = line.split()
        if words[0] == "dbu":
            layout.dbu = 1.0 / int(words[1])
            continue
        if words[0] not in layers:
            continue
        x0, y0, x1, y1 = (int(word) for word in words[1:5])
        top.shapes(layers[words[0]]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (frame, fill, dither) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(styles).index(name) + 1}/0@{index + 1}"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
size = int(globals().get("width", "400"))
view.save_image(png, size, int(size * box.height() / box.width()))
