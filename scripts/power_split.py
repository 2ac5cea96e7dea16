#!/usr/bin/env python3
# Power split by component and threshold voltage
#
# Reads the per-instance power table that the sign-off command's power check
# writes (power/instances.tsv of a run folder) and the run's report.json, and
# prints internal, switching and leakage power for the SRAMs and for the
# standard cells of each threshold-voltage flavour. The check's total adds the
# configuration's static SRAM estimate ([power] macro_mw) to the instance sum;
# that estimate is printed on its own line.

import json
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACRO_PATTERN = re.compile(r"^fakeram_")


def fail(message):
    print(f"power_split: {message}")
    print("POWER SPLIT FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: power_split.py RUN_FOLDER")
    run = sys.argv[1]

    # Read the run's figures
    try:
        with open(f"{run}/report.json") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the run's figures: {error}")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if name not in figures:
            fail(f"report.json has no figure {name}")

    # Sum the instances by group
    groups = {}
    try:
        handle = open(f"{run}/power/instances.tsv")
    except OSError as error:
        fail(f"cannot read the instance table: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"line {number} has {len(fields)} fields")
            cell = fields[1]
            match = CELL_PATTERN.search(cell)
            if match:
                group = FLAVOURS[match.group(1)]
            elif MACRO_PATTERN.match(cell):
                group = "SRAM"
            else:
                fail(f"line {number}: cell {cell} is neither a standard cell nor an SRAM")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"line {number}: a value is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"line {number}: the parts do not add up to the total")
            entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += values[index] * 1e3

    # Compare the sums with the run's own figures
    parts = [sum(entry[index] for entry in groups.values()) for index in (1, 2, 3)]
    for name, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), parts):
        if abs(value - figures[name]) > 1e-3 * max(1.0, abs(figures[name])):
            fail(f"the instances give {value:.3f} mW of {name}, the run {figures[name]:.3f}")
    estimate = figures["power_mw"] - sum(parts)
    sram = groups.get("SRAM", [0, 0.0, 0.0, 0.0])
    if abs(sum(sram[1:]) + estimate - figures["macro_power_mw"]) > 1e-3 * max(1.0, figures["macro_power_mw"]):
        fail("the SRAM rows and the static estimate do not give the run's macro power")

    # Print the table
    print(f"{'Group':<26}{'Instances':>10}{'Internal mW':>13}{'Switching mW':>14}{'Leakage mW':>12}{'Total mW':>10}")
    order = [name for name in ("SRAM", "LVT", "RVT", "SLVT") if name in groups]
    for name in order:
        count, internal, switching, leakage = groups[name]
        label = "SRAM models" if name == "SRAM" else f"Standard cells, {name}"
        print(f"{label:<26}{count:>10}{internal:>13.3f}{switching:>14.3f}{leakage:>12.4f}"
              f"{internal + switching + leakage:>10.3f}")
    print(f"{'SRAM static estimate':<26}{'':>10}{'':>13}{'':>14}{'':>12}{estimate:>10.3f}")
    print(f"{'Total':<26}{sum(entry[0] for entry in groups.values()):>10}{parts[0]:>13.3f}{parts[1]:>14.3f}"
          f"{parts[2]:>12.4f}{figures['power_mw']:>10.3f}")
    print("POWER SPLIT PASS")


main()
