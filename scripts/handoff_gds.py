# ---------------------------------------------------------------------------
# handoff_gds.py
# Cells and fill of a hand-off GDS
# ---------------------------------------------------------------------------

import sys

import klayout.db as db

PARTITION = "rx_port"
PARTITION_COPIES = 4

path, level = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)

# ---- top cell -------------------------------------------------------------
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {path}: top cells {', '.join(tops)}")
if tops != [level]:
    print(f"FAIL {path} has the top cells {tops}, not {level} alone")
    sys.exit(0)
top = layout.cell(level)


# ---- placed cells ---------------------------------------------------------
def placed(cell):
    """Instances of each child cell in one cell, arrays counted in full."""
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


counts = placed(top)
fillers = sum(count for name, count in counts.items() if name.startswith("FILLER"))
print(f"gds: {level}: {sum(counts.values())} instances, {fillers} fillers")
if not fillers:
    print(f"FAIL {path} places no filler cell in {level}")

# ---- partition layout -----------------------------------------------------
# The top must hold the partition's own layout, not its abstract.
if level != PARTITION:
    copies = counts.get(PARTITION, 0)
    partition = layout.cell(PARTITION) if layout.has_cell(PARTITION) else None
    inside = placed(partition) if partition else {}
    print(f"gds: {level}: {copies} copies of {PARTITION}, each with {sum(inside.values())} instances")
    if copies != PARTITION_COPIES:
        print(f"FAIL {path} places {copies} copies of {PARTITION}, not {PARTITION_COPIES}")
    if not any(name.startswith("FILLER") for name in inside):
        print(f"FAIL {path} holds {PARTITION} without its cells and fillers")
