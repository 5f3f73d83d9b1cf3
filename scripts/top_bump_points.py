#!/usr/bin/env python3
"""Print the top's [power.sources] table for signoff/gwf_top.toml.

Supply enters at flip-chip bumps, each rail's bumps on a 50 um pitch with
16 um pads. Both rails share five bump rows, centred on the die, and the
VSS bumps sit halfway between the VDD bumps along each row, so every die
edge has bumps of both rails within 13 um. Each bump feeds the M9 straps of
its rail that lie under its pad, at four points on each, 4 um apart. The M9
straps (flow/top/pdn.tcl) are 2 um wide on a 6 um pitch, VSS centred at
2.08 um and VDD at 5.08 um from the die's edge.
"""
DIE = (449.28, 224.64)
BUMP_PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 6.0
STRAP_FIRST = {"VDD": 5.08, "VSS": 2.08}
ROW_FIRST = (DIE[1] - 4 * BUMP_PITCH) / 2
BUMP_FIRST = {"VDD": (12.32, ROW_FIRST), "VSS": (37.32, ROW_FIRST)}
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def straps(net):
    x = STRAP_FIRST[net]
    while x < DIE[0]:
        yield x
        x += STRAP_PITCH


def bumps(net):
    x0, y0 = BUMP_FIRST[net]
    y = y0
    while y + PAD / 2 <= DIE[1]:
        x = x0
        while x + PAD / 2 <= DIE[0]:
            yield x, y
            x += BUMP_PITCH
        y += BUMP_PITCH


def points(net):
    for bx, by in bumps(net):
        for sx in straps(net):
            if abs(sx - bx) <= PAD / 2:
                for dy in POINT_OFFSETS:
                    yield sx, by + dy


def main():
    print("[power.sources]")
    for net in ("VDD", "VSS"):
        print(f"{net} = [")
        row = []
        for x, y in points(net):
            row.append(f'["M9", {x:.2f}, {y:.2f}]')
            if len(row) == 4:
                print("  " + ", ".join(row) + ",")
                row = []
        if row:
            print("  " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
