"""PNG of a placed database from its outline boxes, drawn by KLayout.

Run: $PYTHON_EXE flow/scripts/layout_image.py BOXES.json OUT.png
"""

import json
import os
import sys
import tempfile

from klayout import db, lay

# Drawing order and colours: die, core, taps, cells, flops, macros, pins
STYLE = [
    ("die", 0xffffff, 0x000000),
    ("core", 0xf4f4f4, 0x808080),
    ("tap", 0xc0c0c0, 0xc0c0c0),
    ("cell", 0x7fa7d9, 0x7fa7d9),
    ("flop", 0xe08030, 0xe08030),
    ("macro", 0x90c090, 0x206020),
    ("pin", 0xd02020, 0xd02020),
]


def main():
    boxes = json.load(open(sys.argv[1]))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fhtx")
    for number, (kind, _, _) in enumerate(STYLE, start=1):
        layer = layout.layer(number, 0)
        for x1, y1, x2, y2 in boxes[kind]:
            top.shapes(layer).insert(db.Box(x1, y1, x2, y2))

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "fhtx.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            kind, fill, frame = STYLE[node.source_layer - 1]
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            view.set_layer_properties(iterator, node)
            iterator.next()
        view.max_hier()
        view.zoom_fit()
        view.save_image(sys.argv[2], 2400, 640)


if __name__ == "__main__":
    main()
