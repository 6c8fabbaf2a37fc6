# A rectangle of a GDS as a GDS of its own, flattened, for a quick run of the kit's deck
#
#   klayout -zz -r scripts/gds_clip.py -rd gds=build/pnr/final.gds -rd box="1100 0 1900 800" \
#       -rd out=build/clip/clip.gds
#
# The box is in um. The clip gets a prBoundary of the box, so the density deck takes the box as the
# chip's area.

import sys

import pya

llx, lly, urx, ury = (float(value) for value in box.split())
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
region = pya.Box(int(round(llx / layout.dbu)), int(round(lly / layout.dbu)),
                 int(round(urx / layout.dbu)), int(round(ury / layout.dbu)))
if not region.inside(top.bbox()) and not top.bbox().overlaps(region):
    print(f"error: the box {box} lies outside the layout {top.bbox().to_dtype(layout.dbu)}")
    sys.exit(1)

clip_index = layout.clip(top.cell_index(), region)
clip = layout.cell(clip_index)
clip.flatten(True)
boundary = layout.layer(189, 0)
clip.shapes(boundary).clear()
clip.shapes(boundary).insert(region)

output = pya.Layout()
output.dbu = layout.dbu
target = output.create_cell(top.name)
target.copy_tree(clip)
output.write(out)
print(f"wrote {out}: {box} um of {top.name}")
