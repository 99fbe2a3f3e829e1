"""Writes a small layout for the metal spacing check's failing case, and its clean twin.

A block cell draws an M3 pad of 90 x 34 nm across its bottom edge, as a partition's via stack on
its boundary rail does, with an M1 rail and an M5 pad on it. The top places the block and ends an
18 nm M3 wire below the pad: GAP nm from it in the case (14 nm, under M3's 18 nm), 18 nm in the
twin. The check must fail the case on M3 alone and pass the twin.

    metal_spacing_line_end.py --gap NM --out FILE.gds
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gap", type=float, required=True, help="nm between the wire's end and the pad")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    nm = lambda value: round(value / 1000 / layout.dbu)
    m1, m3, m5 = (layout.layer(number, 0) for number in (19, 30, 50))

    block = layout.create_cell("block")
    block.shapes(m1).insert(db.Box(nm(0), nm(-9), nm(2000), nm(9)))
    block.shapes(m3).insert(db.Box(nm(215), nm(-17), nm(305), nm(17)))
    block.shapes(m5).insert(db.Box(nm(200), nm(-23), nm(320), nm(23)))
    block.shapes(m3).insert(db.Box(nm(1000), nm(200), nm(1018), nm(900)))

    top = layout.create_cell("modulator")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, nm(1000))))
    pad_bottom = 1000 - 17
    # The wire's end, 18 nm wide, below the pad's lower edge
    top.shapes(m3).insert(db.Box(nm(236), nm(200), nm(254), nm(pad_bottom - arguments.gap)))
    # A wire beside the block's own M3 wire at the layer's spacing, which no check may flag
    top.shapes(m3).insert(db.Box(nm(1036), nm(1200), nm(1054), nm(1900)))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
