#!/usr/bin/env python3
import argparse
import os

# CASE FLOORPLAN
# Eight blocks of the slice's size in two rows of four, the north row mirrored, with 12 um
# channels as in the top. Each block has its spine-facing pins along its spine edge, and a
# 265-bit record bus runs down the spine with one stage in the middle of each column. With
# "front" every pin's register stands in the spine in front of the pin, and with "head" every
# pin's register stands in the west channel, so every pin net runs along the spine.
BLOCK = "case_slice"
WIDTH, HEIGHT = 157.248, 157.68
CHANNEL_X, CHANNEL_Y = 11.664, 11.88
COLUMNS, ROWS = 4, 2
PINS = 300
BUS = 265
REGISTER = "DFFHQNx1_ASAP7_75t_L"
DBU = 1000


def block_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {BLOCK}", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    step = (WIDTH - 40.0) / PINS
    for index in range(PINS):
        x = 20.0 + index * step
        lines += [f"  PIN rec_data[{index}]", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {x:.3f} {HEIGHT - 0.084:.3f} {x + 0.024:.3f} {HEIGHT:.3f} ;",
                  "    END", f"  END rec_data[{index}]"]
    lines += [f"END {BLOCK}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def units(value):
    return int(round(value * DBU))


def top_def(mode):
    die_x = CHANNEL_X + COLUMNS * (WIDTH + CHANNEL_X)
    die_y = CHANNEL_Y + ROWS * (HEIGHT + CHANNEL_Y)
    spine_low = CHANNEL_Y + HEIGHT
    spine_high = spine_low + CHANNEL_Y
    components = []
    nets = []
    step = (WIDTH - 40.0) / PINS
    for row in range(ROWS):
        for column in range(COLUMNS):
            index = row * COLUMNS + column
            x = CHANNEL_X + column * (WIDTH + CHANNEL_X)
            y = CHANNEL_Y + row * (HEIGHT + CHANNEL_Y)
            orient = "N" if row == 0 else "FS"
            components.append(f"    - slice{index} {BLOCK} + FIXED ( {units(x)} {units(y)} ) {orient} ;")
            for pin in range(PINS):
                pin_x = x + 20.0 + pin * step + 0.012
                if mode == "front":
                    at = (pin_x, spine_low + 1.0 if row == 0 else spine_high - 2.0)
                else:
                    at = (2.0 + (pin % 8), spine_low - 60.0 + (index * PINS + pin) * 0.05)
                register = f"pin_q_{index}_{pin}"
                components.append(f"    - {register} {REGISTER} + PLACED ( {units(at[0])} {units(at[1])} ) N ;")
                nets.append(f"    - pin_{index}_{pin} ( {register} QN ) ( slice{index} rec_data[{pin}] ) + USE SIGNAL ;")
    for column in range(COLUMNS):
        x = CHANNEL_X + column * (WIDTH + CHANNEL_X) + WIDTH / 2
        for bit in range(BUS):
            y = spine_low + 0.27 * (bit % 40)
            components.append(f"    - bus_{column}_{bit} {REGISTER} + PLACED ( {units(x + (bit // 40))} {units(y)} ) N ;")
            if column > 0:
                nets.append(f"    - bus_net_{column}_{bit} ( bus_{column - 1}_{bit} QN ) ( bus_{column}_{bit} D ) + USE SIGNAL ;")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN track_case ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {units(die_x)} {units(die_y)} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes a block abstract and a placed top for the track budget check.")
    parser.add_argument("mode", choices=("front", "head"), help="where the pin registers stand")
    parser.add_argument("out", help="folder for block.lef and top.def")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "block.lef"), "w") as handle:
        handle.write(block_lef())
    with open(os.path.join(args.out, "top.def"), "w") as handle:
        handle.write(top_def(args.mode))


if __name__ == "__main__":
    main()
