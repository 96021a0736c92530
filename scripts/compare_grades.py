"""Compares the timing views of one mode and corner written at the two grades.

The two grades' constraints differ only in the core clock's period and the detector's port
budgets, which no arc of a view holds, so both views must hold the same arcs and tables. The
timer's arithmetic may still move a value in its last digits (the clock's minimum period, which
it derives through the period, differed by 0.06 fs in the record run of release 2.0), so
numbers may differ by at most TOLERANCE_PS; every other text must match exactly, the library
names aside.

Prints one line for the pair: 'same arcs' with the largest difference, or 'DIFFERENT' with the
first place that differs, and exits 1 on a difference or an unreadable file.
"""

import argparse
import re
import sys

TOLERANCE_PS = 0.001
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", help="the view of the 1.125 GHz grade")
    parser.add_argument("grade", help="the same mode and corner at the 1.2 GHz grade")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest difference of a number, ps")
    return parser.parse_args()


def read_lines(path, name):
    """The view's lines with its library name replaced by a fixed word."""
    with open(path) as stream:
        text = stream.read()
    if f"library ({name})" not in text:
        raise ValueError(f"{path}: no library named {name}")
    return text.replace(name, "LIBRARY").splitlines()


def compare(view, grade, tolerance):
    """Returns (largest difference, None) or (None, the first place that differs)."""
    view_name = view.rsplit("/", 1)[-1].removesuffix(".lib")
    grade_name = grade.rsplit("/", 1)[-1].removesuffix(".lib")
    view_lines = read_lines(view, view_name)
    grade_lines = read_lines(grade, grade_name)
    if len(view_lines) != len(grade_lines):
        return None, f"{len(view_lines)} lines against {len(grade_lines)}"
    largest = 0.0
    for number, (left, right) in enumerate(zip(view_lines, grade_lines), start=1):
        if left == right:
            continue
        if NUMBER.sub("#", left) != NUMBER.sub("#", right):
            return None, f"line {number}: {left.strip()} | {right.strip()}"
        for a, b in zip(NUMBER.findall(left), NUMBER.findall(right)):
            difference = abs(float(a) - float(b))
            if difference > tolerance:
                return None, f"line {number}: {a} against {b}, {difference:.6f} ps apart"
            largest = max(largest, difference)
    return largest, None


def main():
    args = parse_arguments()
    view_base = args.view.rsplit("/", 1)[-1]
    grade_base = args.grade.rsplit("/", 1)[-1]
    try:
        largest, place = compare(args.view, args.grade, args.tolerance)
    except (OSError, ValueError) as error:
        print(f"DIFFERENT: {view_base} and {grade_base}: {error}")
        return 1
    if place is not None:
        print(f"DIFFERENT: {view_base} and {grade_base}: {place}")
        return 1
    print(f"same arcs: {view_base} and {grade_base} (1.2 GHz grade), "
          f"largest difference {largest * 1000:.3f} fs (at most {args.tolerance * 1000:.0f} fs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
