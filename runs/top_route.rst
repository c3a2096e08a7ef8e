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

Closure pass
------------

Runs 12 to 21 took the top from run 11 to the layout of the closure. Runs 13 and 14 went in a second checkout, so
that two variants could run side by side. Figures are the flow's own unless marked sign-off, and the flow's port
figures count the 12 ps port allowance (runs/top_clock_reference.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - Hold (FF)
     - Global route overflow
     - Cause and fix
   * - 12
     - b8da71b, 9684a7a
     - final and ECO
     - +9.8
     - +9.7
     - 6,722 tracks (the flow did not stop yet)
     - The tree aligns the top's registers with the mean of the banks' registers (setup after the tree -39.2 to
       +6.3 ps), and the ECO's SLVT swap stops at 24% (73 cells swapped, 23.7%). 45,179 cells.
   * - 13
     - working tree of 18324c8
     - global route, stopped
     - -90.9 after the tree
     - +10.0
     - 412 tracks in 374 gcells
     - Rail stacks at every other strap pair, crosstalk cures off from placement on, less held back on M2 to M6.
       Placement kept 3,900 buffers instead of 11,705, and setup at placement fell from +39 to -48 ps: the cures are
       the spine's repeaters. The overflow sat at the drain sequencer and the West port registers.
   * - 14
     - working tree of 18324c8
     - global route, stopped
     - +14.7 after the tree
     - +10.1
     - 170 tracks in 163 gcells
     - Cures off from the routing stage on, chains stitched again by clock leaf after the tree (11,190 buffers after
       the tree, 12,469 in run 12). The first try stopped in the tree stage (ODB-0369): the scan output buffers were
       kept from change, and the restitch had to reconnect them.
   * - 15
     - working tree of 85236c9
     - final and ECO
     - -141.6 on scan_in[2], +11.3 on core_clk
     - +10.4
     - none
     - Cells padded by a site on each side in placement; nothing held back on M2 to M4 and M6, 5% on M5. Detailed
       routing left no violation. The chain-start rule looked for ring registers on the mux's own net, which the tree
       had replaced, so chain 2 started on a ring register. The same flow without padding stopped with 3 gcells.
       30,681 cells, SLVT 19.3%.
   * - 16
     - working tree of 85236c9
     - global route, stopped
     -
     -
     - 4 tracks on M5
     - Ring registers found through the ring clock tree; M5 then held back nothing either.
   * - 17
     - 85236c9
     - final and ECO
     - +23.2 (sign-off +35.8)
     - +10.5 (sign-off +10.1)
     - none
     - 30,387 cells, 12,039 buffers added by the flow. A whole sign-off run of this layout (not recorded) failed
       placement (1,264 hold buffers across the port regions' edges), grid (1,702 VDD and 1,672 VSS pins cut off) and
       LVS (two rail opens): the stagger took the only stack of some short rails in the channels.
   * - 18
     - 0f74ef4
     - final and ECO
     - +6.4 (sign-off +18.3)
     - +6.7
     - none
     - Spine rails alone are thinned, and repair buffers leave the port register groups before each save. The ECO
       read its starting slack against a port reference chosen from estimates (+19.5 ps) and swapped nothing.
   * - 19
     - a7caf50
     - final and ECO
     - +15.8 (sign-off +26.1)
     - +7.2 (sign-off +10.4, shift +8.4)
     - none
     - The ECO chooses the port reference again on extracted wires and swaps paths within 15 ps (24 cells). 30,239
       cells, 11,941 buffers added by the flow, SLVT 17.5%. Sign-off's grid check found 172 VDD pins cut off on the
       spine's first and last rows, and its legality check 423 port-region members outside their region.
   * - 20
     - 2df9d04
     - final and ECO
     - +24.8 (sign-off +34.8)
     - +10.5 (sign-off +4.6, shift +3.5)
     - none
     - Rails in the banks' halo keep their stacks, and the final database leaves the port regions out. Placement,
       grid, LVS and slack passed at sign-off, but hold at FF fell under the +6.6 ps of run 11. 30,456 cells,
       12,124 buffers added by the flow, SLVT 21.9%.
   * - 21
     - see runs/release.rst
     - final and ECO
     - +24.7
     - +12.7
     - none
     - The ECO repairs hold to 8 ps in both modes, not only below zero (247 hold buffers, 68 cells resized). The
       router's final check listed 36 VDD stack pads in the channels too close to the M6 band blockages (DRT-9916),
       which the closure check failed on; the final database's bands now stop short of those strap pairs, with the
       wires and cells unchanged (c50b281). This is the layout of the closure.

Between runs 14 and 15, global routing on the placement of run 14 with the held-back shares of run 14 ended with 236
tracks over. Routability-driven placement from global routes instead of estimates gave 209, and a site of padding on
each side of every cell gave 154, with placement setup at +45.1 ps against +28.1. On that placement after the tree,
holding nothing back on M2 to M6 left 1 track (53 with 5% on M2 and M3).
