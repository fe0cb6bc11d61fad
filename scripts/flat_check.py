# =============================================================================
# flat_check.py  Verdict of the flat timing runs
# =============================================================================
# python3 flat_check.py FLAT_DIR
#
# make fab-flat runs sta once per level, mode and corner (flow/scripts/
# flat_timing.tcl), each writing LEVEL_MODE_CORNER.figures. This script
# wants every one of the eight runs, each with its three figures, and
# passes only if setup and hold slack are at least zero in all of them.
# A missing run, a missing figure or a line it cannot read is a failure.
import pathlib
import re
import sys

LEVELS = ["bargello_tile", "bargello_fab"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps"]


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: flat_check.py FLAT_DIR")
        return 2
    flat_dir = pathlib.Path(sys.argv[1])
    failed = 0
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                tag = f"{level}_{mode}_{corner}"
                path = flat_dir / f"{tag}.figures"
                if not path.is_file():
                    print(f"FAIL {tag}: no figures ({path})")
                    failed += 1
                    continue
                found = {}
                bad_line = None
                for line in path.read_text().splitlines():
                    match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
                    if not match:
                        bad_line = line
                        break
                    found[match.group(1)] = float(match.group(2))
                missing = [name for name in FIGURES if name not in found]
                if bad_line is not None or missing:
                    print(f"FAIL {tag}: unreadable figures (line {bad_line!r}, missing {missing})")
                    failed += 1
                    continue
                setup, hold = found["setup_wns_ps"], found["hold_wns_ps"]
                verdict = "PASS" if setup >= 0.0 and hold >= 0.0 else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict} {tag}: setup {setup:+.1f} ps (TNS {found['setup_tns_ps']:.1f}), hold {hold:+.1f} ps")
    runs = len(LEVELS) * len(MODES) * len(CORNERS)
    print(f"flat_check: {runs} runs, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
