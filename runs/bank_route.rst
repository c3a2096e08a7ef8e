Bank, clock tree and routing
============================

The bank was taken from placement through the clock tree, routing, fill and stream-out with flow/bank/ (cts.tcl,
route.tcl, final.tcl, eco.tcl). From placement to GDS takes about two minutes on 8 threads, and a rerun gives a
bit-identical DEF. Figures marked sign-off come from ``signoff run --only slack,electrical,clocks``; the others are the
flow's own reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (SS)
     - Hold (FF)
     - Overflow
     - Router DRC
     - Area (um2)
     - Cause and fix
   * - 1
     - detailed route stopped
     -
     -
     - 0
     -
     -
     - 444 macro pins had no access point: the macros sat 24 nm off the M4 track grid. Each macro is now raised onto
       the grid.
   * - 2
     - fill stopped
     -
     -
     - 0
     - 0
     -
     - Fill cells were RVT only and could not fill next to LVT and SLVT cells. Fill now takes all three flavours.
   * - 3
     - final
     - +44 (sign-off)
     - +8.6 (sign-off)
     - 0
     - 0
     - 5,244
     - The clocks check failed: 145.9 ps of clock slew at TT on 52 pins, because the macros hung on a shared leaf with
       long pin wires. Each macro got a leaf buffer of its own. The flow's own timing had no wire parasitics here,
       since extraction lacked its timing option, which was fixed too.
   * - 4
     - final
     - +40.1
     - +8.7
     - 0
     - 0
     - 5,256
     - Everything passed, but 3,527 scan links crossed between clock leaves and took most of the hold buffers, and the
       first ECO padded 404 hold buffers where every end met. The ECO now repairs only a miss.
   * - 5
     - final
     - +43.1
     - +10.4
     - 0
     - 0
     - 5,173
     - Scan chains stitched again after the tree, leaf by leaf: cross-leaf links from 3,527 to 631, buffers from 5,471
       to 4,045 (with a new netlist, so the two changes are confounded). DRC and LVS passed.
   * - 6
     - final and ECO
     - +41.9 (sign-off)
     - +10.8 (sign-off)
     - 0
     - 0
     - 5,165
     - The RTL now clocks each register-file port through a clock gate. The tree stage takes off only macro clock pins
       on the clock port's own net, so the new gates stay in the path.

Run 6 passed ``--only slack,electrical,clocks`` (clock skew 17.5 ps, port skew 10.2 ps, clock slew 32.1 ps, latency
204 ps at SS) and ``--only placement,macros,grid,routing,antenna`` (32,616 cells, 58.5% utilization, 234,337 um of wire,
no router violation; antenna is not applicable on ASAP7). No M6 signal segment lies in a reserve band. The ECO stage
had nothing to repair; a forced trial with larger margins added 539 hold buffers and rerouted 269 nets with no router
violation.

About 1,663 hold cells remain, about 5% of the cells. Paths through a register file are estimates, since the macro has
a typical view only.
