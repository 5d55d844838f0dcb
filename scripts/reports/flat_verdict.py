#!/usr/bin/env python3
"""Verdict on the flat-timing table (mk/reports.mk, target flat-timing).

Reads flat_timing.csv, one row for each mode and corner, and fails unless every
row has a setup and a hold worst slack of at least zero and no failing
endpoint. A missing row, an empty or unreadable field, or an unexpected
header also fails: a session that wrote no figure is not a pass.

usage: flat_verdict.py TABLE MODES CORNERS
       MODES and CORNERS are space-separated lists of the sessions expected.
"""
import csv
import sys

HEADER = ["mode", "corner", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns",
          "failing_endpoints", "into_partition_setup_ns", "into_partition_hold_ns",
          "out_of_partition_setup_ns", "out_of_partition_hold_ns"]


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    table, modes, corners = argv[1], argv[2].split(), argv[3].split()
    faults = []
    try:
        with open(table, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        print(f"FAIL flat timing: cannot read {table}: {error}")
        return 1
    if not rows or rows[0] != HEADER:
        print(f"FAIL flat timing: {table} does not start with the expected header")
        return 1
    seen = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            faults.append(f"line {number}: {len(row)} fields, expected {len(HEADER)}")
            continue
        key = (row[0], row[1])
        if key in seen:
            faults.append(f"line {number}: {row[0]} {row[1]} appears twice")
        seen[key] = row
        try:
            setup = float(row[2])
            hold = float(row[4])
            failing = int(row[5])
        except ValueError:
            faults.append(f"line {number}: {row[0]} {row[1]} has an empty or unreadable "
                          f"setup, hold or failing-endpoint field: {','.join(row[2:6])}")
            continue
        if setup < 0:
            faults.append(f"{row[0]} {row[1]}: setup worst slack {setup:.3f} ns")
        if hold < 0:
            faults.append(f"{row[0]} {row[1]}: hold worst slack {hold:.3f} ns")
        if failing != 0:
            faults.append(f"{row[0]} {row[1]}: {failing} failing endpoints")
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in seen:
                faults.append(f"{mode} {corner}: no row")
    for fault in faults:
        print(f"FAIL flat timing: {fault}")
    if faults:
        return 1
    print(f"PASS flat timing: setup and hold met in {len(seen)} sessions "
          f"({len(modes)} modes, {len(corners)} corners)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
