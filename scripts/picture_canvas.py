import os

import klayout.db as kdb
import klayout.lay as klay


class Canvas:
    """Boxes, lines and text in microns, drawn by KLayout into a PNG."""

    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}

    # Layers are drawn in the order they are declared, the last on top.
    def layer(self, name, fill, frame=None, solid=True, width=1):
        index = self.layout.layer(kdb.LayerInfo(len(self.layers) + 1, 0, name))
        self.layers[name] = self.top.shapes(index)
        self.styles.append((index, fill, fill if frame is None else frame, solid, width))
        return name

    def box(self, layer, x0, y0, x1, y1):
        self.layers[layer].insert(kdb.DBox(x0, y0, x1, y1))

    def line(self, layer, x0, y0, x1, y1):
        self.layers[layer].insert(kdb.DEdge(x0, y0, x1, y1))

    def polygon(self, layer, points):
        self.layers[layer].insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]))

    def text(self, layer, string, x, y, size, align="left"):
        label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
        label.size = size
        label.halign = {"left": kdb.HAlign.HAlignLeft, "center": kdb.HAlign.HAlignCenter,
                        "right": kdb.HAlign.HAlignRight}[align]
        label.valign = kdb.VAlign.VAlignBottom
        self.layers[layer].insert(label)

    # Width in pixels; the height follows from the frame.
    def save(self, png, frame, width=1600):
        x0, y0, x1, y1 = frame
        height = round(width * (y1 - y0) / (x1 - x0))
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-point-mode", "false")
        view.show_layout(self.layout, False)
        for index, fill, frame_color, solid, line_width in self.styles:
            node = klay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = 0
            node.fill_color = fill
            node.frame_color = frame_color
            node.dither_pattern = 0 if solid else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        if os.path.exists(png):
            os.remove(png)
        view.save_image_with_options(png, width, height, 0, 3, 0, kdb.DBox(x0, y0, x1, y1), False)
        if not os.path.exists(png):
            raise RuntimeError(f"{png} was not written")
