Spare cells at both levels
==========================

Release 1.1 puts spare cells into both levels (Inshore-LSQ plan, Spare cells). Each level was built again from
synthesis with the spares (``make bank-route``, then ``make top-route``, 4 threads). Synthesis, the floorplan and
global placement are the same as for release 1.0. The spares enter before legalization, so every later stage moves.

The first build wrote each tie net under its tie cell's name (``spare_c0_tielo_1``). Sign-off's netlist reader
refused the final netlist ("Cannot add cell ... because a signal with the same name was already created"), so
equiv, rtl and structure could not run. The tie nets are now named ``spare_CLUSTER_low_N``, and the spare check
fails on a spare that shares its name with a net. The first top build then stopped in the clock tree stage: the
fixed tap buffer of one bank column landed on a fixed spare of the drain sequencer's cluster (DPL-0033). Top
clusters now keep 7 um off the spine's middle line, where the trunk's buffers stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank before
     - Bank after
     - Top before
     - Top after
   * - cells (spares)
     - 32,041
     - 32,853 (306)
     - 30,703
     - 31,253 (330)
   * - buffers
     - 3,545
     - 3,747
     - 12,343
     - 12,522
   * - flops
     - 5,368
     - 5,404
     - 4,737
     - 4,767
   * - cell area, utilization
     - 5,132 um2, 58%
     - 5,218 um2, 59%
     - 78,699 um2, 79%
     - 78,679 um2, 79%
   * - setup WNS at SS, flow (ps)
     - 28.5
     - 22.2
     - 24.7
     - 3.1
   * - hold WNS at FF, flow (ps)
     - 7.0
     - 9.4
     - 12.7
     - 11.1
   * - global-route overflow
     - none
     - none
     - none
     - none
   * - router violations
     - 0
     - 0
     - 0
     - 0

The "before" columns are release 1.0: the bank rebuilt from the same commit in the same build folder, and the top
from the release's build. The figures are the ECO stage's report (``reports/6_eco.rpt``) on extracted wires. The
bank's die stays 96.12 um square (9,239 um2), the top's 422.712 x 238.680 um.

Besides the spares, the bank gained about 500 cells, mostly hold and repair buffers, because legalization around
the clusters and 36 more clock sinks gave a different tree and different scan links. The top's worst setup path
moved from the return unit to the bank chains' scan outputs (``scan_out[55]``, +3.1 ps), which depend on where each
bank's last chain flops came to lie. Sign-off does not time that port path in the functional mode.

Sign-off was run with ``--only`` on both final layouts, each group in its own folder under ``build/signoff/``. The drc
group and whole runs were not run.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - lsq_bank.spares_logic
     - equiv, rtl, structure, gatesim
     - all pass (gatesim 24 of 24)
   * - lsq_bank.spares_layout
     - placement, macros, grid, routing, lvs, crossings, power, ir, goals (antenna N/A)
     - all pass; 14.43 mW, IR drop 0.73% (VDD), die 9,239.1 um2
   * - lsq_bank.spares_timing
     - timing group
     - all pass; setup +23.1 ps (func, SS), hold +11.1 ps (FF, both modes)
   * - lsq_top.spares_logic
     - equiv, rtl, structure, crossings
     - all pass
   * - lsq_top.spares_timing
     - timing group
     - all pass; setup +44.7 ps (func, SS), hold +10.2 ps (func, FF) and +8.8 ps (shift, FF)
   * - lsq_top.spares_layout
     - placement, macros, grid, routing, lvs, power, ir, goals (antenna N/A)
     - all pass but goals; 132.6 mW, IR drop 1.66% (VDD), die 100,893 um2. The goals check passed the outline and
       could not judge the six bench figures, which only a run with the bench check measures.
   * - lsq_top.spares_goals
     - bench, placement, goals
     - all pass; goals 7 of 7

Against release 1.0 sign-off (runs/release.rst) the bank lost 14.4 ps of setup (+37.5 to +23.1) and gained 1.2 ps
of hold, and the top gained 9.9 ps of setup (+34.8 to +44.7) and lost 2.2 ps of hold at FF (+12.4 to +10.2). No
sign-off item flagged a spare, so signoff/pending needs no row.

The record check was not run. Against runs/signoff.csv the slack figures moved by more than its 2% (bank setup
slack -38%, top setup slack +29%), and the top's wire length rose 1.95% (758,578 to 773,390 um), so the next whole
sign-off must record its figures again.

The project's own checks passed on the same layouts: ``make targets-lsq_bank targets-lsq_top closure-lsq_bank
closure-lsq_top scan-shift-lsq_bank scan-shift-lsq_top equiv-lsq_bank equiv-lsq_top reset-x spares-lsq_bank
spares-lsq_top``, and ``make spares-check-fails`` failed the check on its bad input as it must. Flat timing
(``make flat-timing``) needs a whole sign-off run of each level and was not run.

In the release run
------------------

The release 1.1 run rebuilt both levels from the same settings, and the top on the corrected bank views
(runs/handoff.rst), so its top differs from the one above: 31,393 cells, the top clusters' centres moved by up to
5 um (doc/integration.rst has the release's table), sign-off setup +29.2 ps at SS and hold +7.3 ps at FF. The bank
is the same as above, its final DEF identical to the byte. ``make spares-lsq_bank spares-lsq_top`` passed in that run, and the whole sign-off
of both levels passed with the spares in (runs/release.rst).
