#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

DEF = "build/flow/results/ihp-sg13g2/burdekin/eco/6_final.def"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
TILE_UM = 10.0
DENSE = 0.30  # share of a tile's area taken by cells
SPARSE = 0.08

# UNITS
# First match wins, so the clock tree comes before the units whose names its buffers carry.
UNITS = [
    ("clock tree", r"^(clkbuf|clkload|clknet|delaybuf|delaynet)|/(clkbuf|delaybuf)_", "#000000"),
    ("register file", r"^u_register_file", "#2f6fb5"),
    ("MAC lane 0", r"^gen_lane\[0\]", "#e8710a"),
    ("MAC lane 1", r"^gen_lane\[1\]", "#c7372f"),
    ("MAC lane 2", r"^gen_lane\[2\]", "#f2b705"),
    ("MAC lane 3", r"^gen_lane\[3\]", "#a0522d"),
    ("coefficient store", r"^u_coefficient_store", "#2e9e48"),
    ("history ports", r"^gen_bank\[\d\]\.u_history_port", "#17aebf"),
    ("sample_input", r"^u_sample_input", "#8455c2"),
    ("band_accumulator", r"^u_band_accumulator", "#9aa512"),
    ("rms_engine", r"^u_rms_engine", "#d64ba0"),
    ("result_output", r"^u_result_output", "#5b3b8c"),
    ("scheduler", r"^u_job_scheduler", "#1d3f66"),
    ("other", r"", "#b4b4b4"),
]
SPARE = re.compile(r"^spare_(g\d+|[a-z_]+?\d)_")
SPARE_COLOR = "#e00000"
BANK_FILL = "#e4e4e4"
BANK_FRAME = "#606060"
GRID_COLOR = "#a8a8a8"
OUTLINE_COLOR = "#202020"
TEXT_COLOR = "#202020"


def tint(color, share):
    red, green, blue = (int(color[index:index + 2], 16) for index in (1, 3, 5))
    return "#%02x%02x%02x" % tuple(round(255 - (255 - value) * share) for value in (red, green, blue))


