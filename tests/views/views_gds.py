"""Read-back of a level's GDS in KLayout."""
import os
import sys
import klayout.db as db

design = os.environ["VIEWS_DESIGN"]
gds = os.path.join(os.environ["VIEWS_DIR"], f"{design}.gds")
failures = []

layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"FAIL {design}.gds does not read: {str(error).splitlines()[0]}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"FAIL {design}.gds has top cells {tops}, not {design} alone")
    sys.exit(1)
top = layout.cell(design)

# Outline against the LEF
# The LEF step writes the abstract's size; the layout's extent must match it to the database unit.
try:
    with open(os.path.join(os.environ["VIEWS_CHECK_OUT"], f"{design}.size")) as file:
        width, height = (float(word) for word in file.read().split())
except (OSError, ValueError):
    width = height = None
box = top.dbbox()
if width is None:
    failures.append("no size from the LEF step")
elif abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
    failures.append(f"extent {box.width():.3f} x {box.height():.3f} um against the LEF's {width:.3f} x {height:.3f}")

# Merged cells
# Every referenced cell must carry its layout. The kit's SRAM has no GDS, so its cell stays empty in both
# levels, as the sign-off DRC and LVS of the slice expect.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeram_256x64")
if empty:
    failures.append(f"{len(empty)} empty cells {empty[:4]}")
shapes = sum(top.shapes(layer).size() for layer in layout.layer_indexes())
if not shapes:
    failures.append("no shapes of its own")

detail = f"{layout.cells()} cells, {shapes} shapes in {design}"
if design == "qsa_top":
    slice_cell = layout.cell("qsa_slice")
    copies = 0
    if slice_cell is None:
        failures.append("no qsa_slice cell")
    else:
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
        if copies != 8 or slice_cell.child_cells() == 0:
            failures.append(f"{copies} qsa_slice copies holding {slice_cell.child_cells()} cell kinds")
    detail += f", {copies} qsa_slice copies merged"

status = "FAIL" if failures else "PASS"
print(f"{status} {design}.gds: extent {box.width():.3f} x {box.height():.3f} um, {detail}"
      + "".join(f"; {failure}" for failure in failures))
sys.exit(1 if failures else 0)
