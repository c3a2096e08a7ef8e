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
   * - bank_signoff.rst (third run)
     - 39c151d
     - lsq_bank
     - whole sign-off: gatesim failed on a half-written bench, all else passed
     - +37.5 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - 0
     - 0
     - IR 0.65% of the 1% share
   * - top_route.rst (run 12)
     - b8da71b, 9684a7a
     - lsq_top
     - routed, GDS, ECO
     - +9.8 (flow, ports 12 ps early)
     - 0
     - +9.7 (FF, flow)
     - 6,722 (global route)
     - 0
     - 45,179 cells, SLVT 23.7%
   * - top_route.rst (runs 13, 14, 16)
     - see record
     - lsq_top
     - global route: overflow, stopped by the flow
     -
     -
     -
     - 412, 170, 4 tracks
     -
     -
   * - top_route.rst (run 15)
     - see record
     - lsq_top
     - routed, GDS, ECO
     - -141.6 (a scan input into a ring register), +11.3 on core_clk
     - -141.6
     - +10.4 (FF, flow)
     - 0
     - 0
     - 30,681 cells
   * - top_route.rst (run 17)
     - 85236c9
     - lsq_top
     - routed, GDS, ECO; whole sign-off (not recorded): placement, grid, lvs, ir failed
     - +35.8 (sign-off)
     - 0
     - +10.1 (FF, sign-off)
     - 0
     - 0
     - 30,387 cells, 12,039 buffers added
   * - top_route.rst (runs 18 to 20)
     - 0f74ef4, a7caf50, 2df9d04
     - lsq_top
     - routed, GDS, ECO; --only slack, grid, placement, lvs
     - +18.3, +26.1, +34.8 (sign-off)
     - 0
     - +10.4, +10.4, +4.6 (FF, sign-off)
     - 0
     - 0
     - 30,456 cells in run 20
   * - top_congestion.rst, top_buffers.rst, top_clock_reference.rst, top_drc.rst
     - see records
     - lsq_top
     - the closure's classes: overflow, buffers, port reference, DRC
     - see records
     -
     -
     -
     -
     -
   * - bench_findings.rst
     - bbb2089, c38e8d0
     - both
     - mutants and replay breakdown
     -
     -
     -
     -
     -
     - mutants bank 30 of 30 and 19 of 20, top 29 of 30 and 20 of 20
   * - handoff.rst
     - 1320856
     - both
     - hand-off views against sign-off
     -
     -
     -
     -
     -
     - top Liberty up to 81 ps optimistic on inputs
   * - spares.rst
     - b70bf38
     - both
     - sign-off with --only, spares in
     - bank +23.1, top +44.7
     - 0
     - bank +11.1, top +10.2
     - none
     - not run
     - 9,239 and 100,893 (die)
   * - scan_enable.rst
     - e526348
     - both
     - sign-off timing, shift mode, ``scan_en`` free
     - shift setup bank +6,774.8, top +5,647.6
     - 0
     - +9.9 and +7.2
     -
     -
     - 1.0 layouts
   * - handoff.rst (views and parasitics)
     - a2ea477, c9d5485
     - both
     - views and delivered parasitics against sign-off, 1.0 layouts
     -
     -
     -
     -
     -
     - views within +0.3 ps optimistic; router parasitics up to 44% off per net, now sign-off's
   * - release.rst (release 1.1)
     - ace5b9a
     - both
     - make signoff on a clean clone, whole sign-off, project checks
     - bank +23.1, top +29.2, flat +18.5
     - 0
     - bank +11.1, top +6.8 (shift FF), flat +4.5
     - none
     - 0 judged
     - 9,239 and 100,893 (die)
   * - eco1.rst (ECO 1 attempts 1 to 4)
     - 1f3250a and later, uncommitted stage edits
     - lsq_top_eco1
     - ECO stage, router's extraction; the drain gate's timing
     - -205.3, -229.0, -90.9, -78.0
     - -24,193 at worst
     - +10.6
     - none (scratch route)
     - 0 after spare choice
     - 1.1 top, no cell added
   * - eco1.rst (ECO 1 attempts 6 to 8)
     - 8023c78
     - lsq_top_eco1
     - ECO stage, router's extraction
     - -16.4, then +15.0
     - -45, then 0
     - +10.6
     - none (scratch route)
     - 0
     - 1.1 top, no cell added
   * - eco1.rst (first whole sign-off of the ECO'd top)
     - 51a2edf
     - lsq_top_eco1
     - whole sign-off, 30 passed, record failed for want of a row
     - +29.2
     - 0
     - +6.4 (shift FF)
     - none
     - 0 judged (207 of 1,032 windows)
     - 100,893 (die), 56 nets rerouted
   * - release.rst (release 1.2)
     - 12405fc
     - all three
     - make signoff on a clean clone, whole sign-off of lsq_bank, lsq_top and lsq_top_eco1, project checks
     - bank +23.1, ECO'd top +29.2, flat +5.7
     - 0
     - bank +11.1, ECO'd top +6.4 (shift FF), flat +4.5
     - none
     - 0 judged
     - 9,239 and 100,893 (die)
   * - release.rst (release 1.2, the release bars)
     - 12405fc
     - all three
     - signoff --release on a second clean clone, the layouts rebuilt to the byte; make handoff
     - bank +23.1, 1.1 top +29.2, ECO'd top +29.2
     - 0
     - bank +11.1, 1.1 top +6.8, ECO'd top +6.4
     - none
     - 0 judged
     - 9,239 and 100,893 (die)
   * - recovery.rst (baseline of release 1.3)
     - 1e13c61 scripts on the 1.2 runs of 12405fc
     - lsq_bank, lsq_top_eco1
     - power by group, insertion and clock OCV on the release 1.2 sign-off runs
     - bank +23.1, ECO'd top +29.2 (sign-off, 1.2)
     - 0
     - bank +11.1, ECO'd top +6.4 (shift FF)
     -
     -
     - clock trees 1.281 and 3.941 mW, block 132.28 mW; insertion 203.0 and 406.8 ps at SS
   * - power_recovery.rst
     - c39ae0a on copies of the 1.2 ECO databases
     - lsq_bank, lsq_top
     - power stage after the ECO; sign-off --only slack, electrical and sdc on the bank
     - bank +18.4 (621 ps ``scan_out`` budget), 1.1 top +29.2, in sign-off's timer; flat +18.5
     - 0
     - bank +11.1, 1.1 top +6.8 (shift FF), flat +4.5
     - no wire changed
     - not run
     - block 132.28 to 131.51 mW at TT
   * - release.rst (release 1.4)
     - 61ba730
     - lsq_bank, lsq_top
     - make bench before and after the mends; make signoff on a clean clone, whole sign-off of both levels, project
       checks; --release at both; make handoff
     - bank +30.3, top +50.0, flat +30.0
     - 0
     - bank +15.5, top +10.3, flat +12.2 (FF, both modes)
     - none
     - 0 judged
     - 9,239 and 100,893 (die); 127.07 mW at TT; top IR 1.25%
   * - release.rst (release 1.3)
     - 0ec04e0
     - lsq_bank, lsq_top
     - make signoff on a clean clone, whole sign-off of both levels, project checks; --release at both; make
       handoff; a second drc draw
     - bank +30.3, top +34.2, flat +27.2
     - 0
     - bank +15.5, top +10.0, flat +10.0 (FF, both modes)
     - none
     - 0 judged
     - 9,239 and 100,893 (die); 127.58 mW at TT
