# =============================================================================
# ir_sum.py  Static IR drop of the two levels together
# =============================================================================
# python3 ir_sum.py TILE_REPORT FAB_REPORT [LIMIT_PCT]
#
# A tile's cells see the drop of the top's grid down to the tile's supply
# pins plus the tile's own drop below them. Each level's full sign-off run
# reports its own figure (ir_drop_pct in its report.json); the sum must stay
# within the chip's static drop limit of 3% (tile share 0.6%, top 2.4%).
# A missing report or figure is a failure.
import json
import pathlib
import sys


def drop(path: pathlib.Path, label: str) -> float | None:
    if not path.is_file():
        print(f"FAIL {label}: no report ({path})")
        return None
    try:
        figures = json.loads(path.read_text())["figures"]
        value = float(figures["ir_drop_pct"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL {label}: no ir_drop_pct in {path} ({error!r})")
        return None
    print(f"note {label}: {value:.3f}% from {path}")
    return value


def main() -> int:
    if len(sys.argv) not in (3, 4):
        print("usage: ir_sum.py TILE_REPORT FAB_REPORT [LIMIT_PCT]")
        return 2
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0
    tile = drop(pathlib.Path(sys.argv[1]), "bargello_tile")
    fab = drop(pathlib.Path(sys.argv[2]), "bargello_fab")
    if tile is None or fab is None:
        print("ir_sum: 1 failed")
        return 1
    total = tile + fab
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{verdict} static drop of both levels {total:.3f}% (tile {tile:.3f}% + top {fab:.3f}%), limit {limit}%")
    print(f"ir_sum: {0 if verdict == 'PASS' else 1} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
