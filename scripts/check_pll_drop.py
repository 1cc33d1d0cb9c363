#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pll_drop.py    Static drop on the PLL supply pair
# ----------------------------------------------------------------------------

import argparse
import csv
import gzip
import math
import re
import sys
from pathlib import Path

# Rails of the PLL pair and whether each is a ground
RAILS        = {"VDDPLL": False, "VSSPLL": True}
PLL_INSTANCE = "u_pll"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def nominal_voltage(liberty):
    opener = gzip.open if liberty.suffix == ".gz" else open
    try:
        with opener(liberty, "rt") as stream:
            match = re.search(r'\bnom_voltage\s*:\s*"?([0-9.]+)', stream.read())
    except OSError as error:
        raise CheckError(f"cannot read {liberty}: {error.strerror}")
    if not match:
        raise CheckError(f"{liberty} states no nom_voltage")
    return float(match[1])


def solver_supply(log):
    """The supply voltage that the solver was given, from its report."""
    try:
        match = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", log.read_text())
    except OSError as error:
        raise CheckError(f"cannot read {log}: {error.strerror}")
    if not match:
        raise CheckError(f"{log} states no supply voltage")
    return float(match[1])


def voltages(path):
    """Every (instance, x, y, volts) row of the solver's voltage file."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        if not header:
            raise CheckError(f"{path} is empty")
        needed = ["Instance", "X location", "Y location", "Voltage"]
        if any(name not in header for name in needed):
            raise CheckError(f"{path}: header {header} lacks one of {needed}")
        columns = [header.index(name) for name in needed]
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                if len(row) != len(header):
                    raise ValueError
                instance = row[columns[0]].strip()
                x, y, volts = (float(row[column]) for column in columns[1:])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {','.join(row)!r}")
            rows.append((instance, x, y, volts))
    if not rows:
        raise CheckError(f"{path} holds no voltage")
    if PLL_INSTANCE not in (row[0] for row in rows):
        raise CheckError(f"{path} holds no voltage of {PLL_INSTANCE}")
    return rows


# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

def worst_drop(rows, supply, ground):
    """The worst row and its drop in volts: below the supply, or above 0 V on a ground."""
    def drop(row):
        return row[3] if ground else supply - row[3]
    worst = max(rows, key=drop)
    return worst, drop(worst)


def main():
    parser = argparse.ArgumentParser(description="Static drop on VDDPLL and VSSPLL against the specification's limit")
    parser.add_argument("signoff_folder", type=Path, help="output folder of a sign-off run that included ir")
    parser.add_argument("--liberty", type=Path, required=True, help="a cell Liberty file of the corner that ir used")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on the pair's drop, percent of the supply")
    options = parser.parse_args()

    try:
        # The solver's report rounds to three digits, so it only confirms
        # that the corner's supply was the one solved for.
        supply = nominal_voltage(options.liberty)
        solved = solver_supply(options.signoff_folder / "ir" / "VDDPLL.log")
        if abs(solved - supply) > 0.005 * supply:
            raise CheckError(f"the solver fed VDDPLL at {solved:g} V, the corner's supply is {supply:g} V")
        drops = {}
        for rail, ground in RAILS.items():
            rows = voltages(options.signoff_folder / "ir" / f"{rail}.voltage.csv")
            (instance, x, y, volts), drop = worst_drop(rows, supply, ground)
            drops[rail] = 100 * drop / supply
            print(f"check_pll_drop: {rail:<6} drop {1e3 * drop:.3f} mV at {instance} ({x:g}, {y:g}), "
                  f"rail at {1e3 * volts:.3f} mV, worst of {len(rows)}")
    except CheckError as error:
        print(f"check_pll_drop: FAIL {error}")
        return 1

    # The PLL sits between the two rails, so it loses the supply drop and
    # the ground rise together.
    pair = sum(drops.values())

    print(f"check_pll_drop: supply {supply:g} V")
    for rail, share in drops.items():
        print(f"FIGURE pll_drop_{rail.lower()}_pct {share:.3f}")
    print(f"FIGURE pll_drop_pct {pair:.3f}")

    if pair > options.limit_pct:
        print(f"check_pll_drop: FAIL drop on the PLL pair {pair:.3f} % over the limit of {options.limit_pct:g} %")
        return 1
    print("check_pll_drop: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
