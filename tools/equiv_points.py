"""Holds eqcheck's comparison of B0 and B1 to the registers that the B1 ECO drives.

Usage: python3 tools/equiv_points.py EQCHECK_LOG STATUS EXPECTED POINTS_OUT

Passes when eqcheck ended NOT-EQUIVALENT (exit 1) and the points that it found different are the
next states (':data') of exactly the registers listed in EXPECTED. The points go to POINTS_OUT.
"""
import re
import sys


def main():
    log_path, status, expected_path, out_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    with open(log_path) as f:
        text = f.read()
    with open(expected_path) as f:
        expected = {line.strip() for line in f if line.strip()}
    verdict = re.search(r"Verdict: (\S+)", text)
    found = re.search(r"points that differ[^:]*\((\d+)\): (.*)", text)
    if status != 1 or not verdict or verdict.group(1) != "NOT-EQUIVALENT" or not found:
        print(f"equiv_b1 FAIL: eqcheck gave status {status}, verdict "
              f"{verdict.group(1) if verdict else 'none'}, and no list of differing points")
        return 1
    points = [p.strip() for p in found.group(2).split(",") if p.strip()]
    if len(points) != int(found.group(1)):
        print(f"equiv_b1 FAIL: eqcheck counts {found.group(1)} points and lists {len(points)}")
        return 1
    with open(out_path, "w") as f:
        f.writelines(p + "\n" for p in points)
    registers = {p.rsplit(":", 1)[0] for p in points if p.endswith(":data")}
    others = [p for p in points if not p.endswith(":data")]
    for point in points:
        print(f"equiv_b1 differs {point}")
    if others or registers != expected:
        print(f"equiv_b1 FAIL: expected the next states of {sorted(expected)}; "
              f"unexpected {sorted(registers - expected) + others}, missing {sorted(expected - registers)}")
        return 1
    print(f"equiv_b1 PASS: B1 differs from B0 in the next state of {len(registers)} registers, those the ECO drives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
