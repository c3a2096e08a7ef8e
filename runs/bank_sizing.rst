Bank sizing at the first synthesis
==================================

The plan sets ``LQ_ENTRIES`` at the first synthesis, within 16 to 32, to come nearest 31,000 cells a bank. We
synthesized the complete bank RTL at the slow corner with the project's synthesis script (registers kept, same polarity,
LVT flops) at three sizes.

.. list-table::
   :header-rows: 1

   * - LQ_ENTRIES
     - Cells
     - Flops
     - Inverters
     - RVT
     - LVT
     - SLVT
   * - 24
     - 19,885
     - 4,071
     - 3,826
     - 57.5%
     - 33.0%
     - 9.6%
   * - 28
     - 23,329
     - 4,707
     - 4,362
     - 55.0%
     - 35.5%
     - 9.5%
   * - 32
     - 27,017
     - 5,368
     - 5,126
     - 51.7%
     - 36.8%
     - 11.5%

Each bank also holds 69 clock gates and the three macros. 32 entries is the largest size that the 32-word macros
allow, and it is the nearest to 31,000, so ``LQ_ENTRIES`` stays at 32. The bank comes out about 13% under the planned
31,000 cells before scan and repair; after placement it holds 29,919 cells (bank_first_placement.rst). We add no logic
to reach the planned size.

Synthesis estimated the clock missed by about 10 ps on the paths from output registers to the bank pins, where the
560 ps output budget leaves 283 ps for the clock-to-Q and the pin's buffer. Placement met them (next record).
