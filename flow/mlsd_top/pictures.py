"""Layout and congestion pictures of a placed mlsd_top, drawn with KLayout."""

import collections
import sys

import klayout.db as db
import klayout.lay as lay

# routing pitch in um of each signal layer, and the global router's share of it
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
USABLE = 0.75
# instance kinds and their colours
KINDS = {"die": 0x808080, "tile": 0x4060a0, "logic": 0x40a040, "flop": 0xe0a000, "spare": 0xe00000}
# spare cells are drawn this much larger, in um, so that a group shows at the picture's scale
SPARE_GROW = 2.5
# congestion bins: upper bound as a share of the densest gcell, and colour
BINS = [(0.2, 0x2060c0), (0.4, 0x20a040), (0.6, 0xe0c000), (0.8, 0xe07000), (1.0, 0xe00000)]


class Picture:
    def __init__(self, dbu_per_um):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu_per_um
        self.top = self.layout.create_cell("mlsd_top")
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.show_layout(self.layout, False)

    def layer(self, number, colour, filled):
        index = self.layout.layer(db.LayerInfo(number, 0))
        props = lay.LayerProperties()
        props.source = "%d/0@1" % number
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0 if filled else 1
        self.view.insert_layer(self.view.end_layers(), props)
        return index

    def box(self, index, x1, y1, x2, y2):
        self.top.shapes(index).insert(db.Box(x1, y1, x2, y2))

    def save(self, png):
        self.view.max_hier()
        self.view.zoom_fit()
        self.view.save_image(png, 400, 1000)


def read_boxes(box_file):
    with open(box_file) as boxes:
        for line in boxes:
            kind, *values = line.split()
            yield kind, [int(value) for value in values]


def layout_picture(boxes, png, dbu_per_um):
    picture = Picture(dbu_per_um)
    layers = {kind: picture.layer(number, colour, kind in ("logic", "flop", "spare"))
              for number, (kind, colour) in enumerate(KINDS.items())}
    for kind, box in boxes:
        picture.box(layers[kind], *box)
    picture.save(png)


def spares_picture(boxes, png, dbu_per_um):
    picture = Picture(dbu_per_um)
    layers = {kind: picture.layer(number, KINDS[kind], kind == "spare")
              for number, kind in enumerate(("die", "tile", "spare"))}
    grow = int(SPARE_GROW * dbu_per_um)
    count = 0
    for kind, (x1, y1, x2, y2) in boxes:
        if kind == "spare":
            picture.box(layers[kind], x1 - grow, y1 - grow, x2 + grow, y2 + grow)
            count += 1
        elif kind in layers:
            picture.box(layers[kind], x1, y1, x2, y2)
    if count == 0:
        sys.exit("pictures: no spare cells in the boxes")
    picture.save(png)


def read_guides(guide_file):
    with open(guide_file) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                yield fields[4], [int(value) for value in fields[:4]]


def congestion_picture(boxes, guide_file, png, dbu_per_um):
    rectangles = list(read_guides(guide_file))
    if not rectangles:
        sys.exit("pictures: no guides in " + guide_file)
    sizes = collections.Counter(min(x2 - x1, y2 - y1) for _, (x1, y1, x2, y2) in rectangles)
    gcell = sizes.most_common(1)[0][0]
    usage = collections.Counter()
    for layer, (x1, y1, x2, y2) in rectangles:
        for column in range(x1 // gcell, (x2 - 1) // gcell + 1):
            for row in range(y1 // gcell, (y2 - 1) // gcell + 1):
                usage[(layer, column, row)] += 1
    capacity = {layer: gcell / dbu_per_um / pitch * USABLE for layer, pitch in PITCH.items()}
    worst = collections.defaultdict(float)
    for (layer, column, row), count in usage.items():
        worst[(column, row)] = max(worst[(column, row)], count / capacity[layer])

    picture = Picture(dbu_per_um)
    outline = {kind: picture.layer(number, KINDS[kind], False)
               for number, kind in enumerate(("die", "tile"))}
    heat = [picture.layer(100 + number, colour, True) for number, (_, colour) in enumerate(BINS)]
    for kind, box in boxes:
        if kind in outline:
            picture.box(outline[kind], *box)
    histogram = collections.Counter()
    # Guides cover a little more than the routes, so the picture is relative to
    # the densest gcell; the global router's own overflow figures are the measure.
    densest = max(worst.values())
    for (column, row), ratio in worst.items():
        level = next(number for number, (bound, _) in enumerate(BINS) if ratio <= bound * densest)
        histogram[level] += 1
        picture.box(heat[level], column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell)
    picture.save(png)

    print("pictures: gcell %.2f um, densest gcell guides %.0f%% of its layer's usable tracks"
          % (gcell / dbu_per_um, 100 * densest))
    for number, (bound, _) in enumerate(BINS):
        print("pictures: gcells up to %d%% of the densest: %d" % (100 * bound, histogram[number]))


def main():
    box_file, guide_file, layout_png, congestion_png, spares_png, dbu = sys.argv[1:7]
    boxes = list(read_boxes(box_file))
    layout_picture(boxes, layout_png, int(dbu))
    congestion_picture(boxes, guide_file, congestion_png, int(dbu))
    spares_picture(boxes, spares_png, int(dbu))


if __name__ == "__main__":
    main()
