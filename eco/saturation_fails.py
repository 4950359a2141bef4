import re
import sys
from pathlib import Path

BEAM_MISMATCH = re.compile(r"^BENCH FAIL cycle \d+: subcarrier \d+ beam \d+: expected data ([0-9a-fx]+) sym (\w) prb (\w), "
                           r"seen data ([0-9a-fx]+) sym (\w) prb (\w)$")
SUMMARY = re.compile(r"^BENCH FAIL (stopping after \d+ errors|\d+ errors)$")


def saturation_only(expected, seen):
    """True when every 16-bit half that differs reads 8000 in the frozen cases and 8001 on the ECO."""
    if expected == seen or "x" in expected + seen:
        return False
    expected, seen = int(expected, 16), int(seen, 16)
    for half in range(4):
        old = (expected >> (16 * half)) & 0xFFFF
        new = (seen >> (16 * half)) & 0xFFFF
        if old != new and (old, new) != (0x8000, 0x8001):
            return False
    return True


def read_run(log):
    lines = log.read_text(errors="replace").splitlines()
    status_file = log.with_suffix(".status")
    status = status_file.read_text().strip() if status_file.exists() else "missing"
    verdicts = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE "))]
    verdict = verdicts[-1] if verdicts else "no output"
    saturated = 0
    other = []
    for line in lines:
        if not line.startswith("BENCH FAIL"):
            continue
        mismatch = BEAM_MISMATCH.match(line)
        if mismatch:
            expected, expected_sym, expected_prb, seen, seen_sym, seen_prb = mismatch.groups()
            if (expected_sym, expected_prb) == (seen_sym, seen_prb) and saturation_only(expected, seen):
                saturated += 1
                continue
        if not SUMMARY.match(line):
            other.append(line)
    crashed = status != "0" or not (verdict == "BENCH PASS" or verdict.startswith("BENCH FAIL"))
    return verdict, status, saturated, other, crashed


def main():
    total = 0
    problems = []
    print(f"{'run':<16}{'exit':>5}  {'beam words 8000 to 8001':>24}  verdict")
    for name in sys.argv[1:]:
        log = Path(name)
        if not log.exists():
            problems.append(f"{log.stem}: no log")
            continue
        verdict, status, saturated, other, crashed = read_run(log)
        total += saturated
        print(f"{log.stem:<16}{status:>5}  {saturated:>24}  {verdict}")
        if crashed:
            problems.append(f"{log.stem}: ended without a verdict (exit {status}, last line '{verdict}')")
        for line in other[:5]:
            problems.append(f"{log.stem}: {line}")
    if total == 0:
        problems.append("no beam word failed on the 8000 to 8001 change")
    for problem in problems:
        print(f"ECO LOCKED BENCH CHECK FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"ECO LOCKED BENCH FAILS AS IT MUST: {total} beam words read 8001 where the frozen cases hold 8000, "
          "and nothing else failed")


if __name__ == "__main__":
    main()
