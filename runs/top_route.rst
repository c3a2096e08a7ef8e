Top, clock tree and routing
===========================

The top was taken from placement through the plan's clock structure, routing, fill and stream-out with flow/top/
(cts.tcl, route.tcl, final.tcl, eco.tcl), on the bank's views written from its routed database and timed on extracted
wires. Figures are the flow's own reports at the slow (setup) and fast (hold) corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - Hold (FF)
     - Router DRC
     - Cause and fix
   * - 1
     - 56b0cbb
     - placement
     - +31
     -
     -
     - A layout-only constraint file keeps the ring node on ``ring_clk`` and lifts setup from ``scan_en`` with hold kept,
       so the ring ports are no longer timed from ``core_clk`` through the test clock mux. West and East port registers
       are held within 20 um of their end of the spine.
   * - 2
     - 5930212
     - clock tree
     - +3.6
     - +10
     -
     - ``core_clk`` from the North pin down the middle channel to the spine's centre, a balanced trunk to one tap per
       bank column, each bank's clock pin ahead of its tap's registers by the bank's mean insertion delay.
   * - 3
     - 058d437
     - detailed route
     -
     -
     - 30,871 to 0
     - The bank abstract closed the pin layer in front of the bank's pins, and the banks sat off the top's M5 track
       grid. The abstract now opens the pin layer in front of the pins, and each bank starts on the grid.
   * - 4
     - d6c2ab1
     - final
     - +3.5
     - +8.3
     - 0
     - Repair had buffered the clock trunk's nets; it now keeps off them and works on extracted wires before fill.
   * - 5
     - 61259d0
     - final
     - -18.3
     - +9.0
     - 0
     - Extraction without its timing option had left the timer without wires, in the bank's views as well. With it, the
       bank's mean insertion delay reads 187 ps at the slow corner, not 139, and the top lost 22 ps.
   * - 6
     - 1ef84a9
     - final and ECO
     - +9.5
     - +10.3
     - 0
     - Hold behind the tree is repaired under the shift constraints too, where the test clock mux gives the ring node
       ``core_clk``. The ECO stage found nothing to repair.

The routed top holds 45,503 cells, about 29,000 of them buffers and repeaters that carry the spine's request, return
and drain buses to the far banks. The target check passes on the routed DEF: four chains of 1184 to 1185 flops, the
64 bank chains wired through, signals no higher than M7, SLVT 23.4% of cells (limit 25%).

Second pass
-----------

The second pass answered the first whole sign-off (runs/top_signoff.rst): the top's IR share, the flat functional
miss from ``drn_ready``, and paths into the far banks that the flow's repair leaves alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - Hold (FF)
     - Router DRC
     - Cause and fix
   * - 7
     - 5e21e2e with M7 straps at 5.4 um
     - global route
     -
     -
     -
     - Doubling the M7 straps doubled the stacked vias from the M2 rails to M7 through the spine, and global routing
       overflowed on M2, M4 and M6 there (8,139 gcells, GRT-0116). The M7 pitch went back to 10.8 um; the M8 and M9
       mesh went from 25 to 12.5 um instead (954ffca).
   * - 8
     - 954ffca, c85ba34
     - final and ECO
     - -27.2 (flow, L1 inputs 50 ps early)
     - +7.2
     - 0
     - The staging clock gate's enable from ``drn_ready`` missed by 27 ps under the layout's L1 margin: the gate is
       clocked at 251 ps against 428 ps at the registers. Two paths into u_bank3 missed by 3.7 and 1.3 ps, and the ECO's
       repair counted only one violating endpoint: it leaves the banks' pins out. An SLVT swap on the failing paths
       (d9c099b) cleared both on this database.
   * - 9
     - 15d8087
     - detailed route, stopped
     - -83.2 (global route)
     -
     - 538 after 10 passes
     - The staging gate opened on the head slot alone, with ``drn_ready`` on the select of 131 registers. Global route
       missed 137 ps on those selects, repair added 1,400 more buffers than run 8, and detailed routing stalled where
       the spine meets the banks (539, 532, 538 violations over the last passes). Stopped.
   * - 10
     - 75e64a9, b6041db
     - final and ECO
     - +0.75 on the staging gates, +9.1 on the next path (flow, L1 inputs 50 ps early)
     - +5.2
     - 0
     - Four staging gates with the original enable, each behind a smaller tree (clocked at 271 ps, 20 ps later than the
       single gate). The ECO swapped 29 cells on paths within 10 ps to SLVT, launching scan flops included, and took
       back any swap that left hold under 5 ps. 44,997 cells, 26,610 of them buffers, 80% of the die.
   * - 11
     - 9945822, e0519a1, a9f90b7
     - final and ECO
     - +3.3 (flow, L1 inputs 50 ps early)
     - +6.6, +6.6 in the shift mode
     - 0
     - Every scan chain ends on a core_clk register, and the stacks from the rails to M7 take the 78 nm cut pitch. Global
       route left 6,169 gcells of overflow on M2, M4 and M6 in the spine, which detailed routing cleared. The ECO found
       -19.9 ps, swapped 120 cells to SLVT (to -6.5 ps) and its repair on the routed database reached +3.3 ps. The
       top's SLVT share is now 24.3% against 25%: the swap has no cap yet. 45,433 cells, 27,028 of them buffers.

Global routing of the top ended with overflow in runs 9 to 11 (6,169 to 8,837 gcells on M2, M4 and M6 along the
spine), and detailed routing cleared it in runs 10 and 11 but not in run 9. The flow goes on to detailed routing
regardless, where it should stop; the spine's density is the cause to work on.
