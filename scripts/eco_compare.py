#!/usr/bin/env python3
# ===========================================================================
# eco_compare.py : clock arrivals and slack of the ECO against its start
# ===========================================================================

import argparse
import csv
import sys

MOVED_PS = 0.05


def read_table(path):
    arrivals = {}
    slacks = {}
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"error: {error}")
    for row in rows:
        try:
            if row["kind"] == "arrival":
                arrivals[(row["name"], row["clock"])] = (float(row["early_ps"]), float(row["late_ps"]))
            elif row["kind"] in ("setup", "hold"):
                slacks[(row["kind"], row["name"])] = float(row["late_ps"])
            else:
                sys.exit(f"error: {path}: unknown row {row}")
        except (KeyError, TypeError, ValueError):
            sys.exit(f"error: {path}: unreadable row {row}")
    if not arrivals or not slacks:
        sys.exit(f"error: {path} holds no arrivals or no endpoints")
    return arrivals, slacks


def main():
    parser = argparse.ArgumentParser(description="clock arrivals and slack of the ECO against its start")
    parser.add_argument("--start", nargs="+", required=True, help="tables of the start layout, one per mode and corner")
    parser.add_argument("--eco", nargs="+", required=True, help="tables of the ECO layout, in the same order")
    parser.add_argument("--names", nargs="+", required=True, help="mode and corner of each pair, such as func_SS")
    arguments = parser.parse_args()
    if not len(arguments.start) == len(arguments.eco) == len(arguments.names):
        sys.exit("error: one start table, one ECO table and one name for each mode and corner")

    failures = []
    print(f"{'mode, corner':14} {'clock pins':>10} {'moved':>6} {'largest move, ps':>17}"
          f" {'setup start':>12} {'setup ECO':>10} {'hold start':>11} {'hold ECO':>9} {'slack moved':>12}")
    details = []
    for name, start_path, eco_path in zip(arguments.names, arguments.start, arguments.eco):
        start_arrivals, start_slacks = read_table(start_path)
        eco_arrivals, eco_slacks = read_table(eco_path)

        missing = sorted(set(start_arrivals) ^ set(eco_arrivals))
        if missing:
            failures.append(f"{name}: {len(missing)} clock pins in one layout only, such as {missing[0]}")
        moves = []
        for key in sorted(set(start_arrivals) & set(eco_arrivals)):
            change = max(abs(eco_arrivals[key][0] - start_arrivals[key][0]), abs(eco_arrivals[key][1] - start_arrivals[key][1]))
            moves.append((change, key))
        moves.sort(reverse=True)
        moved = [each for each in moves if each[0] > MOVED_PS]

        worst = {}
        for check in ("setup", "hold"):
            start_values = [value for (kind, _), value in start_slacks.items() if kind == check]
            eco_values = [value for (kind, _), value in eco_slacks.items() if kind == check]
            worst[check] = (min(start_values), min(eco_values))
            failing = [(value, end) for (kind, end), value in eco_slacks.items() if kind == check and value < 0]
            if failing:
                value, end = min(failing)
                failures.append(f"{name}: {len(failing)} endpoints fail {check}, worst {end} {value:.2f} ps")
        shifted = sorted(((eco_slacks[key] - start_slacks[key], key) for key in set(start_slacks) & set(eco_slacks)
                          if abs(eco_slacks[key] - start_slacks[key]) > MOVED_PS), key=lambda each: each[0])
        print(f"{name:14} {len(moves):>10} {len(moved):>6} {moves[0][0] if moves else 0.0:>17.2f}"
              f" {worst['setup'][0]:>12.2f} {worst['setup'][1]:>10.2f} {worst['hold'][0]:>11.2f} {worst['hold'][1]:>9.2f}"
              f" {len(shifted):>12}")
        for change, (pin, clock) in moved[:5]:
            details.append(f"  {name}: {pin} ({clock}) moved {change:.2f} ps")
        for change, (check, end) in shifted[:5]:
            details.append(f"  {name}: {check} at {end} {start_slacks[(check, end)]:.2f} -> {eco_slacks[(check, end)]:.2f} ps")

    print(f"\nA clock pin moved when its arrival changed by more than {MOVED_PS} ps; slack moved likewise.")
    print("\n".join(details) if details else "  nothing moved")
    if failures:
        print("\n".join(["FAIL"] + failures))
        sys.exit(1)
    print("PASS: every endpoint of the ECO layout meets setup and hold in every mode and corner compared")


if __name__ == "__main__":
    main()
