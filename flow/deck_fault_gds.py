"""Write a small layout that the kit's DRC and antenna decks must fail
(make decks-fault). Run with the Python that has the klayout module:

    deck_fault_gds.py OUT.gds

Top cell 'fault', in um on the kit's layer numbers:
- a Metal2 wire 0.10 um wide and 5 um long, under the 0.20 um of rule M2.a;
- a gate of 0.13 x 0.50 um (GatPoly over Activ) whose poly runs to a
  contact, Metal1, Via1 and a Metal2 plate of 10 x 10 um, with no diffusion
  on the net: a cumulative antenna ratio of 100 / 0.065 = 1538 against 200
  on Metal2 (plus the small Metal1 share).
"""

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def main():
    out = sys.argv[1]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fault")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # The narrow wire, away from the rest
    box(METAL2, 30.0, 0.0, 30.1, 5.0)

    # The gate and its net
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.435, -0.3, 0.565, 1.1)
    box(GATPOLY, 0.3, 1.1, 0.7, 1.6)
    box(CONT, 0.42, 1.27, 0.58, 1.43)
    box(METAL1, 0.3, 1.15, 0.7, 1.55)
    box(VIA1, 0.405, 1.255, 0.595, 1.445)
    box(METAL2, 0.0, 1.0, 10.0, 11.0)

    layout.write(out)
    print(f"fault layout: {out}")


if __name__ == "__main__":
    main()
