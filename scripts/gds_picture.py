import os
import sys

import klayout.lay as lay


def main():
    gds, png = sys.argv[1], sys.argv[2]
    width = int(os.environ.get("PICTURE_WIDTH", "640"))
    layers = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    for path in (gds, layers):
        if not os.path.isfile(path):
            sys.exit(f"gds_picture: {path} not found")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # the supply straps on the two top metals and the device layers hide the rest at this scale
    hidden = ("TopMetal", "TopVia", "Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell",
              "ThickGateOx", "Substrate")
    for node in view.each_layer():
        if any(word in (node.name or "") for word in hidden):
            node.visible = False

    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(png, width, height)
    print(f"gds_picture: {png} written, {width} x {height} pixels")


if __name__ == "__main__":
    main()
