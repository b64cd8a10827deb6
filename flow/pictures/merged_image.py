import argparse

import numpy

import klayout.lay as klay

from canvas import Canvas
from failure import PictureError, run
from layout_files import require

# The platform's colours are pale tints that wash out to white at this scale where layers are seen through each
# other, so each shown layer gets a strong opaque colour.
SHOWN_LAYERS = [(19, "M1", 0x808080), (20, "M2", 0x3060FF), (30, "M3", 0x20C040), (40, "M4", 0xFF9000),
                (50, "M5", 0xFF3030), (60, "M6", 0xD040FF), (70, "M7", 0x20E0E0)]


def arguments():
    parser = argparse.ArgumentParser(description="Picture of the merged GDS of the top")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout .lyp")
    parser.add_argument("--title", required=True)
    parser.add_argument("--run", required=True, help="run and commit of the layout")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def render(args):
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(require(args.gds), True)
    view.load_layer_props(require(args.layer_properties))
    layout = view.cellview(0).layout()
    top = layout.top_cells()
    if len(top) != 1:
        raise PictureError(f"{args.gds} has {len(top)} top cells")
    bank = layout.cell("l1_bank")
    if bank is None or bank.is_empty():
        raise PictureError(f"{args.gds} holds no layout of l1_bank")

    colors = {number: color for number, _, color in SHOWN_LAYERS}
    found = set()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = properties.source_datatype == 0 and properties.source_layer in colors
        if properties.visible:
            properties.fill_color = properties.frame_color = colors[properties.source_layer]
            properties.dither_pattern = 0
            properties.transparent = False
            found.add(properties.source_layer)
        node.next()
    missing = [name for number, name, _ in SHOWN_LAYERS if number not in found]
    if missing:
        raise PictureError(f"{args.layer_properties} lacks layers {' '.join(missing)}")

    view.max_hier()
    view.zoom_fit()
    box = top[0].dbbox()
    height = int(round(args.width * box.height() / box.width()))
    pixels = view.get_pixels_with_options(args.width, height)
    count = pixels.width() * pixels.height()
    raw = numpy.frombuffer(pixels.to_bytes(), dtype=numpy.uint32)[-count:].reshape(pixels.height(), pixels.width())
    if raw[0, 0] != pixels.pixel(0, 0) or raw[-1, -1] != pixels.pixel(pixels.width() - 1, pixels.height() - 1):
        raise PictureError("the layout view's pixels are not in the expected order")
    image = numpy.stack([(raw >> 16) & 255, (raw >> 8) & 255, raw & 255], axis=-1).astype(numpy.float32)
    return image, top[0].name, box


def main():
    args = arguments()
    image, name, box = render(args)
    title_height, legend_height = 48, 44
    canvas = Canvas(args.width, title_height + image.shape[0] + legend_height, background=(0, 0, 0))
    white = (255, 255, 255)
    canvas.text(12, 12, f"{args.title}: {args.run}, {box.width():.2f} x {box.height():.2f} um, all levels of the "
                "hierarchy, bank layouts merged", size=22, color=white)
    canvas.paste(0, title_height, image)
    x = 12
    y = title_height + image.shape[0] + 12
    for _, layer, color in SHOWN_LAYERS:
        rgb = ((color >> 16) & 255, (color >> 8) & 255, color & 255)
        canvas.fill(x, y, x + 28, y + 20, rgb)
        x += 36 + canvas.text(x + 36, y, layer, size=18, color=white) + 16
    canvas.text(x + 16, y, "opaque, so one colour shows where layers overlap; vias, layers below M1, labels and pins "
                "are hidden", size=18, color=white)
    canvas.write_png(args.out)
    print(f"wrote {args.out} from {name}")


if __name__ == "__main__":
    run(main)
