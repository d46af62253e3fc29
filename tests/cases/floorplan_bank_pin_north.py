#!/usr/bin/env python3
"""Writes the floorplan check's bad bank as DEF on standard output.

The bank's ports in declaration order stand on the south edge, one every
0.144 um from x = 1.08 um, except req_credit, which stands on the north
edge. The widths are those of the package at OUTSTANDING = 128.
"""
import sys

PORTS = [
    ("clk", 1, "INPUT"),
    ("rst_n", 1, "INPUT"),
    ("scan_en", 1, "INPUT"),
    ("scan_in", 2, "INPUT"),
    ("scan_out", 2, "OUTPUT"),
    ("req_valid", 1, "INPUT"),
    ("req_payload", 41, "INPUT"),
    ("req_credit", 1, "OUTPUT"),
    ("resp_valid", 1, "OUTPUT"),
    ("resp_payload", 17, "OUTPUT"),
    ("resp_credit", 1, "INPUT"),
    ("msg_valid", 1, "OUTPUT"),
    ("msg_payload", 75, "OUTPUT"),
    ("snoop_credit", 1, "INPUT"),
    ("cmp_valid", 1, "INPUT"),
    ("cmp_payload", 28, "INPUT"),
    ("cmp_credit", 1, "OUTPUT"),
    ("ready", 1, "OUTPUT"),
]
WIDTH = 62000
HEIGHT = 172000
FIRST_X = 1080
STEP = 144
NORTH = "req_credit"


def pins():
    names = []
    for name, width, direction in PORTS:
        if width == 1:
            names.append((name, direction))
        else:
            names.extend((f"{name}[{bit}]", direction) for bit in range(width))
    return names


def main():
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN dir_bank ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
        "COMPONENTS 4 ;",
    ]
    for index in range(4):
        lines.append(f"- u_array_g_array[{index}].u_macro fakeram_256x64 + FIXED ( 44200 {1080 + 42000 * index} ) N ;")
    lines.append("END COMPONENTS")
    names = pins()
    lines.append(f"PINS {len(names)} ;")
    for index, (name, direction) in enumerate(names):
        x = FIRST_X + STEP * index
        place = f"( {x} {HEIGHT} ) S" if name == NORTH else f"( {x} 0 ) N"
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
                     f" + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED {place} ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(names)} ;")
    for name, direction in names:
        lines.append(f"- {name} ( PIN {name} ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    sys.stdout.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
