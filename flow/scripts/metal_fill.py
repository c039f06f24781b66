# ============================================================================
# metal_fill.py : Metal1 to Metal5 fill in tiles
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
threads = int(globals().get("threads", "2"))

# ----------------------------------------------------------------------------
# Kit layers and rules (um)
# ----------------------------------------------------------------------------

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]

DRAWN       = 0
PIN         = 2
FILLER      = 22
NOFILL      = 23
SLIT        = 24
BLOCKAGE    = 29
EDGESEAL    = (39, 0)
TRANS       = (26, 0)
NOMETFILLER = (160, 0)
SRAM        = (25, 0)

# Fill is cut from the free area of each layer, which keeps METAL_KEEP_OUT
# from the layer's metal (MFil.c 0.42). A grid of CUT wide lines on a PITCH
# divides it into pieces of at most 3.8 um (MFil.a2 5.0), and an opening
# by half of MIN_WIDTH removes parts narrower than MFil.a1. On open ground
# the pieces cover 58%, which keeps an empty window below MFil.k 75% and
# the chip below Mn.k 60%.
METAL_KEEP_OUT = 0.45
TRANS_KEEP_OUT = 1.00   # MFil.d
PITCH          = 5.0
CUT            = 1.2
MIN_WIDTH      = 1.0    # MFil.a1
MIN_SPACE      = 0.42   # MFil.b

