# =============================================================================
# boundary_table.py  Tile boundary slack, standalone against flat
# =============================================================================
# python3 boundary_table.py FLAT_DIR
import pathlib
import sys

CONTEXTS = [("alone", "alone"), ("u_tile_0", "R0"), ("u_tile_1", "MX"), ("u_tile_2", "MY"), ("u_tile_3", "R180")]

if len(sys.argv) != 2 or not pathlib.Path(sys.argv[1]).is_dir():
    sys.exit("usage: python3 boundary_table.py FLAT_DIR  (the folder of make fab-flat, holding boundary_*.tsv)")
flat_dir = pathlib.Path(sys.argv[1])
if not any(flat_dir.glob("boundary_*.tsv")):
    sys.exit(f"boundary_table: no boundary_*.tsv in {flat_dir}")
rows = {}
runs = []
for path in sorted(flat_dir.glob("boundary_*.tsv")):
    level, mode, corner = path.stem.split("_", 1)[1].rsplit("_", 2)
    if (mode, corner) not in runs:
        runs.append((mode, corner))
    for line in path.read_text().splitlines():
        group, context, setup, hold = line.split("\t")
        rows.setdefault((mode, corner, group), {})[context] = (setup, hold)

lines = []
header = ["Mode", "Corner", "Port group"] + [label for _, label in CONTEXTS]
lines.append(header)
for (mode, corner, group), found in rows.items():
    cells = [mode, corner, group]
    for context, _ in CONTEXTS:
        setup, hold = found.get(context, ("--", "--"))
        cells.append(f"{setup} / {hold}")
    lines.append(cells)

widths = [max(len(row[i]) for row in lines) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)), rule]
table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in lines[1:]]
table.append(rule)
text = "\n".join(table) + "\n"
(flat_dir / "boundary_table.rst").write_text(text)
print(text)
