#!/usr/bin/env python3
import math
import sys

SITE = 0.48
ROW = 3.78
CORRIDOR_ROWS = 8
CHANNEL_SITES = 42
LANES = 4
ASPECT = 3.0
# margins for the supply ring; the south one is a multiple of both the row height and the 0.48 um pitch of
# the horizontal routing tracks, so that the lanes, which rest on the corridor, have their pins on the
# top's tracks and each hop between lanes runs straight
RING = (20.16, 30.24)


def area_of(path):
    with open(path) as results:
        for line in results:
            words = line.split()
            if len(words) == 2 and words[0] == "area":
                return float(words[1]) / 1e6
    sys.exit(f"outline.py: no area in {path}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: outline.py LANE_RESULTS TOP_RESULTS [UTILIZATION]")
    lane = area_of(sys.argv[1])
    top = area_of(sys.argv[2])
    target = float(sys.argv[3]) if len(sys.argv) == 4 else 0.52
    content = LANES * lane + top

    # core of the target utilization and aspect, in whole rows
    core_area = content / target
    height = math.sqrt(core_area / ASPECT) * 1000
    rows = round(height / ROW)
    lane_rows = rows - CORRIDOR_ROWS
    lane_height = lane_rows * ROW / 1000

    # lanes and column share the width left by the channels at one utilization
    channels = (LANES - 1) * CHANNEL_SITES * SITE / 1000
    width = ASPECT * rows * ROW / 1000
    share = content / (lane_height * (width - channels))
    lane_sites = round(lane / (share * lane_height) * 1000 / SITE)
    column_sites = round(top / (share * lane_height) * 1000 / SITE)
    core_sites = column_sites + LANES * lane_sites + (LANES - 1) * CHANNEL_SITES

    core_width = core_sites * SITE
    core_height = rows * ROW
    utilization = content / (core_width * core_height / 1e6)
    lane_width = lane_sites * SITE
    lane_height_um = lane_rows * ROW
    print(f"content: {LANES} x {lane:.4f} + {top:.4f} = {content:.4f} mm2")
    print(f"core: {core_width:.2f} x {core_height:.2f} um ({core_sites} sites, {rows} rows), "
          f"aspect {core_width / core_height:.2f}, utilization {100 * utilization:.1f}%")
    print(f"lane: {lane_width:.2f} x {lane_height_um:.2f} um ({lane_sites} sites, {lane_rows} rows), "
          f"utilization {100 * lane / (lane_width * lane_height_um / 1e6):.1f}%")
    print(f"column: {column_sites * SITE:.2f} um ({column_sites} sites), "
          f"utilization {100 * top / (column_sites * SITE * lane_height_um / 1e6):.1f}%")
    x0, y0 = RING
    print(f"emi_lane DIE_AREA = 0 0 {lane_width:.2f} {lane_height_um:.2f}")
    print(f"emi_lane CORE_AREA = {2 * SITE:.2f} 0 {lane_width - 2 * SITE:.2f} {lane_height_um:.2f}")
    print(f"emi_scan DIE_AREA = 0 0 {core_width + 2 * x0:.2f} {core_height + 2 * y0:.2f}")
    print(f"emi_scan CORE_AREA = {x0:.2f} {y0:.2f} {x0 + core_width:.2f} {y0 + core_height:.2f}")
    print(f"emi_scan TOP_COLUMN_WIDTH = {column_sites * SITE:.2f}")


if __name__ == "__main__":
    main()
