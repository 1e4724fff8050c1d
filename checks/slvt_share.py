#!/usr/bin/env python3
"""SLVT share of the placed cells, per level and over the four bank copies and the top."""
import argparse

from layout import read_lefs, standard_cells, Def
from verdict import run


def count(path, masters):
    cells = standard_cells(Def(path), masters)
    return len(cells), sum(cell.master.endswith("_SL") for cell in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    def measure():
        masters = read_lefs(arguments.lef)
        bank_cells, bank_slvt = count(arguments.bank_def, masters)
        top_cells, top_slvt = count(arguments.top_def, masters)
        total_cells = arguments.copies * bank_cells + top_cells
        total_slvt = arguments.copies * bank_slvt + top_slvt
        shares = {
            "hix_bank": 100.0 * bank_slvt / bank_cells,
            "hix_top": 100.0 * top_slvt / top_cells,
            "all levels": 100.0 * total_slvt / total_cells,
        }
        passed = all(share <= arguments.limit_pct for share in shares.values())
        figure = ", ".join(f"{level} {share:.1f}%" for level, share in shares.items())
        return passed, (f"SLVT {figure} (limit {arguments.limit_pct:g}%; {bank_slvt} of {bank_cells} "
                        f"bank cells, {top_slvt} of {top_cells} top cells)")

    run("slvt-share", measure)


if __name__ == "__main__":
    main()
