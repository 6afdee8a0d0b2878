#!/usr/bin/env python3
"""Write a picture of a GDS layout, the whole die in view.

Every layer is shown but the top grid's (GDS layer 71 and above: V7, M8, V8
and M9), whose straps would cover the rest.

Run with the Python that has the klayout module ($PYTHON_EXE):
    layout_picture.py IN.gds OUT.png [WIDTH HEIGHT]
It exits with status 1 when the GDS cannot be read or has no top cell.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (3, 5):
        print(__doc__.strip().splitlines()[-2].strip(), file=sys.stderr)
        return 2
    gds, png = sys.argv[1], sys.argv[2]
    width, height = (int(sys.argv[3]), int(sys.argv[4])) if len(sys.argv) == 5 else (1600, 800)
    view = lay.LayoutView()
    try:
        view.load_layout(gds, True)
    except Exception as error:  # klayout raises its own RuntimeError
        print(f"layout_picture: {gds}: {error}", file=sys.stderr)
        return 1
    cellview = view.active_cellview()
    if not cellview.is_valid() or cellview.layout().top_cell() is None:
        print(f"layout_picture: {gds}: no top cell", file=sys.stderr)
        return 1
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        if node.source_layer >= 71:
            node.visible = False
        layer.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"layout_picture: {png} written from {gds} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
