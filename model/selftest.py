#!/usr/bin/env python3
# ============================================================================
# selftest.py                  Hand-computed checks of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bev_model as bm  # noqa: E402


def check(name, got, want):
    if got != want:
        raise AssertionError("%s: got %r, want %r" % (name, got, want))
    print("ok   %s" % name)


def divide_checks():
    # 100 / 40 = 2.5 cells. The residual reaches 0 at step 1 and is then
    # taken as positive, so z ends one LSB above 640.
    check("divide 100/40 z", bm.cordic_divide(100, 40), 641)
    check("divide 100/40 q", bm.round_quarter(641), 10)
    check("divide 100/40 cell", bm.round_quarter(641) >> 2, 2)

    # -100 / 40 ends one LSB above -640 for the same reason.
    check("divide -100/40 z", bm.cordic_divide(-100, 40), -639)
    check("divide -100/40 q", bm.round_quarter(-639), -10)
    check("divide -100/40 cell", bm.round_quarter(-639) >> 2, -3)


def lift_checks():
    # Flow 64 x dt 1000 moves u by 62 Q6, so u' = 5 x 64 + 62 = 382.
    cal = bm.Calibration(latency=0, line_period=0x0100, last_line=9,
                         h=[4096, 0, 4096, 0, 4096, 8192, 0, 0, 4096])
    up, vp, dt = bm.align(cal, 2000, 1000 - 3, 5, 3, 64, 0)
    check("align dt", dt, 1000)
    check("align u'", up, 382)
    check("align v'", vp, 192)
    check("project", bm.project(cal, up, vp), (28544, 20480, 4096))

    # 28544 / 4096 is exactly 1784 in Q8. z is always odd, so it ends one
    # LSB away, and 20480 / 4096 = 5 ends at 1281.
    check("divide 28544/4096 z", bm.cordic_divide(28544, 4096), 1785)
    check("divide 20480/4096 z", bm.cordic_divide(20480, 4096), 1281)

    # 27 / 4 leaves residual 0 at step 2, and W >>> i is 0 from step 3 on,
    # so every later step adds and z ends at 1791 instead of 1728.
    check("divide 27/4 z", bm.cordic_divide(27, 4), 1791)
    check("divide 20/4 z", bm.cordic_divide(20, 4), 1281)
    check("lift", bm.lift(cal, 2000, 997, 5, 3, bm.pixel_word(1, 9, 64, 0)), (7, 5))

    # dt saturates at 131071 when the epoch is 200000 us after the line.
    _, _, dt = bm.align(cal, 200000, 0, 0, 0, 0, 0)
    check("align dt saturation", dt, 131071)


def merge_checks():
    first = bm.merge(0, 3, 200, 0)
    check("merge first", first, 0x13C8)
    check("merge tie, higher class later", bm.merge(first, 5, 200, 1), 0x35C8)
    reverse = bm.merge(bm.merge(0, 5, 200, 1), 3, 200, 0)
    check("merge tie, higher class first", reverse, 0x35C8)
    check("merge lower confidence", bm.merge(first, 9, 199, 2), 0x53C8)

    # Row 13 is in bank 1, word 2 x 32 + 1, and column 5 is lane 1
    check("bank address", bm.bank_address(5, 13), (1, 65, 1))


def union_find_checks():
    grid = bm.empty_grid()
    for cx, cy in ((2, 0), (6, 0), (2, 1), (4, 1), (6, 1), (3, 2), (5, 2)):
        grid[cy][cx] = bm.merge(0, 4, 120, 0)
    objects, overflow, events = bm.label(grid, 1)
    check("union-find starts", events, 3)
    check("union-find objects", len(objects), 1)
    check("union-find overflow", overflow, False)
    item = objects[0]
    check("union-find box", (item["x_min"], item["x_max"], item["y_min"], item["y_max"]),
          (2, 6, 0, 2))
    check("union-find area", item["area"], 7)
    record = bm.object_record(item)
    check("union-find record", record, 0x0051_E000_7040_0302)
    check("header record", bm.header_record(0x12345678, 1, False, False, True),
          0x8000_0401_1234_5678)


def main():
    divide_checks()
    lift_checks()
    merge_checks()
    union_find_checks()
    print("selftest passed")


if __name__ == "__main__":
    main()
