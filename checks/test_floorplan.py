#!/usr/bin/env python3
# Floorplan check on bad inputs

import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan_bad"
BUILD = ROOT / "build" / "checks" / "floorplan_bad"


def read_expect(case):
    fields = {}
    for line in (case / "expect.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value.strip()
    return fields


def run_case(case):
    fields = read_expect(case)
    folder = case

    # make the inputs that are too long to write by hand
    if (case / "make.py").is_file():
        folder = BUILD / case.name
        subprocess.run([sys.executable, str(case / "make.py"), str(folder)], check=True,
                       stdout=subprocess.DEVNULL)
    options = fields.get("options", "").replace("{case}", str(case)).replace("{cases}", str(CASES))
    command = [sys.executable, str(ROOT / "checks" / "floorplan.py"), fields["level"], str(folder)]
    command += shlex.split(options)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    pattern = re.compile(fields["message"])
    matched = [line for line in failures if pattern.search(line)]
    closing = bool(lines) and re.fullmatch(r"\d+ passed, [1-9]\d* failed", lines[-1])
    if result.returncode == 1 and matched and closing:
        return True, "fails as expected, " + matched[0][len("FAIL"):].strip()
    detail = failures[:3] or lines[-3:] or result.stderr.splitlines()[-3:]
    return False, f"exit {result.returncode}, expected a failure matching '{fields['message']}', got: " + \
        " | ".join(detail)


def main():
    cases = sorted(path for path in CASES.iterdir() if (path / "expect.txt").is_file())
    if not cases:
        print(f"no cases in {CASES}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for case in cases:
        try:
            ok, text = run_case(case)
        except (OSError, KeyError, subprocess.SubprocessError) as error:
            ok, text = False, f"cannot run: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {case.name}: {text}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
