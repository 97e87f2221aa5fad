# nextpnr pre-place hook: one region per inflate engine around its own half row of block RAMs
import collections
import re

ENGINE_CELL = re.compile(r"^\\?inflate\[(\d+)\]\.")
# the engine's own side of its scheduler port drives the engine's enables without a register
PORT_CELL = re.compile(r"^\\?scheduler\.engine\[(\d+)\]\.port\.")

ram_rows = collections.defaultdict(list)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ram_rows[location.y].append(location.x)

rows = sorted(ram_rows)
if len(rows) != 4:
    raise RuntimeError(f"floorplan: expected four block RAM rows, found {rows}")

# the lowest row (nearest the bottom edge) is left to the lanes
centre = (min(ram_rows[rows[0]]) + max(ram_rows[rows[0]])) // 2
bands = [(2, (rows[0] + rows[1]) // 2), ((rows[0] + rows[1]) // 2 + 1, (rows[1] + rows[2]) // 2),
         ((rows[1] + rows[2]) // 2 + 1, (rows[2] + rows[3]) // 2)]
regions = []
for low, high in bands:
    regions.append((2, low, centre, high))
    regions.append((centre + 1, low, 124, high))

for index, (x0, y0, x1, y1) in enumerate(regions):
    ctx.createRectangularRegion(f"inflate{index}", x0, y0, x1, y1)

placed = collections.Counter()
for name, cell in ctx.cells:
    match = ENGINE_CELL.match(name) or PORT_CELL.match(name)
    if match:
        engine = int(match.group(1))
        ctx.constrainCellToRegion(name, f"inflate{engine}")
        placed[engine] += 1

for index, (x0, y0, x1, y1) in enumerate(regions):
    print(f"floorplan: inflate{index} x {x0}-{x1} y {y0}-{y1}, {placed[index]} cells")
if len(placed) != 6:
    raise RuntimeError(f"floorplan: found cells of {len(placed)} inflate engines, expected six")
