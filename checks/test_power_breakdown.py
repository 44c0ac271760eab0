#!/usr/bin/env python3
# Power breakdown on bad and good inputs

import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "checks" / "power_breakdown.py"

# table, options, message of the failure
BAD = [
    ("power_absent.tsv", [], r"cannot read"),
    ("power_empty.tsv", [], r"holds no instances"),
    ("power_missing_column.tsv", [], r"no column leakage_w"),
    ("power_renamed_column.tsv", [], r"no column total_w"),
    ("power_not_a_number.tsv", [], r"line 3: '2\.5e-4W' is not a number"),
    ("power_nan.tsv", [], r"line 4: 'nan' is not a power"),
    ("power_short_line.tsv", [], r"line 5: 5 fields where the header has 6"),
    ("power_duplicate.tsv", [], r"listed twice"),
    ("power_row_sum.tsv", [], r"line 2: .* add up to .* not to the total"),
    ("power_zero.tsv", [], r"every instance draws zero power"),
    ("power_good.tsv", ["--total", "7.20"], r"adds up to 7\.180 mW .* but --total 7\.20 gives"),
    ("power_good.tsv", ["--stated", "drx_tile=17.8"], r"stated power for drx_tile, which the table does not hold"),
]
GOOD_TOTAL = "7.18"


def run(table, options):
    command = [sys.executable, str(SCRIPT), "tile", str(CASES / table)] + options
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def bad_case(table, options, message):
    result = run(table, options)
    said = (result.stderr.strip().splitlines() or [""])[-1]
    if result.returncode != 0 and re.search(message, said) and not result.stdout:
        return True, "fails as expected, " + said.removeprefix("FAIL").strip()
    return False, f"exit {result.returncode}, expected a failure matching '{message}', got: " + \
        " | ".join((result.stdout + result.stderr).splitlines()[-3:])


def good_case(table):
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "power.tsv"
        result = run(table, ["--total", GOOD_TOTAL, "--out", str(out)])
        if result.returncode != 0:
            return False, f"exit {result.returncode}: {result.stderr.strip()}"
        rows = [line.split("\t") for line in out.read_text().splitlines()[1:]]
    total = [row for row in rows if row[0] == "total"]
    parts = sum(float(row[3]) for row in rows if row[0] not in ("all", "total") and row[1] != "all")
    cells = {(row[0], row[1]): row[2] for row in rows}
    expected = {("CIC", "flops"): "1", ("NCO", "clock gates"): "1", ("rest", "clock tree"): "1",
                ("rest", "hold buffers"): "1", ("rest", "repair buffers"): "1", ("rest", "combinational"): "1",
                ("rest", "other buffers and inverters"): "1", ("rest", "fill and taps"): "2"}
    if len(total) != 1 or abs(float(total[0][3]) - float(GOOD_TOTAL)) > 0.0005 or abs(parts - float(GOOD_TOTAL)) > 0.002:
        return False, f"the total line {total} or the sum of the rows ({parts:.3f}) is not {GOOD_TOTAL} mW"
    if wrong := [f"{key}: {cells.get(key)}" for key, count in expected.items() if cells.get(key) != count]:
        return False, "classes not as expected: " + ", ".join(wrong)
    return True, f"passes, {total[0][3]} mW in {len(rows)} rows"


def main():
    passed = failed = 0
    for table, options, message in BAD:
        ok, text = bad_case(table, options, message)
        print(f"{'PASS' if ok else 'FAIL'}  {' '.join([table] + options)}: {text}", flush=True)
        passed += ok
        failed += not ok
    try:
        ok, text = good_case("power_good.tsv")
    except (OSError, ValueError, IndexError) as error:
        ok, text = False, f"no readable breakdown: {error}"
    print(f"{'PASS' if ok else 'FAIL'}  power_good.tsv --total {GOOD_TOTAL}: {text}", flush=True)
    passed += ok
    failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