def read_layout(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram_lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1
    for switch in ("routing", "via_geometry", "pins", "lef_pins", "obstructions", "blockages", "labels",
                   "lef_labels", "pin_names", "net_names", "fills", "regions"):
        setattr(config, "produce_" + switch, False)
    config.produce_special_routing = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Small picture of the layout: banks, units by colour, power grid.")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--def", dest="def_path", default=DEF, help="placed or routed DEF")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # READ
    if not os.path.exists(args.def_path):
        sys.exit(f"layout_picture: {args.def_path} does not exist")
    layout = read_layout(args.def_path)
    top = layout.top_cell()
    outline = layout.find_layer("OUTLINE")
    if outline is None or top.shapes(outline).is_empty():
        sys.exit("layout_picture: the DEF has no die area")
    die = next(iter(top.shapes(outline).each())).bbox().to_dtype(layout.dbu)

    # CELLS BY UNIT
    columns = math.ceil(die.width() / TILE_UM)
    rows = math.ceil(die.height() / TILE_UM)
    areas = numpy.zeros((len(UNITS), rows, columns))
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    clock_cells = []
    spare_groups = {}
    banks = []
    counts = [0] * len(UNITS)
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        name = name.replace("\\", "")
        master = instance.cell.name
        box = instance.dbbox()
        if master == SRAM:
            banks.append((name, box))
            continue
        if master.startswith("sg13g2_fill_"):
            continue
        spare = SPARE.match(name)
        if spare:
            spare_groups[spare[1]] = spare_groups.get(spare[1], db.DBox()) + box
            continue
        unit = next(index for index, pattern in enumerate(patterns) if pattern.search(name))
        counts[unit] += 1
        if UNITS[unit][0] == "clock tree":
            clock_cells.append(box.center())
            continue
        center = box.center()
        column = min(columns - 1, int((center.x - die.left) / TILE_UM))
        row = min(rows - 1, int((center.y - die.bottom) / TILE_UM))
        areas[unit, row, column] += box.width() * box.height()
    if len(banks) != 6:
        sys.exit(f"layout_picture: found {len(banks)} banks, not 6")
    missing = [UNITS[index][0] for index, count in enumerate(counts) if count == 0]
    if missing:
        sys.exit(f"layout_picture: no cell matches {', '.join(missing)}")

    # TILES
    # Each tile takes the colour of the unit with the most cell area around it (3 x 3 tiles), pale where cells
    # are sparse. Glue logic counts half, so that hold and repair buffers do not speckle the units.
    padded = numpy.pad(areas, ((0, 0), (1, 1), (1, 1)))
    around = sum(padded[:, 1 + down:1 + down + rows, 1 + right:1 + right + columns]
                 for down in (-1, 0, 1) for right in (-1, 0, 1)) / 9
    weights = numpy.array([0.5 if label == "other" else 1.0 for label, _, _ in UNITS])
    dominant = numpy.argmax(around * weights[:, None, None], axis=0)
    density = around.sum(axis=0) / (TILE_UM * TILE_UM)
    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    regions = {}
    for row in range(rows):
        for column in range(columns):
            if density[row, column] < SPARSE:
                continue
            unit = int(dominant[row, column])
            level = "dense" if density[row, column] >= DENSE else "sparse"
            x = die.left + column * TILE_UM
            y = die.bottom + row * TILE_UM
            box = db.DBox(x, y, min(x + TILE_UM, die.right), min(y + TILE_UM, die.top)).to_itype(picture.dbu)
            regions.setdefault((unit, level), db.Region()).insert(box)

    layers = []

    def add_layer(region, fill, frame=None, dither=0, transparent=False):
        index = picture.layer(len(layers) + 1, 0)
        canvas.shapes(index).insert(region)
        layers.append((index, fill, frame or fill, dither, transparent))

    # BANKS
    text = db.TextGenerator.default_generator()
    margin = 0.015 * die.width()
    scale = (die.width() + 2 * margin) / args.width  # um per pixel
    bank_region = db.Region()
    label_region = db.Region()
    for name, box in banks:
        bank_region.insert(box.to_itype(picture.dbu))
        found = re.search(r"gen_bank\[(\d)\]|u_sum_sram_(\d)", name)
        label = f"history {found[1]}" if found[1] is not None else f"sum {found[2]}"
        glyphs = text.text(label, picture.dbu, 11 * scale / 0.7)
        glyphs.move(box.center().to_itype(picture.dbu) - glyphs.bbox().center())
        label_region += glyphs
    add_layer(bank_region, BANK_FILL, BANK_FRAME)

    # POWER GRID
    # TopMetal1 straps across the core and Metal5 straps over the banks, drawn faint under the units.
    grid = db.Region()
    for layer_name in ("TopMetal1", "Metal5"):
        index = layout.find_layer(layer_name)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if max(box.width(), box.height()) > 100:
                grid.insert(box.to_itype(picture.dbu))
    if grid.is_empty():
        sys.exit("layout_picture: no supply straps in the DEF")
    add_layer(grid, GRID_COLOR, GRID_COLOR, dither=5, transparent=True)

    for unit, (_, _, color) in enumerate(UNITS):
        for level, share in (("sparse", 0.5), ("dense", 1.0)):
            if (unit, level) in regions:
                add_layer(regions[(unit, level)].merged(), tint(color, share))

    # CLOCK TREE
    dot = max(3.0, 1.6 * scale)
    clock = db.Region()
    for center in clock_cells:
        clock.insert(db.DBox(center.x - dot / 2, center.y - dot / 2, center.x + dot / 2, center.y + dot / 2)
                     .to_itype(picture.dbu))
    add_layer(clock, UNITS[0][2])

    # SPARE GROUPS
    # Each group is drawn as a ring around its centre, large enough to see at the picture's scale.
    ring = db.Region()
    size = max(5 * scale, 12.0)
    for box in spare_groups.values():
        center = box.center()
        outer = db.DBox(center.x - size, center.y - size, center.x + size, center.y + size)
        ring += db.Region(outer.to_itype(picture.dbu)) - db.Region(outer.enlarged(-1.5 * scale, -1.5 * scale)
                                                                 .to_itype(picture.dbu))
    if spare_groups:
        add_layer(ring, SPARE_COLOR)

    add_layer(label_region, TEXT_COLOR)
    outline_region = db.Region(die.to_itype(picture.dbu)) - db.Region(die.enlarged(-scale, -scale).to_itype(picture.dbu))
    add_layer(outline_region, OUTLINE_COLOR)

    # LEGEND
    entries = [(label, color) for label, _, color in UNITS] + [("SRAM bank", BANK_FILL), ("power grid", GRID_COLOR)]
    if spare_groups:
        entries.append(("spare group", SPARE_COLOR))
    per_column = math.ceil(len(entries) / 4)
    column_width = die.width() / 4
    line = 17 * scale
    swatch = 10 * scale
    legend_top = die.bottom - 14 * scale
    swatches = []
    legend_text = db.Region()
    for position, (label, color) in enumerate(entries):
        x = die.left + (position // per_column) * column_width
        y = legend_top - (position % per_column + 1) * line
        swatches.append((db.DBox(x, y, x + swatch, y + swatch), color))
        glyphs = text.text(label, picture.dbu, 10 * scale / 0.7)
        glyphs.move(db.DPoint(x + swatch + 6 * scale, y + 0.5 * scale).to_itype(picture.dbu) - glyphs.bbox().p1)
        legend_text += glyphs
    for box, color in swatches:
        frame = BANK_FRAME if color in (BANK_FILL, GRID_COLOR) else color
        add_layer(db.Region(box.to_itype(picture.dbu)), color, frame)
    add_layer(legend_text, TEXT_COLOR)
    legend_bottom = legend_top - per_column * line - 8 * scale

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, fill, frame, dither, transparent in layers:
        properties = lay.LayerProperties()
        properties.source_layer_index = index
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    target = db.DBox(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png, args.width, height, 1, 2, 0, target, False)
    if not os.path.exists(args.png):
        sys.exit(f"layout_picture: {args.png} was not written")
    print(f"layout_picture: {args.png}, {args.width} x {height} px, "
          + ", ".join(f"{UNITS[index][0]} {count}" for index, count in enumerate(counts))
          + f", spare groups {len(spare_groups)}")


if __name__ == "__main__":
    main()
