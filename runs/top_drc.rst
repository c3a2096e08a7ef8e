Top, DRC rule M4.W.3 at the register files' supply pins
======================================================

The top's third whole run failed DRC on one rule, in the 207 of the die's 1,032 windows that the deck ran on::

   FAIL  drc          3 of 5 items passed
           fail rule/M4.W.3: 198 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every marker sat on the M4 enclosure, 216 by 96 nm, of a bank via from an M5 macro strap down to a register file's
M4 supply pin (``via4_5_216_96_2_1_250_58``, two rows of cuts, 192 in each bank). The register file has no layout, so
in the merged GDS each enclosure stands alone, and its 96 nm height is an even multiple of the 24 nm minimum width.
The bank's own run takes the register file as a black box and reports nothing there.

Fix
---

Commit 39c151d. The bank grid's macro connection takes one row of cuts (``add_pdn_connect -max_rows 1``), and after
``pdngen`` every M4-bottom via whose enclosure height is an even multiple of 24 nm gets 12 nm less enclosure on each
side. The floorplan log reads::

   floorplan: via via4_5_216_96_1_1_250_58 takes an M4 enclosure 72 nm high

The DEF keeps the via's generated name, with ``ENCLOSURE 0 24 0 0``: 72 nm, three widths, inside the 96 nm pin. The
vias keep one 216 by 24 nm cut each, half of what they had. The bank's static IR drop on that layout is 0.65% (0.67%
before), against its share of 1%.

Runs
----

The bank's whole run on that layout (runs/bank_signoff.rst, third run) passed drc and every check but gatesim, which
had compiled a half-written bench. The top's whole runs, and the two further draws of the drc check alone on the same
final layout, are in runs/release.rst with the windows and markers of each draw.
