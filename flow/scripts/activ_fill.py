# ============================================================================
# activ_fill.py : Activ and GatPoly fill in tiles
# ============================================================================

import math
import sys
import time

import pya

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

for name in ("input", "output", "report"):
    if name not in globals():
        print(f"ERROR  -rd {name}=<path> is missing")
        sys.exit(1)

input_file, output_file, report_file = globals()["input"], globals()["output"], globals()["report"]

# ----------------------------------------------------------------------------
# Kit layers and rules (um)
# ----------------------------------------------------------------------------

ACTIV          = (1, 0)
ACTIV_MASK     = (1, 20)
ACTIV_FILLER   = (1, 22)
ACTIV_NOFILL   = (1, 23)
GATPOLY        = (5, 0)
GATPOLY_FILLER = (5, 22)
GATPOLY_NOFILL = (5, 23)
EDGESEAL       = (39, 0)

# Distance that the fill keeps from each front-end layer, the larger of the
# Activ and GatPoly filler rules, since one tile holds both
KEEP_OUT = {
    ACTIV:     1.1,   # AFil.c1 0.42, GFil.d 1.1
    GATPOLY:   1.1,   # AFil.c, GFil.d
    (6, 0):    1.1,   # Cont, AFil.c, GFil.d
    (7, 21):   1.1,   # nSD:block, GFil.d
    (14, 0):   1.1,   # pSD, GFil.d
    (26, 0):   1.1,   # TRANS, AFil.e 1.0, GFil.f 1.1
    (28, 0):   1.1,   # SalBlock, GFil.d
    (31, 0):   1.1,   # NWell, AFil.d 1.0, GFil.e 1.1
    (32, 0):   1.1,   # nBuLay, AFil.d 1.0, GFil.e 1.1
    (46, 21):  1.5,   # PWell:block, AFil.i
}

# A cell with any of these layers is kept out by its whole outline
OUTLINE_LAYERS = list(KEEP_OUT) + [ACTIV_MASK, (9, 0), (41, 0), (44, 0), (25, 0)]
OUTLINE_KEEP_OUT = 1.5

# Seal.b holds drawn Activ 4.9 um from the seal ring, and the fill keeps
# the same distance
SEAL_KEEP_OUT = 5.0

# One tile holds an Activ square and, 0.6 um beside it, a GatPoly bar. The
# kit sets no distance between the two fillers, only an end cap where they
# overlap (GFil.j), and they never overlap here. Squares are 0.6 um apart
# (AFil.b 0.42) and bars 0.9 um (GFil.c 0.8). The bar takes more area than
# the square because GatPoly starts further below its limit.
TILE_WIDTH  = 7.0
TILE_HEIGHT = 3.2
ACTIV_BOX   = (0.0, 0.0, 2.6, 2.6)
GATPOLY_BOX = (3.2, 0.0, 6.4, 2.3)
FILL_CELL   = "ActGatP_FILL_CELL"

# Density rules: AFil.g and AFil.g1 on the whole chip, AFil.g2 and AFil.g3
# in 800 um windows stepped by 400 um, GFil.g on the whole chip
WINDOW = 800.0
STEP   = 400.0

started = time.time()


