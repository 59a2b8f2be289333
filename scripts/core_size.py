#!/usr/bin/env python3

import math
import re
import sys

MACRO_AREA = 26261.0           # 9 x 33.25 x 84.0 + 4 x 8.36 x 33.6, rounded up
UTILIZATION = 0.54
ASPECT = 1.2                   # width over height, long sides north and south
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16                  # a multiple of the row height and of the M4 pitch
MACROS = ("fakeram7_256x256", "fakeregfile_128x64")


def cell_table(text):
    """Cell name -> (count, area) from the last cell table of a Yosys stat report with Liberty areas."""
    cells = {}
    for line in text.splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+(?:[eE][-+]?\d+)?)\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$", line)
        if match:
            cells[match[3]] = (int(match[1]), float(match[2]))
            continue
        match = re.match(r"\s*(\S+_ASAP7_75t_\S+|fake\S+)\s+(\d+)\s*$", line)
        if match:
            cells[match[1]] = (int(match[2]), None)
    return cells


def main():
    stat, output = sys.argv[1], sys.argv[2]
    cells = cell_table(open(stat).read())
    if not cells:
        sys.exit(f"no cells found in {stat}")
    if any(area is None for _, area in cells.values()):
        sys.exit(f"{stat} gives no area for each cell")

    standard = {name: value for name, value in cells.items() if not name.startswith(MACROS)}
    buffers = {name: value for name, value in standard.items() if re.match(r"BUFx", name)}
    count = sum(number for number, _ in standard.values())
    area = sum(total for _, total in standard.values())
    buffer_count = sum(number for number, _ in buffers.values())
    buffer_area = sum(total for _, total in buffers.values())
    slvt = sum(number for name, (number, _) in standard.items() if name.endswith("_SL"))

    # ABC's buffers are removed at the floorplan (REMOVE_ABC_BUFFERS), so they take no core area.
    logic_area = area - buffer_area
    core_area = (logic_area + MACRO_AREA) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    columns = round(width / SITE_WIDTH)
    rows = round(width / ASPECT / ROW_HEIGHT)
    width, height = columns * SITE_WIDTH, rows * ROW_HEIGHT

    print(f"standard cells {count} ({buffer_count} buffers), area {area:.1f} um2 ({buffer_area:.1f} in buffers)")
    print(f"without buffers: {count - buffer_count} cells, {logic_area:.1f} um2, "
          f"SLVT {100.0 * slvt / count:.1f}% of all cells")
    print(f"core {width:.3f} x {height:.3f} um, utilization {100.0 * (logic_area + MACRO_AREA) / (width * height):.2f}%")

    with open(output, "w") as out:
        out.write(f"export CORE_AREA = {MARGIN} {MARGIN} {MARGIN + width:.3f} {MARGIN + height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {2 * MARGIN + width:.3f} {2 * MARGIN + height:.3f}\n")


if __name__ == "__main__":
    main()
