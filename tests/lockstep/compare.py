#!/usr/bin/env python3
import argparse
import itertools
import os
import sys


def bench_result(log):
    if not os.path.isfile(log):
        return "no log"
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("- ")]
    if any("%Error" in line for line in lines):
        return "error: " + next(line for line in lines if "%Error" in line)[:100]
    if not lines or lines[-1] != "BENCH PASS":
        failed = [line for line in lines if "ERROR" in line or "BENCH FAIL" in line]
        return "fail: " + (failed[0][:100] if failed else "no BENCH PASS")
    return "pass"


def cycles(path):
    """Yield (cycle, {name: value}) for every cycle with a change."""
    with open(path) as handle:
        rows = (line.split() for line in handle)
        for cycle, group in itertools.groupby(rows, key=lambda row: int(row[0])):
            yield cycle, {row[1]: row[2] for row in group}


def describe(name, base, work):
    # Name the lowest differing bit, and show a 32-bit window around it for wide values.
    if base is None or work is None:
        return f"{name}: base {base}, work {work}"
    difference = int(base, 16) ^ int(work, 16)
    bit = (difference & -difference).bit_length() - 1
    if len(base) > 8:
        low = bit // 32 * 32
        base = f"{(int(base, 16) >> low) & 0xFFFFFFFF:08x}"
        work = f"{(int(work, 16) >> low) & 0xFFFFFFFF:08x}"
        return f"{name} bit {bit}: bits {low + 31}:{low} base {base}, work {work}"
    return f"{name} bit {bit}: base {base}, work {work}"


def compare(base_trace, work_trace):
    """Return (lines compared, first difference or None)."""
    base_state = {}
    work_state = {}
    compared = 0
    pairs = itertools.zip_longest(cycles(base_trace), cycles(work_trace))
    for base_group, work_group in pairs:
        if base_group is None:
            return compared, f"base trace ends, work goes on at cycle {work_group[0]}"
        if work_group is None:
            return compared, f"work trace ends, base goes on at cycle {base_group[0]}"
        base_cycle, base_changes = base_group
        work_cycle, work_changes = work_group
        if base_cycle != work_cycle:
            # The side with the earlier cycle changed something that the other did not.
            cycle = min(base_cycle, work_cycle)
            changes = base_changes if base_cycle == cycle else work_changes
            name = sorted(changes)[0]
            base_value = base_changes.get(name) if base_cycle == cycle else base_state.get(name)
            work_value = work_changes.get(name) if work_cycle == cycle else work_state.get(name)
            return compared, f"cycle {cycle} {describe(name, base_value, work_value)}"
        if base_changes != work_changes:
            for name in sorted(set(base_changes) | set(work_changes)):
                base_value = base_changes.get(name, base_state.get(name))
                work_value = work_changes.get(name, work_state.get(name))
                if base_value != work_value:
                    return compared, f"cycle {base_cycle} {describe(name, base_value, work_value)}"
        base_state.update(base_changes)
        work_state.update(work_changes)
        compared += len(base_changes)
    return compared, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="run folder of the base build")
    parser.add_argument("work", help="run folder of the build under test")
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()

    failed = 0
    for test in args.tests:
        problems = []
        for side, folder in (("base", args.base), ("work", args.work)):
            result = bench_result(os.path.join(folder, f"{test}.log"))
            if result != "pass":
                problems.append(f"{side} bench {result}")
        traces = [os.path.join(folder, f"{test}.trace") for folder in (args.base, args.work)]
        empty = [side for side, trace in zip(("base", "work"), traces)
                 if not os.path.isfile(trace) or os.path.getsize(trace) == 0]
        if empty:
            problems.append("no trace from " + " and ".join(empty))
            summary = "not compared"
        else:
            compared, difference = compare(*traces)
            if difference:
                problems.append(f"first difference at {difference}")
                summary = f"{compared} lines equal"
            else:
                summary = f"{compared} lines compared, no difference"
        if problems:
            failed += 1
            print(f"FAIL  {test:<13} {summary}; " + "; ".join(problems))
        else:
            print(f"pass  {test:<13} {summary}")

    print("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
