Release 1.0
===========

The release run is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c50b281, with an empty build
folder, on the project's machine with other runs beside it. It rebuilt both levels from the committed files to GDS,
ran the whole sign-off of the bank and then of the top, and then the project's own checks on those layouts. The
rebuilt bank's DEF is the same to the byte as the one of the bank's third run (runs/bank_signoff.rst). The rebuilt top's
DEF is run 21 of runs/top_route.rst; it differs from the DEF on which the two further drc draws ran only in its
BLOCKAGES section (the M6 bands trimmed at the channels' strap pairs by the ECO), which the GDS does not carry, so the
draws judged the same geometry. Release 1.0 is that commit, tagged ``v1.0``.

Verdicts
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 30 s          (lsq_bank)
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       7 of 7 items passed, 60 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  slack        36 of 36 items passed, 292 s
   PASS  crossings    2 of 2 items passed, 594 s
   PASS  bench        15 of 15 items passed, 784 s
   PASS  rtl          6 of 6 items passed, 1128 s
   PASS  coverage     3 of 3 items passed, 1214 s
   PASS  routing      6 of 6 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 1612 s
   PASS  gatesim      24 of 24 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 1766 s
           note: survivor 98 (control): rtl/lsq_bank_result.sv:180: '~reset_n' stuck at 0 in 'stage5_valid_q | res_valid_q | ~reset_n', in the logic of u_result.u_result_clock_gate.enable
   PASS  ir           2 of 2 items passed, 1916 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lsq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  placement    4 of 4 items passed, 51 s          (lsq_top)
   PASS  slack        36 of 36 items passed, 320 s
   PASS  crossings    5 of 5 items passed, 374 s
   PASS  grid         7 of 7 items passed, 620 s
   PASS  bench        16 of 16 items passed, 662 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  power        4 of 4 items passed, 1051 s
   PASS  lvs          7 of 7 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 2589 s
   PASS  drc          3 of 3 items passed, 4207 s
           note: the deck ran on 207 of the die's 1032 windows; --seed draws others
           note: 178724 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other checks of both runs passed too (the whole list is in each run's report.json). The lock check is not
applicable in a clone outside the project's own folder, since it compares with the specification's limits beside it;
``signoff run --only lock`` passes at both levels in the project's folder. The die_area_um2 goals of the limits were
in force (goals: 1 of 1 and 7 of 7).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lsq_bank
     - lsq_top
   * - Setup, SS, functional
     - +37.5 ps
     - +34.8 ps
   * - Hold, FF, functional
     - +9.9 ps
     - +12.4 ps
   * - Hold, FF, shift
     - +9.9 ps
     - +7.2 ps
   * - Power (TT)
     - 14.26 mW
     - 131.45 mW
   * - Static IR drop
     - 0.65% (share 1%)
     - 1.59% (share 2%)
   * - Cells, synthesized and routed
     - 26,959 and 32,041
     - 18,262 and 30,703
   * - SLVT share
     - 14.3%
     - 21.7%
   * - Die area
     - 9,239 um2
     - 100,893 um2
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%
     - 100%
   * - DRC markers judged
     - 0 (36 of 100 windows)
     - 0 (207 of 1,032 windows)

Project checks on the same layouts
----------------------------------

``make signoff`` then ran the project's own checks on the signed-off layouts and netlists; every one passed:

.. code-block:: text

   flat timing: PASS flat func SS setup 33.8 ps (8 banks)
   flat timing: PASS flat func FF hold 6.2 ps (8 banks)
   flat timing: PASS flat shift SS setup 7211.1 ps (8 banks)
   flat timing: PASS flat shift FF hold 3.0 ps (8 banks)
   flat timing: PASS top alone func SS setup 33.8 ps (8 banks)
   flat timing: PASS top alone func FF hold 12.4 ps (8 banks)
   targets: 0 failed (bank: SLVT 14.3% of 32041 cells; top: SLVT 21.7% of 30703 cells, 4 chains of 1184 to 1185)
   closure: router_violations 0 at both levels
   scan shift: PASS, 8 chains, 5368 scan flops
   scan shift: PASS, 68 chains, 47681 scan flops
   reset from unknown: 2463 output checks known after reset (2 results, 1 drains, 3 ring bytes)
   reset from unknown: 280 output checks known after reset
   equivalence: lsq_bank, exit 0 after 12 s
   equivalence: lsq_top, exit 0 after 11 s

Flat hold in the shift mode at FF is +3.0 ps, on a ring-node input path that the top's own run times at +7.2 ps.

The port groups, flat and for the top alone, in ps at SS (``make port-groups``; runs/top_clock_reference.rst):

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs setup, flat
     - Inputs setup, top alone
     - Outputs setup, flat
     - Outputs setup, top alone
   * - West
     - 160.8
     - 153.7
     - 147.5
     - 159.0
   * - North
     - 77.4
     - 70.3
     - 85.9
     - 112.6
   * - East
     - 51.1
     - 44.0
     - 147.9
     - 145.2
   * - ring
     - 2,408.9
     - 2,408.9
     - 2,674.2
     - 2,674.2

The inputs of every core_clk group agree within 7.1 ps and the ring group exactly. The outputs differ by up to 26.7 ps
(North), where the worst path starts in a bank and the top alone reads the bank's Liberty view.

DRC draws
---------

The drc check runs the deck on a sample of windows. The release run drew the default sample, and two further runs of
the check alone on the same layout drew others (``signoff run signoff/lsq_top.toml --only drc --seed N``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers in the stock rules (not judged)
     - Run
   * - release run (default draw)
     - 207 of 1,032
     - 0
     - 178,724
     - build/signoff/lsq_top of the release run, 4,207 s
   * - ``--seed 2``
     - 207 of 1,032
     - 0
     - 173,363
     - run 21's layout, 10,036 s at three cores beside the release run
   * - ``--seed 3``
     - 207 of 1,032
     - 0
     - 177,318
     - run 21's layout, 10,058 s at three cores beside the release run

The tool reports how many windows each draw ran but not which, so the overlap of the three draws was not measured.
M4.W.3, which failed 198 times in the third whole run, did not appear in any draw.

Duration
--------

``make signoff`` took 1 h 54 min 42 s of wall time (20:34 to 22:29), with 9.1 GB at most, while the two drc draws
and a CI run went on beside it. A clean clone of the same commit passed ``.ci/run`` with an empty HOME in 31 min 58 s
in the same hours.

``make handoff`` on the same clean checkout then built every hand-off view of both levels into build/handoff/, with
their manifests, in 1 min 47 s.

Runs with ``--release`` followed on the same layouts, in the release clone, against the record that the release run
wrote (``signoff run signoff/LEVEL.toml --release -j 14``), one after the other:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2792 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run took 47 minutes (22:30 to 23:17). The bank's followed (23:17 to 23:38):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 841 s
   SIGNOFF PASS lsq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both levels pass the release bars.