def step(message):
    print(f"{time.time() - started:7.1f} s  {message}", flush=True)


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(input_file)
except RuntimeError as error:
    fail(f"{input_file} is not readable: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{input_file} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
step(f"read {input_file}, top cell {top.name}")


def layer(pair):
    return layout.layer(*pair)


def um(value):
    return int(round(value / dbu))


for pair in (ACTIV_FILLER, GATPOLY_FILLER):
    if not top.dbbox(layer(pair)).empty():
        fail(f"{input_file} already holds fill on layer {pair[0]}/{pair[1]}")

# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------

outline_layers = [layer(pair) for pair in OUTLINE_LAYERS]
edgeseal = layer(EDGESEAL)
kind = {}


def kind_of(cell):
    if cell.cell_index() not in kind:
        if not cell.bbox(edgeseal).empty():
            kind[cell.cell_index()] = "loose"
        elif any(not cell.bbox(index).empty() for index in outline_layers):
            kind[cell.cell_index()] = "outline"
        else:
            kind[cell.cell_index()] = "wiring"
    return kind[cell.cell_index()]


outlines = pya.Region()
loose_cells = []
for instance in top.each_inst():
    found = kind_of(instance.cell)
    if found == "outline":
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(instance.cell.bbox().transformed(trans))
    elif found == "loose":
        loose_cells.append(instance)
outlines.merge()
step(f"outlines of {outlines.count()} cell groups, {outlines.area() * dbu * dbu / 1e6:.3f} mm2")


# Shapes of the top cell and of the seal ring, each grown by its own rule
def loose_region(pair):
    region = pya.Region(top.shapes(layer(pair)))
    for instance in loose_cells:
        for trans in instance.cell_inst.each_cplx_trans():
            region.insert(pya.Region(instance.cell.begin_shapes_rec(layer(pair))).transformed(trans))
    return region


seal = loose_region(EDGESEAL).merged()
if seal.is_empty():
    fail(f"{input_file} has no seal ring (layer {EDGESEAL[0]}/{EDGESEAL[1]})")
frame = seal.holes().sized(-um(SEAL_KEEP_OUT))
if frame.is_empty():
    fail("the seal ring encloses no area")

keep_out = outlines.sized(um(OUTLINE_KEEP_OUT))
for pair, distance in KEEP_OUT.items():
    keep_out += loose_region(pair).sized(um(distance))
keep_out += loose_region(ACTIV_NOFILL) + loose_region(GATPOLY_NOFILL)
free = frame - keep_out
step(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

fill_cell = layout.create_cell(FILL_CELL)
fill_cell.shapes(layer(ACTIV_FILLER)).insert(pya.DBox(*ACTIV_BOX))
fill_cell.shapes(layer(GATPOLY_FILLER)).insert(pya.DBox(*GATPOLY_BOX))
tile = pya.Box(0, 0, um(TILE_WIDTH), um(TILE_HEIGHT))

# A fixed origin puts every tile on one grid, so tiles of neighbouring free
# polygons keep the spacing of one tile to the next
top.fill_region(free, fill_cell.cell_index(), tile, pya.Point(0, 0))
tiles = sum(parent.inst().size() for parent in fill_cell.each_parent_inst())
if tiles == 0:
    fail("no fill tile fits")
step(f"{tiles} tiles of {TILE_WIDTH} x {TILE_HEIGHT} um")

# ----------------------------------------------------------------------------
# Density in the kit's windows
# ----------------------------------------------------------------------------

# Windows follow the density deck: a grid from the lower left corner, and a
# last row and column that end on the top and right edges. Areas are summed
# over tiles whose size divides every window edge.
chip = top.bbox()


def starts(low, high):
    size, step_size = um(WINDOW), um(STEP)
    count = max(1 + (high - low - size) // step_size, 1)
    found = [low + number * step_size for number in range(count)]
    if high - low > size + (count - 1) * step_size:
        found.append(high - size)
    return found


windows = [pya.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in starts(chip.left, chip.right) for y in starts(chip.bottom, chip.top)]
grain = 0
for box in windows:
    for offset in (box.left - chip.left, box.right - chip.left, box.bottom - chip.bottom, box.top - chip.bottom):
        grain = math.gcd(grain, offset)
columns = -(-chip.width() // grain)
rows = -(-chip.height() // grain)


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[column, row] = value


# Existing shapes and fill are merged apart and added, since the fill keeps
# its distance from every drawn shape
def tile_areas(pairs, filler):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 2
    processor.tile_size(grain * dbu, grain * dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tiles(columns, rows)
    drawn = []
    for number, pair in enumerate(pairs):
        processor.input(f"drawn{number}", layout, top.cell_index(), layer(pair))
        drawn.append(f"drawn{number}")
    processor.input("filler", layout, top.cell_index(), layer(filler))
    areas = Areas()
    processor.output("areas", areas)
    processor.queue(f"_output(areas, [(({' + '.join(drawn)}).merged & _tile).area, (filler.merged & _tile).area])")
    processor.execute("density")
    if len(areas.values) != columns * rows:
        fail(f"density tiles: {len(areas.values)} of {columns * rows} measured")
    return areas.values


def in_window(areas, box, with_fill):
    total = 0
    for (column, row), (drawn, filled) in areas.items():
        x, y = chip.left + column * grain, chip.bottom + row * grain
        if box.left <= x < box.right and box.bottom <= y < box.top:
            total += drawn + filled * with_fill
    return total


results = {}
for name, pairs, filler in (("Activ", [ACTIV, ACTIV_MASK], ACTIV_FILLER), ("GatPoly", [GATPOLY], GATPOLY_FILLER)):
    areas = tile_areas(pairs, filler)
    whole = pya.Box(chip.left, chip.bottom, chip.left + columns * grain, chip.bottom + rows * grain)
    results[name] = (in_window(areas, whole, 0) / chip.area(), in_window(areas, whole, 1) / chip.area(),
                     [in_window(areas, box, 0) / box.area() for box in windows],
                     [in_window(areas, box, 1) / box.area() for box in windows])
    step(f"{name} density measured")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

limits = [("AFil.g",  "Activ",   "chip",           0.35, None),
          ("AFil.g1", "Activ",   "chip",           None, 0.55),
          ("AFil.g2", "Activ",   "lowest window",  0.25, None),
          ("AFil.g3", "Activ",   "highest window", None, 0.65),
          ("GFil.g",  "GatPoly", "chip",           0.15, None)]
lines = [f"Activ and GatPoly fill of {input_file}",
         f"{tiles} tiles of {TILE_WIDTH} x {TILE_HEIGHT} um, free area {free.area() * dbu * dbu / 1e6:.3f} mm2,"
         f" chip {chip.area() * dbu * dbu / 1e6:.4f} mm2, windows {WINDOW:.0f} um stepped by {STEP:.0f} um",
         "",
         f"{'Rule':<9}{'Layer':<9}{'Where':<16}{'Before':>9}{'After':>9}  {'Limit':<9}Verdict"]
for rule, name, where, low, high in limits:
    chip_before, chip_after, windows_before, windows_after = results[name]
    if where == "chip":
        before, after = chip_before, chip_after
    elif low is not None:
        before, after = min(windows_before), min(windows_after)
    else:
        before, after = max(windows_before), max(windows_after)
    bound = f">= {low:.0%}" if low is not None else f"<= {high:.0%}"
    good = after >= low if low is not None else after <= high
    lines.append(f"{rule:<9}{name:<9}{where:<16}{before:>9.2%}{after:>9.2%}  {bound:<9}{'met' if good else 'MISSED'}")
lines += ["", f"{'Window (um)':<28}{'Activ before':>13}{'after':>9}{'GatPoly before':>16}{'after':>9}"]
for at, box in enumerate(windows):
    place = f"{box.left * dbu:.0f} {box.bottom * dbu:.0f} {box.right * dbu:.0f} {box.top * dbu:.0f}"
    lines.append(f"{place:<28}{results['Activ'][2][at]:>13.2%}{results['Activ'][3][at]:>9.2%}"
                 f"{results['GatPoly'][2][at]:>16.2%}{results['GatPoly'][3][at]:>9.2%}")
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:10]))
step(f"wrote {report_file}")

# ----------------------------------------------------------------------------
# Layout out
# ----------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
step(f"wrote {output_file}")
