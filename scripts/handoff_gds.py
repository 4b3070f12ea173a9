"""usage: handoff_gds.py DIR"""
import re
import sys

import klayout.db as db

folder = sys.argv[1]
faults = 0


def fail(text):
    global faults
    print(f"handoff_gds: FAIL {text}")
    faults += 1


def lef_size(design):
    text = open(f"{folder}/{design}.lef").read()
    match = re.search(r"MACRO\s+" + design + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{design}.lef gives no size for {design}")
        return None
    return float(match.group(1)), float(match.group(2))


def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


layouts = {}
for design in ("deq_node", "deq_top"):
    layout = db.Layout()
    try:
        layout.read(f"{folder}/{design}.gds")
    except Exception as error:
        fail(f"{design}.gds does not open: {error}")
        continue
    layouts[design] = layout
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"{design}.gds has the top cells {tops}")
        continue
    top = layout.top_cell()
    box = top.dbbox()
    size = lef_size(design)
    if size and (abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001):
        fail(f"{design}.gds is {box.width()} by {box.height()} um, its LEF {size[0]} by {size[1]}")
    print(f"handoff_gds: {design}.gds top cell {design}, {box.width()} by {box.height()} um, "
          f"{layout.cells()} cells, {shapes(layout, top)} shapes of its own")

# the node's layout inside the top, as the node's own GDS has it
if len(layouts) == 2:
    node = layouts["deq_node"].cell("deq_node")
    merged = layouts["deq_top"].cell("deq_node")
    top = layouts["deq_top"].top_cell()
    placed = [inst for inst in top.each_inst() if inst.cell.name == "deq_node"]
    if merged is None or not placed:
        fail("deq_top.gds holds no deq_node")
    elif shapes(layouts["deq_top"], merged) != shapes(layouts["deq_node"], node) or shapes(layouts["deq_node"], node) == 0:
        fail(f"deq_node in deq_top.gds has {shapes(layouts['deq_top'], merged)} shapes, "
             f"deq_node.gds {shapes(layouts['deq_node'], node)}")
    else:
        print(f"handoff_gds: deq_top.gds holds deq_node with its {shapes(layouts['deq_top'], merged)} shapes, "
              f"placed {len(placed)} times")
    for name in ("fakeram_256x128", "fakeram_256x64"):
        cell = layouts["deq_node"].cell(name)
        if cell is not None and shapes(layouts["deq_node"], cell) == 0:
            print(f"handoff_gds: note {name} is an empty cell in deq_node.gds")

if faults:
    print(f"handoff_gds: FAIL {faults} faults")
    sys.exit(1)
print("handoff_gds: PASS")
