#!/usr/bin/env python3
"""Placed logic cells over all levels, against the size estimate of the specification."""
import argparse

from layout import read_lefs, standard_cells, Def
from verdict import run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--estimate", type=int, required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    # The locked limits hold no ceiling for all levels together, so this check only counts.
    def measure():
        masters = read_lefs(arguments.lef)
        bank = len(standard_cells(Def(arguments.bank_def), masters))
        top = len(standard_cells(Def(arguments.top_def), masters))
        if not bank or not top:
            return False, f"no placed cells counted (bank {bank}, top {top})"
        total = arguments.copies * bank + top
        share = 100.0 * total / arguments.estimate
        return True, (f"counted {total:,} placed cells ({arguments.copies} x {bank:,} bank + {top:,} top), "
                      f"{share:.0f}% of the {arguments.estimate:,} estimate")

    run("cell-count", measure)


if __name__ == "__main__":
    main()
