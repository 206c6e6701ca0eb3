# ============================================================================
# track_demand.py  a vertical layer's guide demand against its usable tracks
# ============================================================================
#
# For each band of columns across the die at the heights given, the script
# counts the nets whose global-route guides on one vertical layer cross
# that height (each global-route cell column a net crosses counts once),
# and the layer's tracks there that a signal wire of minimum width can use
# beside the supply straps: a track's centre keeps the wide-metal spacing
# plus half the wire's width from every strap edge. The global router
# counts a track as free where no strap covers it, so the two differ
# beside straps. Bands where the demand exceeds 80% of the usable tracks
# are marked "<<".
#
#   openroad -python -exit scripts/track_demand.py \
#     build/sam_top/4_cts.odb build/sam_top/route.guide M7 16 45 65
#
# Arguments: database, guide file, layer, heights in um. The layer's track
# grid comes from the database; spacing to a wide strap (72 nm) and the
# wire's width (32 nm) are M7's in the kit's technology LEF, and the column
# band (3.42 um, six global-route cells of 0.57 um) and the range of x
# (150 to 300 um, the queue cluster's columns) are set below.

import collections
import sys

import odb

WIDE_SPACING = 0.072
HALF_WIDTH = 0.016
GCELL = 0.57
BAND_CELLS = 6
X_RANGE = (150.0, 300.0)

if len(sys.argv) < 5:
    sys.exit("usage: track_demand.py DB GUIDE LAYER Y_UM [Y_UM ...]")
db_file, guide_file, layer_name = sys.argv[1:4]
heights = [float(value) for value in sys.argv[4:]]

db = odb.dbDatabase.create()
if odb.read_db(db, db_file) is None:
    sys.exit(f"track_demand: cannot read {db_file}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layer = db.getTech().findLayer(layer_name)
if layer is None or layer.getDirection() != "VERTICAL":
    sys.exit(f"track_demand: {layer_name} is no vertical layer")
grid = block.findTrackGrid(layer)
if grid is None:
    sys.exit(f"track_demand: no track grid on {layer_name}")
tracks = sorted(grid.getGridX())
if not tracks:
    sys.exit(f"track_demand: no x tracks on {layer_name}")

straps = []
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"track_demand: no net {net_name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer_name:
                straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not straps:
    sys.exit(f"track_demand: no strap on {layer_name}")

guides = collections.defaultdict(list)
net = None
with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            if fields[4] == layer_name:
                guides[net].append(tuple(int(value) for value in fields[:4]))
        elif fields and fields[0] not in "()":
            sys.exit(f"track_demand: unparsed guide line: {line.rstrip()}")
if not guides:
    sys.exit(f"track_demand: no guide on {layer_name} in {guide_file}")

keep = round((WIDE_SPACING + HALF_WIDTH) * dbu)
gcell = round(GCELL * dbu)
band = gcell * BAND_CELLS
for height in heights:
    y = round(height * dbu)
    edges = [(x0, x1) for x0, y0, x1, y1 in straps if y0 <= y <= y1]
    demand = collections.Counter()
    for boxes in guides.values():
        columns = set()
        for x0, y0, x1, y1 in boxes:
            if y0 <= y < y1:
                columns.update(range(x0 // gcell, (x1 - 1) // gcell + 1))
        for column in columns:
            demand[column] += 1
    print(f"{layer_name} at y {height:.3f} um: band, demand, usable tracks, tracks")
    x = round(X_RANGE[0] * dbu)
    while x < round(X_RANGE[1] * dbu):
        inside = [t for t in tracks if x <= t < x + band]
        usable = [t for t in inside if all(t <= a - keep or t >= b + keep for a, b in edges)]
        asked = sum(demand[c] for c in range(x // gcell, (x + band) // gcell))
        mark = " <<" if asked > 0.8 * len(usable) else ""
        print(f"  x {x / dbu:8.2f} {asked:4d} {len(usable):4d} {len(inside):4d}{mark}")
        x += band