# Windows of the density rules (MFil.h, MFil.k), as in the kit's density deck
WINDOW = 800.0
STEP   = 400.0
LIMITS = {"global_low": 0.35, "global_high": 0.60, "window_low": 0.25, "window_high": 0.75}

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
chip = top.bbox()
step(f"read {input_file}, top cell {top.name}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


for name, number in METALS:
    if not top.bbox(layer(number, FILLER)).empty():
        fail(f"{input_file} already holds {name} fill")

# ----------------------------------------------------------------------------
# Fill area
# ----------------------------------------------------------------------------

seal = pya.Region(top.begin_shapes_rec(layer(*EDGESEAL))).merged()
if seal.is_empty():
    fail(f"{input_file} has no seal ring (layer {EDGESEAL[0]}/{EDGESEAL[1]})")
frame = seal.holes()
if frame.is_empty():
    fail("the seal ring encloses no area")

keep_out = pya.Region(top.begin_shapes_rec(layer(*TRANS))).sized(um(TRANS_KEEP_OUT))
keep_out += pya.Region(top.begin_shapes_rec(layer(*NOMETFILLER)))

# The SRAM macros are characterized without fill, so each metal layer that a
# macro draws is kept free of fill over the whole macro outline
sram_marker = layer(*SRAM)
macro_outlines = {number: pya.Region() for name, number in METALS}
macro_count = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox(sram_marker).empty():
        continue
    for trans in instance.cell_inst.each_cplx_trans():
        macro_count += 1
        for name, number in METALS:
            if not cell.bbox(layer(number, DRAWN)).empty():
                macro_outlines[number].insert(cell.bbox().transformed(trans))
step(f"{macro_count} SRAM macros kept out")

# ----------------------------------------------------------------------------
# Tiles and windows
# ----------------------------------------------------------------------------

# Windows follow the density deck: a grid from the lower left corner, and a
# last row and column that end on the top and right edges. Tiles are sized
# to divide every window edge, so window sums come straight from tile sums.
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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Cut lines are centred on the tile edges, so pieces of neighbouring tiles
# keep the cut apart. The lines stay unmerged, because a merged grid is one
# polygon with a hole per piece that every tile would have to clip.
#
# The opening squares off a short slanted edge of the free area, which puts
# the corner of a piece up to 0.04 um inside the keep-out of 45-degree metal
# (seal ring corners). Each piece is therefore clipped back to the free area,
# and every piece left with a slanted edge is dropped, which also keeps each
# vertex on the 5 nm grid.
#
# The opening works with a square, while the kit measures width and space
# in Euclidean distance. A stepped piece can then keep a diagonal neck under
# MFil.a1, and a neck of exactly MIN_WIDTH splits into two pieces closer
# than MFil.b. Every piece that a width or space check flags is dropped.
cut_lines = pya.Region()
half_cut = um(CUT / 2)
for x in range(chip.left, chip.right + um(PITCH), um(PITCH)):
    cut_lines.insert(pya.Box(x - half_cut, chip.bottom - half_cut, x + half_cut, chip.top + half_cut))
for y in range(chip.bottom, chip.top + um(PITCH), um(PITCH)):
    cut_lines.insert(pya.Box(chip.left - half_cut, y - half_cut, chip.right + half_cut, y + half_cut))
if grain % um(PITCH) != 0:
    fail(f"tile size {grain * dbu} um is no multiple of the fill pitch {PITCH} um")


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.drawn = {}
        self.filled = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.drawn[column, row], self.filled[column, row] = value


summary = {}
for name, number in METALS:
    layer_keep_out = keep_out + macro_outlines[number]
    fill = pya.Region()
    areas = Areas()

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(grain * dbu, grain * dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tiles(columns, rows)
    processor.tile_border(2.0, 2.0)
    processor.input("drawn", layout, top.cell_index(), layer(number, DRAWN))
    processor.input("pin", layout, top.cell_index(), layer(number, PIN))
    processor.input("blockage", layout, top.cell_index(), layer(number, BLOCKAGE))
    processor.input("nofill", layout, top.cell_index(), layer(number, NOFILL))
    processor.input("slit", layout, top.cell_index(), layer(number, SLIT))
    processor.input("frame", frame)
    processor.input("keep_out", layer_keep_out)
    processor.input("cuts", cut_lines)
    processor.var("keep", um(METAL_KEEP_OUT))
    processor.var("half_width", um(MIN_WIDTH / 2))
    processor.var("width", um(MIN_WIDTH))
    processor.var("space", um(MIN_SPACE))
    processor.output("fill", fill)
    processor.output("areas", areas)
    processor.queue("var metal = (drawn + pin + blockage).merged; "
                    "var free = (frame & _tile) - metal.sized(keep) - keep_out - nofill - slit - cuts; "
                    "var opened = free.sized(-half_width).sized(half_width); "
                    "var shaped = (opened & free).rectilinear; "
                    "var flagged = shaped.width_check(width).edges + shaped.space_check(space).edges; "
                    "var pieces = shaped.not_interacting(flagged); "
                    "_output(fill, pieces); "
                    "_output(areas, [((drawn.merged & _tile) - slit).area, pieces.area])")
    processor.execute(f"{name} fill")
    if len(areas.drawn) != columns * rows:
        fail(f"{name}: {len(areas.drawn)} of {columns * rows} tiles filled")
    if fill.is_empty():
        fail(f"{name}: no fill piece fits")

    top.shapes(layer(number, FILLER)).insert(fill)
    summary[name] = (areas.drawn, areas.filled, fill.count())
    step(f"{name}: {fill.count()} fill pieces")

# ----------------------------------------------------------------------------
# Density in the kit's windows
# ----------------------------------------------------------------------------

# Fill never overlaps metal, so drawn and fill areas add
def in_window(areas, box):
    total = 0
    for (column, row), area in areas.items():
        x, y = chip.left + column * grain, chip.bottom + row * grain
        if box.left <= x < box.right and box.bottom <= y < box.top:
            total += area
    return total


whole = pya.Box(chip.left, chip.bottom, chip.left + columns * grain, chip.bottom + rows * grain)
lines = [f"Metal fill of {input_file}",
         f"chip {chip.area() * dbu * dbu / 1e6:.4f} mm2, {len(windows)} windows of {WINDOW:.0f} um stepped by {STEP:.0f} um",
         "",
         f"{'Layer':<8}{'Pieces':>9}{'Drawn':>9}{'Chip':>9}{'Lowest':>9}{'Highest':>9}  Verdict"]
missed = []
for name, (drawn, filled, shapes) in summary.items():
    total = {key: drawn[key] + filled[key] for key in drawn}
    chip_drawn = in_window(drawn, whole) / chip.area()
    chip_total = in_window(total, whole) / chip.area()
    in_windows = [in_window(total, box) / box.area() for box in windows]
    good = (LIMITS["global_low"] <= chip_total <= LIMITS["global_high"]
            and LIMITS["window_low"] <= min(in_windows) and max(in_windows) <= LIMITS["window_high"])
    if not good:
        missed.append(name)
    lines.append(f"{name:<8}{shapes:>9}{chip_drawn:>9.2%}{chip_total:>9.2%}{min(in_windows):>9.2%}"
                 f"{max(in_windows):>9.2%}  {'met' if good else 'MISSED'}")
lines += ["", f"Limits: chip {LIMITS['global_low']:.0%} to {LIMITS['global_high']:.0%} (M1.j, M1.k, Mn.j, Mn.k),"
          f" window {LIMITS['window_low']:.0%} to {LIMITS['window_high']:.0%} (MFil.h, MFil.k)"]
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
step(f"wrote {report_file}")

# ----------------------------------------------------------------------------
# Layout out
# ----------------------------------------------------------------------------

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
step(f"wrote {output_file}")

if missed:
    fail(f"density limits missed on {', '.join(missed)}")
