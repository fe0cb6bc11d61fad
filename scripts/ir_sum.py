# =============================================================================
# ir_sum.py  Static IR drop of the two levels together, per rail
# =============================================================================
# python3 ir_sum.py TILE_REPORT FAB_REPORT [LIMIT_PCT]
#
# A tile's cells see the drop of the top's grid down to the tile's supply
# pins plus the tile's own drop below them. Each level's sign-off run gives
# its drop on each rail (items drop/VDD and drop/VSS of its ir check in
# report.json); each rail's sum must stay within the chip's static drop
# limit of 3% (tile share 0.6%, top 2.4%). A missing report, check, rail or
# figure is a failure.
import json
import pathlib
import re
import sys

RAILS = ("VDD", "VSS")


def drops(path: pathlib.Path, label: str) -> dict[str, float] | None:
    if not path.is_file():
        print(f"FAIL {label}: no report ({path})")
        return None
    try:
        items = json.loads(path.read_text())["checks"]["ir"]["items"]
    except (KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL {label}: no ir check in {path} ({error!r})")
        return None
    found = {}
    for item in items:
        name = str(item.get("name", ""))
        match = re.fullmatch(r"drop/(\w+)", name)
        value = re.match(r"\s*([0-9.]+) %", str(item.get("text", "")))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        print(f"FAIL {label}: no drop for {', '.join(missing)} in {path}")
        return None
    for rail in RAILS:
        print(f"note {label} {rail}: {found[rail]:.3f}% from {path}")
    return found


def main() -> int:
    if len(sys.argv) not in (3, 4):
        print("usage: ir_sum.py TILE_REPORT FAB_REPORT [LIMIT_PCT]")
        return 2
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    tile = drops(pathlib.Path(sys.argv[1]), "bargello_tile")
    fab = drops(pathlib.Path(sys.argv[2]), "bargello_fab")
    if tile is None or fab is None:
        print("ir_sum: 1 failed")
        return 1
    failed = 0
    for rail in RAILS:
        total = tile[rail] + fab[rail]
        verdict = "PASS" if total <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {rail} static drop of both levels {total:.3f}% "
              f"(tile {tile[rail]:.3f}% + top {fab[rail]:.3f}%), limit {limit}%")
    print(f"ir_sum: {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
