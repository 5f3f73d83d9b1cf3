#!/usr/bin/env python3
"""Print the slice's [power.sources] table for signoff/gwf_slice.toml.

The top feeds each slice through M6 straps over it (flow/top/pdn.tcl: fourteen
per rail, a fourteenth of the slice height apart, the first at half that) that
cross every M5 strap of the slice. Each crossing is a feed point. The slice's
M5 straps stand 5.4 um apart, VDD from 1.764 um and VSS from 1.380 um.
"""
SLICE_WIDTH = 109.242
SLICE_HEIGHT = 69.12
ROWS = 14
STRAP_PITCH = 5.4
FIRST = {"VDD": 1.764, "VSS": 1.380}


def points(net):
    xs = []
    x = FIRST[net]
    while x < SLICE_WIDTH - 1.0:
        xs.append(x)
        x += STRAP_PITCH
    ys = [SLICE_HEIGHT / (2 * ROWS) + k * SLICE_HEIGHT / ROWS for k in range(ROWS)]
    return [(x, y) for y in ys for x in xs]


def main():
    print("[power.sources]")
    for net in ("VDD", "VSS"):
        print(f"{net} = [")
        row = []
        for x, y in points(net):
            row.append(f'["M5", {x:.3f}, {y:.2f}]')
            if len(row) == 4:
                print("  " + ", ".join(row) + ",")
                row = []
        if row:
            print("  " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
