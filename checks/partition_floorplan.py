#!/usr/bin/env python3
"""Partition utilization at the floorplan, and the plain channels between the placed partitions."""
import argparse
import itertools

from layout import box, read_lefs, Def
from verdict import CannotRun, run


def utilization(path, masters):
    """Cells and macros over the core, with the core taken as the extent of the rows."""
    design = Def(path)
    if not design.rows:
        raise CannotRun(f"{path} has no rows")
    heights = sorted({row[1] for row in design.rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    if pitch <= 0:
        raise CannotRun(f"{path} has a single row height")
    core = (min(row[0] for row in design.rows), heights[0], max(row[2] for row in design.rows), heights[-1] + pitch)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise CannotRun(f"no LEF for master {component.master}")
        if not master.is_physical:
            used += master.width * master.height
    return 100.0 * used / core_area, core


def gap(first, second):
    """The rectangle between two boxes that face each other, and its width; None if they don't face."""
    if first[0] < second[2] and second[0] < first[2]:
        low, high = (first, second) if first[1] < second[1] else (second, first)
        return (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]), high[1] - low[3]
    if first[1] < second[3] and second[1] < first[3]:
        left, right = (first, second) if first[0] < second[0] else (second, first)
        return (left[2], max(left[1], right[1]), right[0], min(left[3], right[3])), right[0] - left[2]
    return None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def channels(path, masters, partition):
    design = Def(path)
    partitions = {name: box(component, masters) for name, component in design.components.items()
                  if component.master == partition and component.x is not None}
    if len(partitions) < 2:
        raise CannotRun(f"{path} places {len(partitions)} instances of {partition}")
    macros = [box(component, masters) for component in design.components.values()
              if component.master != partition and component.x is not None and masters[component.master].is_block]
    plain = []
    spines = []
    for (first, first_box), (second, second_box) in itertools.combinations(sorted(partitions.items()), 2):
        facing = gap(first_box, second_box)
        if facing is None:
            continue
        region, width = facing
        if width < 0:
            plain.append((f"{first}/{second}", width))
            continue
        # A partition in between makes the pair no neighbours; a macro in the gap makes it the spine.
        inside = (region[0] + 0.001, region[1] + 0.001, region[2] - 0.001, region[3] - 0.001)
        if any(overlaps(inside, other) for name, other in partitions.items() if name not in (first, second)):
            continue
        if any(overlaps(inside, macro) for macro in macros):
            spines.append((f"{first}/{second}", width))
        else:
            plain.append((f"{first}/{second}", width))
    return plain, spines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-floorplan", required=True, help="DEF of the partition's floorplan")
    parser.add_argument("--top-def", required=True, help="placed DEF of the top")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--utilization-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    parser.add_argument("--channel-um", type=float, required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    def measure():
        masters = read_lefs(arguments.lef)
        percent, core = utilization(arguments.bank_floorplan, masters)
        plain, spines = channels(arguments.top_def, masters, arguments.partition)
        if not plain:
            raise CannotRun("no plain channel between partitions found")
        widest = max(width for name, width in plain)
        low = arguments.utilization_pct - arguments.tolerance_pct
        high = arguments.utilization_pct + arguments.tolerance_pct
        narrowest = min(width for name, width in plain)
        passed = low <= percent <= high and widest <= arguments.channel_um and narrowest >= 0
        listed = ", ".join(f"{name} {width:.2f} um" for name, width in plain)
        spine = ", ".join(f"{name} {width:.2f} um" for name, width in spines) or "none"
        return passed, (f"{arguments.partition} utilization at the floorplan {percent:.1f}% "
                        f"(target {arguments.utilization_pct:g} +/- {arguments.tolerance_pct:g}, core "
                        f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um); plain channels {listed} "
                        f"(at most {arguments.channel_um:g} um); spine {spine}")

    run("partition-floorplan", measure)


if __name__ == "__main__":
    main()
