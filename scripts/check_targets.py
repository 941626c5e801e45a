#!/usr/bin/env python3
"""Block targets on the final databases"""

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

UTILIZATION = 53.0
UTILIZATION_MARGIN = 2.0
SLVT_SHARE = 28.0
CHANNEL_LIMIT = 12.0
ASPECT = 3.0
ASPECT_MARGIN = 0.15
PARTITIONS = [f"u_pipe{index}" for index in range(4)]


class Checker:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, passed, detail):
        print(f"check_targets: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def load(path):
    print(f"check_targets: reading {path}", flush=True)
    if not os.path.isfile(path):
        return None
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or len(block.getInsts()) == 0:
        return None
    return block


def physical_only(master):
    return (master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
            or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")))


def census(block):
    """Placed area over the core, and the standard cells with their SLVT count."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = 0.0
    cells = slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "BLOCK" or physical_only(master):
            continue
        cells += 1
        slvt += master.getName().endswith("_SL")
    return core_area, used, cells, slvt


def check_partition(check, block):
    core_area, used, cells, slvt = census(block)
    utilization = 100.0 * used / core_area
    check.verdict("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_MARGIN,
                  f"flu_pipe {utilization:.1f}% ({used:.0f} of {core_area:.0f} um2, cells and macros over the core), "
                  f"target {UTILIZATION:.0f}% +- {UTILIZATION_MARGIN:.0f}")
    share = 100.0 * slvt / max(cells, 1)
    check.verdict("slvt_flu_pipe", cells > 0 and share <= SLVT_SHARE,
                  f"{share:.1f}% ({slvt} of {cells} cells), at most {SLVT_SHARE:.0f}%")
    return cells, slvt


def check_top(check, block, partition):
    dbu = block.getDbUnitsPerMicron()
    _, _, cells, slvt = census(block)
    share = 100.0 * slvt / max(cells, 1)
    check.verdict("slvt_flu_top", cells > 0 and share <= SLVT_SHARE,
                  f"{share:.1f}% ({slvt} of {cells} cells), at most {SLVT_SHARE:.0f}%")

    # Whole block with four partitions
    if partition is None:
        check.verdict("slvt_block", False, "no partition database to count")
    else:
        total = cells + 4 * partition[0]
        total_slvt = slvt + 4 * partition[1]
        share = 100.0 * total_slvt / total
        check.verdict("slvt_block", share <= SLVT_SHARE,
                      f"{share:.1f}% ({total_slvt} of {total} cells, top and four partitions), "
                      f"at most {SLVT_SHARE:.0f}%")

    # Channels between neighbouring partitions
    boxes = []
    for name in PARTITIONS:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            check.verdict("channels", False, f"{name} is missing or not placed")
            break
        boxes.append((inst.getBBox().xMin(), name, inst.getBBox()))
    else:
        order = [name for _, name, _ in sorted(boxes)]
        check.verdict("partition_order", order == PARTITIONS, "west to east: " + " ".join(order))
        boxes.sort()
        for (_, west, left), (_, east, right) in zip(boxes, boxes[1:]):
            width = (right.xMin() - left.xMax()) / dbu
            in_row = left.yMin() < right.yMax() and right.yMin() < left.yMax()
            check.verdict(f"channel_{west}_{east}", in_row and 0 < width <= CHANNEL_LIMIT,
                          f"{width:.3f} um, at most {CHANNEL_LIMIT:.0f}" + ("" if in_row else ", not in one row"))

    # Die aspect
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    low, high = ASPECT * (1 - ASPECT_MARGIN), ASPECT * (1 + ASPECT_MARGIN)
    check.verdict("aspect", low <= aspect <= high,
                  f"{die.dx() / dbu:.1f} by {die.dy() / dbu:.1f} um, {aspect:.2f} to 1, band {low:.2f} to {high:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pipe", required=True, help="final flu_pipe database")
    parser.add_argument("--top", required=True, help="final flu_top database")
    args = parser.parse_args()

    if odb is None:
        print("check_targets: starting openroad -python", flush=True)
        command = ["openroad", "-no_splash", "-threads", "1", "-exit", "-python",
                   os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.call(command)

    check = Checker()
    pipe = load(args.pipe)
    partition = None
    if pipe is None:
        check.verdict("flu_pipe", False, f"no design in {args.pipe}")
    else:
        partition = check_partition(check, pipe)
    top = load(args.top)
    if top is None:
        check.verdict("flu_top", False, f"no design in {args.top}")
    else:
        check_top(check, top, partition)

    if check.failures:
        print(f"check_targets: FAIL with {check.failures} failures", flush=True)
        return 1
    print("check_targets: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
