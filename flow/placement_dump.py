# nextpnr post-route hook: cell locations for the placement picture, written to $PLACEMENT_CSV
import os

path = os.environ.get("PLACEMENT_CSV")
if not path:
    raise RuntimeError("placement_dump: PLACEMENT_CSV is not set")

with open(path, "w") as out:
    out.write("x,y,type,name,source\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        source = cell.attrs["src"].split(":")[0] if "src" in cell.attrs else ""
        out.write(f"{location.x},{location.y},{cell.type},{name},{source}\n")
