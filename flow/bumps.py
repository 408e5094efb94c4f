#!/usr/bin/env python3
"""Prints the feed points of the chip's power bumps for the [power] section of signoff/synp.toml."""

# BUMP ARRAY
# Columns 43.2 um apart (four M9 strap pitches), rows 25 um apart, the two rails in alternate rows.
# The array is centred on the die, and a pad feeds the nearest M9 strap of its rail at three points
# 6 um apart, over the 16 um of its width.
DIE_WIDTH = 336.312
DIE_HEIGHT = 225.72
COLUMN_PITCH = 43.2
ROW_PITCH = 25.0
ROWS = 9
VDD_STRAP = (12.96, 10.8)                # first M9 strap and pitch, from flow/pdn.tcl
VSS_STRAP = (7.56, 10.8)
PAD_POINTS = (-6.0, 0.0, 6.0)


def strap_near(x, first, pitch):
    return round(first + round((x - first) / pitch) * pitch, 2)


def main():
    columns = int(DIE_WIDTH // COLUMN_PITCH) + 1
    first_column = (DIE_WIDTH - (columns - 1) * COLUMN_PITCH) / 2
    if first_column < 0:
        columns -= 1
        first_column = (DIE_WIDTH - (columns - 1) * COLUMN_PITCH) / 2
    first_row = (DIE_HEIGHT - (ROWS - 1) * ROW_PITCH) / 2

    points = {"VDD": [], "VSS": []}
    for row in range(ROWS):
        rail = "VDD" if row % 2 == 0 else "VSS"
        first, pitch = VDD_STRAP if rail == "VDD" else VSS_STRAP
        y = first_row + row * ROW_PITCH
        for column in range(columns):
            x = strap_near(first_column + column * COLUMN_PITCH, first, pitch)
            for offset in PAD_POINTS:
                points[rail].append((x, round(y + offset, 2)))

    for rail in ("VDD", "VSS"):
        print(f"sources.{rail} = [")
        for index in range(0, len(points[rail]), 3):
            print("  " + ", ".join(f'["M9", {x}, {y}]' for x, y in points[rail][index:index + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
