Runs
====

Each row is a run that decided something. Times are in ps at the slow corner (SS, 0.63 V, 100 C) unless the record says
otherwise. Before the clock tree the clocks are ideal, so those figures are placement estimates, not sign-off figures.
The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - bank_sizing.rst
     - f5cfb85
     - lsq_bank
     - synthesis at LQ_ENTRIES 24, 28, 32
     - see record
     -
     -
     -
     -
     - 4,129 (32 entries)
   * - bank_first_placement.rst
     - 16e16e9
     - lsq_bank
     - placement
     - +46.3
     - 0
     - +3.6
     - 0 (trial global route)
     - not run
     - 4,846 cells, 55% of the core
   * - top_first_placement.rst
     - aed9211
     - lsq_top
     - placement
     - -4.2
     - -7.3
     - +19.2
     - 0 (estimate)
     - not run
     - 78,398 with banks, 79% of the die
   * - bank_route.rst
     - 26a342a
     - lsq_bank
     - routed, GDS, ECO
     - +41.9 (sign-off)
     - 0
     - +10.8 (FF, sign-off)
     - 0
     - 0
     - 4,823 cells, 58.5% of the core
   * - bank_power_and_ir.rst
     - 97e037d
     - lsq_bank
     - routed, power and IR
     - +28.5 (flow)
     - 0
     - +7.0 (FF, flow)
     - 0
     - 0
     - IR 0.68% of the 1% share
   * - top_route.rst
     - 1ef84a9
     - lsq_top
     - routed, GDS, ECO
     - +9.5 (flow)
     - 0
     - +10.3 (FF, flow)
     - 0
     - 0
     - 80,226 with banks, 81% of the die
   * - bank_signoff.rst
     - see record
     - lsq_bank
     - whole sign-off: SIGNOFF PASS
     - +37.5 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0
     - 4,790 cells, 58.1% of the core
   * - top_signoff.rst
     - see record
     - lsq_top
     - whole sign-off: crossings, gatesim, ir failed; drc not finished
     - +7.3 (sign-off)
     - 0
     - +9.4 (FF, sign-off)
     - 0
     - 0
     - IR 2.02% and 3.38% of the 2% share
   * - top_route.rst (second pass, run 7)
     - 5e21e2e with M7 straps at 5.4 um
     - lsq_top
     - global route: overflow, stopped
     -
     -
     -
     - 8,139 gcells
     -
     -
   * - top_route.rst (run 9)
     - 15d8087
     - lsq_top
     - detailed route: not converging, stopped
     - -83.2 (global route)
     - -1,120
     - +10.0 (FF)
     - 8,837 (global route)
     - 538 after 10 passes
     - 46,469 cells
   * - top_route.rst (run 10)
     - b6041db
     - lsq_top
     - routed, GDS, ECO
     - +0.75 (flow, L1 inputs 50 ps early)
     - 0
     - +5.2 (FF, flow)
     - 7,674 (global route)
     - 0
     - 44,997 cells, 80% of the die
   * - bank_signoff.rst (second run)
     - 60f8dfe
     - lsq_bank
     - whole sign-off: SIGNOFF PASS
     - +37.5 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0
     - 4,790 cells, 58.1% of the core
   * - top_signoff.rst (second run)
     - b6041db
     - lsq_top
     - whole sign-off: drc failed (V6.S, M4.W.3), crossings open
     - +10.2 (sign-off)
     - 0
     - +0.1 (FF shift, sign-off)
     - 0
     - 0
     - IR 0.93% and 1.04% of the 2% share
   * - top_route.rst (run 11)
     - a9f90b7
     - lsq_top
     - routed, GDS, ECO
     - +3.3 (flow, L1 inputs 50 ps early)
     - 0
     - +6.6 (FF, flow)
     - 6,169 (global route)
     - 0
     - 45,433 cells, 81% of the die
   * - top_signoff.rst (third run)
     - a9f90b7
     - lsq_top
     - whole sign-off: drc failed (M4.W.3); stale pending rows
     - +22.4 (sign-off)
     - 0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - IR 1.12% and 1.07% of the 2% share; flat +16.8
