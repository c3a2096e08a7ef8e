Releases
========

A release is named by its commit. Its release run is one ``make signoff`` on a clean clone of that commit with an
empty build folder, on the project's machine, followed by ``signoff run --release`` at each level on the same layouts
and ``make handoff`` on the same checkout.

Release 1.4
-----------

Release 1.4 is commit 61ba730. It mends two faults at the top's ports of release 1.3 and lays the top out again; the
bank's sources did not change and its layout is release 1.3's to the byte (doc/plan.rst, RTL freeze):

* A core reset of one cycle. The top's units (steering, fence tracker, drain sequencer, return, the ring node's core
  side) now stay in reset while either reset register is low, so they are in reset in the banks' reset cycle too, and
  no commit report, result, flush, drain request, response, free or parity report from before the reset crosses the
  two reset stages (commit 5577803). Failing cases: one_cycle_reset_after_commit and one_cycle_reset_result.
* A release squashed after the retire pointer has reached it. A squash now kills every covered barrier that the
  pointer has not passed, pushed or not, and the load-hold pick no longer spares a pushed barrier (commit 418e5ad).
  Failing case: squash_reached_release.

The bench before and after the mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k bench`` ran on a clean clone of 28cc9e6 (the release 1.3 RTL with the new lock and the three cases) and on a
clean clone of 61ba730, each with its own empty build folder:

.. code-block:: text

   28cc9e6  FAIL bench 14 of 15 items passed (lsq_bank), 15 of 16 (lsq_top); 116 s
            fail run/test=cases, at both levels:
            BENCH FAIL cycle 3947: tests/cases/squash_reached_release.case:14: expected res0 rob 1 hit 0 replay 0,
                                   got valid 1 rob 1 hit 0 replay 1
            BENCH FAIL cycle 4066: res0 valid (rob 0) with no load presented 7 cycles before   (one_cycle_reset_result)
            BENCH FAIL cycle 6232: drain-out stalled: pointer 1 of 1, 1 drains expected, 0 unacknowledged
            BENCH FAIL cycle 6248: tests/cases/one_cycle_reset_after_commit.case:12: no drain of 000000008040
                                   with data 0000000000000082
   61ba730  PASS bench 15 of 15 items passed (lsq_bank), 16 of 16 (lsq_top); 115 s

Every other run of the bench passed on the release 1.3 RTL. The release run's mutants at the top caught 29 of 30 and
20 of 20 (the survivor is mutant 22, as in 1.3), with 100% of lines and branches covered.

The first release run
~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 8580795 (the mended RTL with the release 1.3 flow) gave
SIGNOFF PASS at lsq_bank (28 passed) and SIGNOFF FAIL at lsq_top on the ir check alone: VSS 2.16% against the top's
2% (15.1 mV at a leaf buffer of tap 1's register tree, 176.5 um, 119.3 um) and VDD 1.73%. Every one of the twelve worst
rail segments held one clock buffer or inverter that drew nearly all of the segment's power, on a spine rail that the
floorplan feeds from the M7 straps only at alternate strap pairs, every 21.6 um (runs/top_congestion.rst), at 10 to
15 mV against about 3 mV on the rails around it. Release 1.3's top had read 1.90% at the buffers of tap 1's register
tree, a rise from 1.2 whose cause was not traced then. That run's folders were on a machine
that is gone; its figures above come from its sign-off report as read at the time.

The fix (commit 61ba730, flow/top/rail_feeds.tcl): after the clock tree, each spine rail under a clock buffer or
inverter outside the banks' halo gets back its stacks to the M7 straps at the strap pairs on both sides of the cell,
398 stacks next to 238 cells of the 2,350 that the floorplan takes off. Global routing still ends without overflow
and the router leaves no violation.

The run
~~~~~~~

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran on a clean clone of 61ba730, with the project's
shared folder beside it and an empty build folder, from 11:33 to 12:38 (1 h 5 min), while CI ran on another clean
clone. It rebuilt both levels to GDS, drew their clock trees, ran the whole sign-off of lsq_bank and lsq_top and then
the project's checks on both layouts (``RELEASE EXIT 0``: every step passed).

.. code-block:: text

   SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ir  drop/VDD  1.1413 % (at most 2), 7.99 mV at clkbuf_0_clock_tap_316582 (338.634, 117.45)
   ir  drop/VSS  1.2456 % (at most 2), 8.72 mV at rebuffer10485 (24.408, 126.9)

The final bank DEF (md5 47082e17...) is release 1.3's. The top's (46375a3e...) is the same to the byte as that of the
run in the working checkout from which the fix was judged, at the same thread count. Global routing ended without
overflow at both levels, the router left no violation, and the drc check judged no marker on 36 of the bank's 100
windows and 207 of the top's 1,032. The record check wrote runs/signoff.csv, committed from this run. signoff/pending
holds one row of the project's own, the bank's register clock spread, unchanged with the bank (45.8 ps).

The project's checks on the released layouts, all passed (the bank's figures are release 1.3's):

.. list-table::
   :header-rows: 1

   * - Check
     - lsq_bank
     - lsq_top
   * - targets, closure
     - 0 failed, 0 failed
     - 0 failed (chains 1,185, 1,185, 1,185, 1,186; SLVT 2.8%), 0 failed (flow: setup +39.9 ps, hold +12.2 ps FF)
   * - footprint against release 1.2
     - PASS, 681 pins and 3 register files
     - PASS, 918 pins and 8 banks
   * - spares
     - PASS, 306 in 9 clusters (0.94%)
     - PASS, 330 in 5 clusters (1.12% of 29,528 cells)
   * - scan shift
     - 8 chains, 5,368 flops
     - 68 chains, 47,685 flops
   * - reset from unknown
     - 280 checks known
     - 2,495 checks known in the power-up order; the unordered run fails as required
   * - equivalence
     - exit 0, 7 s
     - exit 0, 4 s
   * - scan enable, shift SS and FF
     - setup +6,460.0 ps, hold +55.4 ps
     - setup +4,621.6 ps, hold +66.8 ps; flat setup +4,606.1 ps, hold +76.8 ps
   * - views against sign-off
     - PASS at SS and FF, at most +0.1 ps optimistic
     - PASS at SS and FF, at most +0.4 ps optimistic; most pessimistic 11.7 ps at ``ring_out_ready``
   * - recovery targets
     - tree 0.944 mW (at most 0.961), mean 160.5 ps (at most 165)
     - tree 2.453 mW (at most 2.955), block 127.067 mW (at most 128.735), mean 305.3 ps (at most 330), bank pins
       2.8 ps apart (at most 10)
   * - clock OCV, worst 20 setup paths at SS
     - 5.2 to 14.5 ps
     - 0.2 to 22.8 ps

Flat timing of the top with the eight bank copies, from their final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.4 (1.3)
     - Hold, 1.4 (1.3)
   * - func SS
     - +30.0 ps (+27.2)
     - +35.3 ps (+27.8)
   * - func FF
     - +187.9 ps (+182.4)
     - +12.2 ps (+10.0)
   * - shift FF
     - +6,179.2 ps (+6,448.1)
     - +12.2 ps (+10.0)

What moved from 1.3
~~~~~~~~~~~~~~~~~~~

Only the top moved; none of these figures was traced path by path unless the cause says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - Cause
   * - top setup at SS, hold at FF (sign-off)
     - +34.2 ps, +10.0 ps
     - +50.0 ps, +10.3 ps
     - a new layout of the mended RTL, not traced
   * - static IR drop, top (VSS, VDD)
     - 1.90%
     - 1.25%, 1.14%
     - the rail stacks back under the clock buffers (above)
   * - top mean clock arrival at SS
     - 312.8 ps
     - 305.3 ps
     - not traced
   * - eight bank pins at SS
     - 6.4 ps apart
     - 2.8 ps apart
     - not traced
   * - top register clock spread at SS
     - 58.2 ps
     - 41.6 ps
     - not traced
   * - top clock tree power at TT, block power
     - 2.645 mW, 127.58 mW
     - 2.453 mW, 127.07 mW
     - 237 tree buffers against 239; not traced further
   * - top cells, synthesized and placed
     - 18,229, 30,676
     - 18,186, 29,528
     - the mends and the new layout, not traced
   * - SLVT share, top
     - 3.4%
     - 2.8%
     - the power stage
   * - top scan-enable tree
     - 307 buffers, depth 18
     - 305 buffers, depth 28, 2.55 ns at SS
     - the repair's tree on the new placement, not traced
   * - views, most pessimistic port
     - 10.1 ps at ``ring_out_ready``
     - 11.7 ps at ``ring_out_ready``
     -

The release bars and the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release -j 8`` ran at each level on the same layouts, in the same checkout, with
the recorded runs/signoff.csv, one level after the other:

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (589 s, record 21 of 21)
   SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (1,636 s, record 22 of 22)

``make handoff handoff-parasitics THREADS=8`` then passed on the same checkout in 43 s, reusing the views that the
release run had written: the footprint checks passed at both levels against release 1.2 (5 groups each, 0 failed),
and the delivered parasitics equal sign-off's. The manifests name stage 7_power and read "commit 61ba730 with local
changes to runs/signoff.csv", the record that the run wrote.

A second drc draw ran at the top with ``--seed 2`` and its own ``--out`` after the hand-off (1,377 s): PASS, no marker
judged, 207 windows, 122 of them in the release draw too, so 292 of the 1,032 windows are covered by the two draws.
runs/drc_windows_1.4.txt lists the window centres of both draws (flow/checks/drc_windows.py). The bank's layout is
release 1.3's, whose seed 2 draw passed (runs/drc_windows.txt); the bank's seed 2 draw on 1.4 had not finished when
this record was written.

CI's ``.ci/run`` on a clean clone of 61ba730 passed in 1,057 s with an empty HOME, beside the release run.

Release 1.3
-----------

Release 1.3 is commit 0ec04e0. It lays both levels out again with designed clock trees and a power recovery stage,
inside release 1.2's outline, pins and macro places, and its sources hold ECO 1 (doc/plan.rst, Clock tree, Power
recovery and Release 1.3: the fold; runs/recovery.rst; runs/power_recovery.rst).

The run
~~~~~~~

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8 THREADS=8`` ran on a clean clone of 0ec04e0, with the project's
shared folder beside it and an empty build folder, from 19:48 to 21:20 (1 h 32 min). It rebuilt both levels to GDS,
drew their clock trees, ran the whole sign-off of lsq_bank and lsq_top and then the project's checks on both layouts
(``RELEASE EXIT 0``: every step passed).

.. code-block:: text

   SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The final DEFs (md5 47082e17... for the bank, 3010c233... for the top) are the same to the byte as those of the runs
that the documents were first written from in the working checkout, at the same thread count. The lock check passed at
both levels, global routing ended without overflow at both levels, and the drc check judged no marker on 36 of the
bank's 100 windows and 207 of the top's 1,032. The record check wrote runs/signoff.csv, committed from this run.
signoff/pending holds one row of the project's own, the bank's register clock spread (below).

The project's checks on the released layouts, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - lsq_bank
     - lsq_top
   * - targets, closure
     - 0 failed, 0 failed (the closure read the ECO stage's report, since 0ec04e0 predates the final stage's)
     - 0 failed (chains 1,185, 1,185, 1,185, 1,186), 0 failed
   * - footprint against release 1.2
     - PASS, 681 pins and 3 register files
     - PASS, 918 pins and 8 banks
   * - spares
     - PASS, 306 in 9 clusters (0.94%)
     - PASS, 330 in 5 clusters (1.08%)
   * - scan shift
     - 8 chains, 5,368 flops
     - 68 chains, 47,685 flops
   * - reset from unknown
     - 280 checks known
     - 2,495 checks known in the power-up order; the unordered run fails as required
   * - equivalence
     - exit 0, 8 s
     - exit 0, 4 s
   * - scan enable, shift SS and FF
     - setup +6,460.0 ps, hold +55.4 ps
     - setup +5,149.3 ps, hold +31.8 ps; flat setup +5,142.2 ps
   * - views against sign-off
     - PASS at SS and FF, at most +0.1 ps optimistic
     - PASS at SS and FF, at most +0.4 ps optimistic; most pessimistic 10.1 ps at ``ring_out_ready``
   * - recovery targets
     - tree 0.944 mW (at most 0.961), mean 160.5 ps (at most 165)
     - tree 2.645 mW (at most 2.955), block 127.578 mW (at most 128.735), mean 312.8 ps (at most 330), bank pins
       6.4 ps apart (at most 10)
   * - clock OCV, worst 20 setup paths at SS
     - 5.2 to 14.5 ps
     - 16.4 to 29.6 ps

Flat timing of the top with the eight bank copies, from their final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.3 (1.1)
     - Hold, 1.3 (1.1)
   * - func SS
     - +27.2 ps (+18.5)
     - +27.8 ps
   * - func FF
     - +182.4 ps
     - +10.0 ps (+4.9)
   * - shift FF
     - +6,448.1 ps
     - +10.0 ps (+4.5)

What moved from 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Cause
   * - bank mean clock arrival at SS
     - 203.0 ps
     - 160.5 ps
     - SLVT levels above LVT leaves of up to 64 registers, gates at their registers' centre
   * - top mean clock arrival at SS
     - 406.8 ps
     - 312.8 ps
     - SLVT trunk without repeaters in the channel, taps driving the bank pins directly, the bank's shorter tree
   * - eight bank pins at SS
     - 34.8 ps apart
     - 6.4 ps apart
     - a balanced split with the same cells and wire at each level, and no bank pin delayed by itself
   * - clock tree power, bank and top
     - 1.281 mW, 3.941 mW
     - 0.944 mW, 2.645 mW
     - 468 and 943 tree buffers against 192 and 239; 256 of the top's gates drive their three registers themselves
   * - block power at TT
     - 132.28 mW
     - 127.58 mW
     - the trees, and the power stage's higher threshold voltages where slack allows
   * - bank setup at SS, hold at FF
     - +23.1 ps, +11.1 ps
     - +30.3 ps, +15.5 ps
     - the new tree with the flow's repair on it, not traced path by path; input hold timed 8 ps before the mean in
       the layout
   * - top setup at SS, hold at FF, hold in shift
     - +29.2 ps, +6.9 ps, +6.4 ps
     - +34.2 ps, +10.0 ps, +10.0 ps
     - the ECO judges its swaps and repairs on sign-off's extraction
   * - flat setup at SS
     - +5.7 ps
     - +27.2 ps
     - the bank's scan_out budget follows the top's port budget and the wire to the port
   * - bank register clock spread at SS
     - 11.9 ps
     - 45.8 ps
     - leaves that differ in load from a few registers to 64; missed, in signoff/pending
   * - SLVT share, bank and top
     - 9.1%, 18.2%
     - 2.0%, 3.4%
     - the power stage
   * - placed cells, bank and top
     - 32,853, 31,393
     - 32,516, 30,676
     - fewer tree and repair buffers
   * - static IR drop, top
     - 1.51%
     - 1.90% (share 2%)
     - not traced
   * - views, most pessimistic port
     - 11.1 ps at ``ring_out_ready``
     - 10.1 ps at ``ring_out_ready``
     -

The release bars and the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release -j 8`` ran at each level on the same layouts, in the same checkout, with
the recorded runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (11 min, record 21 of 21)
   SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (29 min, record 22 of 22)

``make handoff handoff-parasitics HANDOFF_STAGE=7_power`` then passed on the same checkout in 39 s, reusing the views
that the release run had written: the footprint checks passed at both levels against release 1.2, and the delivered
parasitics equal sign-off's. The stage name is given on the command line because 0ec04e0's hand-off rules still named
the ECO stage in the manifests (fixed since, 9a6bfc4). The manifests read "commit 0ec04e0 with local changes to
runs/signoff.csv", the record that the run wrote.

A second drc draw ran at each level with ``--seed 2``, each with its own ``--out``: PASS at both, no marker judged.
runs/drc_windows.txt lists the window centres of both draws (flow/checks/drc_windows.py):

.. list-table::
   :header-rows: 1

   * - Level
     - Release draw
     - Seed 2
     - In both
     - Covered
   * - lsq_bank
     - 36 of 100
     - 36
     - 16
     - 56 of 100
   * - lsq_top
     - 207 of 1,032
     - 207
     - 112
     - 302 of 1,032

CI's ``.ci/run`` on a clean clone of 8c9b4fc, whose flow files are the release's with the closure check reading the
final stage's report, passed in 1,169 s with an empty HOME, while the release run's sign-off ran beside it.

Release 1.2
-----------

Release 1.2 is commit 12405fc. It is release 1.1 with ECO 1 (doc/plan.rst, ECO 1; runs/eco1.rst): the single drain
mode and the control word kept through a core reset, made on the 1.1 top's spare cells with metal and vias alone. The
bank and the 1.1 top are rebuilt from the frozen sources as they were; the ECO'd top, ``lsq_top_eco1``, is the
released top.

The run
~~~~~~~

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran on a clean clone of 12405fc, with the project's
shared folder beside it and an empty build folder, from 10:34 to 12:57 (2 h 23 min). It rebuilt both 1.1 levels to
GDS, applied ECO 1 and synthesized the patched RTL, ran the whole sign-off of lsq_bank, lsq_top and lsq_top_eco1 in
turn, and then the project's checks on the released layouts (``RELEASE EXIT 0``: every step passed).

.. code-block:: text

   SIGNOFF PASS lsq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lsq_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The rebuilt final DEFs of the bank and the 1.1 top are the same to the byte as those of the 1.1 release run (md5
f30fcf26... and c8ebfa2a...), and the ECO'd top's final DEF is the same as the one of the ECO's development runs
(2bd67378...). The lock check passed at every level. The die_area_um2 goals were in force, and the ECO'd top's frozen
goals held: no cell added, removed, resized or moved, 56 nets rerouted, nothing changed on the base layers or on M7 to
M9 and V6 to V9. The drc check judged no marker on 36 of the bank's 100 windows and 207 of each top's 1,032. Global
routing ended without overflow at both 1.1 levels, and the ECO routes in a session whose only nets to route are the
56 changed ones. The record check wrote runs/signoff.csv, committed from this run: the bank's and the 1.1 top's figures
are those of 1.1 to the digit, and the ECO'd top has rows of its own. signoff/pending is empty.

The project's checks on the released layouts, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - lsq_bank
     - lsq_top_eco1
   * - targets, closure
     - 0 failed, 0 failed
     - 0 failed (chains 1,184, 1,186, 1,186, 1,185), 0 failed
   * - spares
     - PASS, 306 in 9 clusters
     - PASS, 308 left in 5 clusters, 22 used
   * - scan shift
     - 8 chains, 5,368 flops
     - 68 chains, 47,685 flops
   * - reset from unknown
     - 280 checks known (synthesized netlist)
     - 2,495 checks known (patched RTL, in the power-up order)
   * - equivalence
     - EQUIVALENT, 17 s
     - patched synthesis to patched RTL EQUIVALENT, 8 s; ECO'd netlist to patched synthesis EQUIVALENT, 4 s
   * - scan enable, shift SS and FF
     - setup +6,787.5 ps, hold +49.0 ps
     - setup +5,986.3 ps, hold +51.6 ps; flat setup +5,991.8 ps, hold +49.2 ps
   * - views against sign-off
     - PASS at SS and FF
     - PASS at SS and FF, at most +0.3 ps optimistic; most pessimistic 11.1 ps at ``ring_out_ready``, as in 1.1

Flat timing of the ECO'd top with the eight 1.1 bank copies, from their final netlists and sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, 1.2 (1.1)
     - Hold, 1.2 (1.1)
   * - func SS
     - +5.7 ps (+18.5)
     - +22.1 ps (+22.7)
   * - func FF
     - +175.4 ps
     - +4.5 ps (+4.9)
   * - shift SS
     - +5,991.8 ps
     - +24.6 ps
   * - shift FF
     - +6,851.7 ps
     - +4.5 ps (+4.5)

The flat setup at SS fell from +18.5 to +5.7 ps. The worst path is now a bank's scan output in the functional mode,
``u_bank5``'s last chain flop to ``scan_out[47]``, whose launch is as in 1.1 (434.2 ps of clock). The port budget
counts from a register at the mean clock arrival, and that register is now ``u_bank6``'s ``entry_kind_q[0]`` in place
of 1.1's ``u_bank5/u_result.stage4_mask_q[3]``. Against the 1.1 reference the same path has +36.5 ps, with 39.5 ps of
clock path in common with its launch in ``u_bank5``; against the new one in ``u_bank6`` it has 9.4 ps in common and
0.6 ps less latency, which is the whole loss of 30.8 ps (the 1.1 figure of this path is from a flat run of the 1.1
sign-off netlists and parasitics with a report to that port). The four flops that ECO 1 put to use now count among the
registers that set the mean, which is the only clock-side change of the ECO, so they moved the reference. The top
alone, on the bank's view, went from +21.7 to +24.5 ps, and sign-off's own timing of the ECO'd top is that of 1.1
(+29.2 ps).

Slack of the paths the ECO touched, before (the 1.1 top) and after, on sign-off's netlists and parasitics (``make
eco1-paths`` in the release checkout):

.. list-table::
   :header-rows: 1

   * - Paths
     - 1.1 top, SS / FF
     - ECO'd top, SS / FF
   * - into the drain issue registers, setup
     - +45.1 / +196.8 ps
     - +48.0 / +196.9 ps
   * - into the drain issue registers, hold
     - +62.7 / +26.6 ps
     - +62.7 / +26.6 ps
   * - at the ``drn_`` outputs, setup
     - +86.0 / +256.7 ps
     - +88.7 / +256.7 ps
   * - at the ``drn_`` outputs, hold
     - +120.6 / +49.0 ps
     - +122.8 / +48.8 ps

Then ``signoff run signoff/NAME.toml --release -j 12`` ran on the same checkout and layouts, the released top first:

.. code-block:: text

   SIGNOFF PASS lsq_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults      (45 min 11 s)

Its record check passed 22 of 22 items against the figures that the recording run had written, its frozen and goals
checks passed again, and the drc check drew the same windows and judged no marker.

The machine that held this checkout was then replaced, before the bank's and the 1.1 top's runs, and its build folder
went with it. The runs were therefore made on a second clean clone of 12405fc, with an empty build folder and with
the committed runs/signoff.csv of the recording run in place of the one that the run had written (the two are the
same file). ``make macros``, then ``make bank-route bank-final-picture``, ``make top-route top-final-picture`` and
``make eco1-synth eco1-route eco1-final-picture``, each with ``THREADS=8`` as in the release run, rebuilt the three
layouts to the byte: the final DEFs' md5 sums are f30fcf26... (bank), c8ebfa2a... (1.1 top) and 2bd67378... (ECO'd
top), those of the release run. ``signoff run signoff/NAME.toml --release -j 12 --out build/signoff/NAME`` then ran
at each of the three levels in turn on those layouts, the bank first:

.. code-block:: text

   SIGNOFF PASS lsq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (12 min 21 s)
   SIGNOFF PASS lsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults               (27 min 0 s)
   SIGNOFF PASS lsq_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults                  (28 min 3 s)

The record checks passed 20 of 20, 21 of 21 and 22 of 22 items. The figures are those of the recording run to the
digit: bank setup +23.1 ps and hold +11.1 ps, 1.1 top +29.2 and +6.8 ps, ECO'd top +29.2 and +6.4 ps, 62 drains per
kcycle in single drain mode; the ECO'd top's frozen check passed 12 of 12 items and its goals 12 of 12. The drc check
judged no marker in the bank's 36 windows or in each top's 207.

``make handoff handoff-parasitics handoff-parasitics-lsq_top_eco1 THREADS=4`` on the first checkout took 2 min 57 s
and passed, and on the second one 3 min 40 s and passed again. It delivered the 1.1 bank and the ECO'd top; the ECO'd
top's LEF holds the 1.1 top's 918 pins and obstructions, and both delivered SPEFs equal sign-off's (no net of the
ECO'd top's 33,725 and none of the worst 100 paths more than 5% off). The manifests name commit 12405fc "with local
changes to runs/signoff.csv", the record of the recording run.

Figures that moved from 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 top
     - ECO'd top
     - Cause
   * - hold, FF, functional and shift
     - +7.3 and +6.8 ps
     - +6.9 and +6.4 ps
     - on a port path from ``scan_in[2]``; the port reference moved with the four used flops, as above
   * - flat setup, SS
     - +18.5 ps
     - +5.7 ps
     - the port reference, as above
   * - synthesized cells (files.synth)
     - 18,236
     - 18,217
     - the patched RTL's own synthesis, for equivalence only; the layout keeps the 1.1 cells
   * - wire length
     - 766,043 um
     - 767,860 um
     - the 56 rerouted nets, 1,817 um more
   * - scan chains
     - 1,184 to 1,185
     - 1,184 to 1,186
     - the four used flops joined the chains
   * - timed endpoints, exceptions' endpoints
     - 32,088, 32
     - 32,108, 34
     - the used flops' pins; the two crossing flops under the handshake's entry
   * - spares
     - 330
     - 308
     - 22 used by ECO 1

Cells, outline, utilization, SLVT share (18.2%), power (132.28 mW) and static IR drop are those of 1.1.

Release 1.1
-----------

Release 1.1 is commit ace5b9a. It differs from 1.0 in four ways, each fixed at its cause (doc/design_review.rst, rows
H1 to H6):

* spare cells at both levels, nine clusters of 34 in each bank and one of 66 beside each top unit (runs/spares.rst);
* the shift mode times ``scan_en``, free under the tester's 2 ns budget (runs/scan_enable.rst);
* each level's Liberty views read sign-off's extraction and take their port arcs from the level's own derated
  timing, and a check holds them to sign-off port by port (runs/handoff.rst);
* the hand-off delivers sign-off's extraction as each level's parasitics (runs/handoff.rst).

The RTL, the limits and the outline are those of 1.0. The top was built and signed off on the corrected bank views.

The run
~~~~~~~

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12 THREADS=8`` ran on a clean clone of ace5b9a with an empty build
folder, from 03:40 to 05:24 (1 h 43 min), with CI's clean clone and other runs beside it for part of the
time. It rebuilt both levels from the committed files to GDS, ran the whole sign-off of the bank and then of the top,
and then the project's own checks on those layouts. The rebuilt layouts are the same to the byte as those of the
pre-release check in the project's folder (both final DEFs and the bank's views), on which the same checks had
passed before.

.. code-block:: text

   SIGNOFF PASS lsq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check of both runs passed (the list is in each run's report.json); the drc check judged no marker, on 36 of the
bank's 100 windows and 207 of the top's 1,032. The die_area_um2 goals of the limits were in force (goals: 1 of 1 and
7 of 7). The record check wrote the figures into runs/signoff.csv, committed from this run. The lock check is not
applicable in a clone outside the project's folder; ``signoff run --only lock`` passes at both levels in the
project's folder. Global routing ended without overflow at both levels, after the first route and after repair.
signoff/pending is empty.

Then ``signoff run signoff/NAME.toml --release -j 12`` ran at each level on the same checkout and layouts, the top
first. Both passed, and their record checks found every figure as the recording run had written it:

.. code-block:: text

   SIGNOFF PASS lsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults      (42 min 31 s)
   SIGNOFF PASS lsq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (16 min 59 s)

The top's record check passed 21 of 21 items and the bank's 20 of 20; the drc check drew the same windows as before
and judged no marker. ``make handoff handoff-parasitics THREADS=4`` on the same checkout took 1 min 42 s and passed
(runs/handoff.rst).

Figures (1.1)
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - lsq_bank 1.1
     - lsq_bank 1.0
     - lsq_top 1.1
     - lsq_top 1.0
   * - Setup, SS, functional
     - +23.1 ps
     - +37.5 ps
     - +29.2 ps
     - +34.8 ps
   * - Hold, FF, functional
     - +11.1 ps
     - +9.9 ps
     - +7.3 ps
     - +12.4 ps
   * - Hold, FF, shift
     - +11.1 ps
     - +9.9 ps
     - +6.8 ps
     - +7.2 ps
   * - Setup, SS, shift (``scan_en`` now timed)
     - +6,785.5 ps
     - +7,459.4 ps
     - +5,988.1 ps
     - +7,216.5 ps
   * - Power (TT)
     - 14.43 mW
     - 14.26 mW
     - 132.28 mW
     - 131.45 mW
   * - Static IR drop
     - 0.73% (share 1%)
     - 0.65%
     - 1.51% (share 2%)
     - 1.59%
   * - Cells, synthesized and routed
     - 26,959 and 32,853
     - 26,959 and 32,041
     - 18,236 and 31,393
     - 18,262 and 30,703
   * - Spare cells
     - 306 (0.93%)
     - none
     - 330 (1.05%)
     - none
   * - SLVT share
     - 9.1%
     - 14.3%
     - 18.2%
     - 21.7%
   * - Die area
     - 9,239 um2
     - 9,239 um2
     - 100,893 um2
     - 100,893 um2
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Line and branch coverage
     - 100%
     - 100%
     - 100%
     - 100%

The figures that dropped from 1.0, and why:

* Bank setup, 37.5 to 23.1 ps. The bank's flow is that of 1.0 but for the spares. Placing the nine clusters after
  global placement moved the legalized cells around them, and their 36 flops joined the clock tree, so the tree, the
  scan links and the repairs came out differently. The worst path is now the input ``ld_sel[1]`` into
  ``load_valid_q`` within its 560 ps budget.
* Top setup, 34.8 to 29.2 ps, and top hold at FF, 12.4 to 7.3 ps (functional) and 7.2 to 6.8 ps (shift). The top
  was rebuilt with its spares on the corrected bank views. The worst setup path is inside the fence tracker
  (``g_entry[2].rob_id_q[0]`` to ``g_entry[1].offset_q[1]``), and the worst hold path is the scan input
  ``scan_in[2]`` into its first flop, which the ECO repairs to 8 ps in its own extraction. The same top with spares
  on the 1.0 view style had +44.7 ps of setup (runs/spares.rst), so the setup drop came with the layout built on the
  corrected views, not from the views' accuracy: the view check holds them within 1 ps of the bank's sign-off.
* Shift setup at both levels: ``scan_en`` is now timed, and its paths through the scan-enable tree (up to 1.33 ns at
  the top) are the worst. They keep over 5.9 ns.
* Flat setup, 33.8 to 18.5 ps, and flat hold at FF, 6.2 to 4.9 ps (below): the same layouts' changes seen flat.
* Bank power, 14.26 to 14.43 mW, and the bank's IR drop, 0.65% to 0.73%: the 36 spare flops sit on the clock and
  switch their clock pins every cycle, and the bank has 812 more cells (306 spares and the repairs around them). The
  top's power rose by 0.83 mW for the same reason (30 spare flops on its leaves), while its drop fell to 1.51%.

Project checks (1.1)
~~~~~~~~~~~~~~~~~~~~

``make signoff`` then ran the project's own checks on the signed-off layouts and netlists; every one passed:

.. code-block:: text

   flat timing: PASS flat func SS setup 18.5 ps (8 banks)
   flat timing: PASS flat func FF hold 4.9 ps (8 banks)
   flat timing: PASS flat shift SS setup 5990.5 ps (8 banks)
   flat timing: PASS flat shift FF hold 4.5 ps (8 banks)
   flat timing: PASS top alone func SS setup 21.7 ps (8 banks)
   flat timing: PASS top alone func FF hold 7.2 ps (8 banks)
   targets: 0 failed (bank: SLVT 9.1% of 32853 cells, 8 chains of 671; top: SLVT 18.2% of 31393 cells, 4 chains of 1184 to 1185)
   closure: 0 failed (router_violations 0 at both levels)
   scan shift: PASS, 8 chains, 5368 scan flops
   scan shift: PASS, 68 chains, 47681 scan flops
   reset from unknown: 2463 output checks known after reset (2 results, 1 drains, 3 ring bytes)
   reset from unknown: 280 output checks known after reset
   equivalence: lsq_bank, exit 0 after 18 s
   equivalence: lsq_top, exit 0 after 9 s
   scan enable: PASS lsq_bank shift SS setup 6787.5 ps, hold 116.2 ps
   scan enable: PASS lsq_bank shift FF setup 7235.7 ps, hold 49.0 ps
   scan enable: PASS lsq_top shift SS setup 5988.4 ps, hold 114.9 ps
   scan enable: PASS lsq_top shift FF setup 6850.4 ps, hold 51.8 ps
   scan enable: PASS flat shift SS setup 5990.5 ps, hold 109.2 ps
   scan enable: PASS flat shift FF setup 6851.8 ps, hold 49.1 ps
   view check: lsq_bank func SS PASS   (worst optimistic +0.3 ps at res_data[7], output setup)
   view check: lsq_bank func FF PASS   (worst optimistic +0.3 ps at drs_slot[1], output setup)
   view check: lsq_top func SS PASS    (worst optimistic +0.3 ps at scan_out[48], output hold; most pessimistic -11.1 ps at ring_out_ready)
   view check: lsq_top func FF PASS    (worst optimistic +0.1 ps; most pessimistic -5.5 ps at ring_out_ready)
   view check: lsq_bank func SS FAIL input hold: cfg_forward_disable is 4.9 ps optimistic   (view-check-fails, as it must)
   spares: 306 of 306 planned in 9 clusters, 0.93% of 32853 cells; PASS
   spares: 330 of 330 planned in 5 clusters, 1.05% of 31393 cells; PASS

The port groups, flat and for the top alone on the corrected bank views, in ps at SS (``make port-groups``):

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs setup, flat
     - Inputs setup, top alone
     - Outputs setup, flat
     - Outputs setup, top alone
   * - West
     - 150.9
     - 146.9
     - 168.3
     - 172.5
   * - North
     - 80.5
     - 76.5
     - 73.9
     - 82.8
   * - East
     - 48.2
     - 44.2
     - 81.8
     - 86.0
   * - ring
     - 2,412.8
     - 2,412.8
     - 2,665.2
     - 2,665.2

The inputs agree within 4.0 ps everywhere, the flat run seeing them better. The outputs differ by 4.2 to 8.9 ps, the
top alone seeing them better; in 1.0 that gap was up to 26.7 ps (North), on the uncorrected bank views. What is left
comes from the two runs' port references, which the tree aligns within its 12 ps tolerance (runs/top_clock_reference.rst).

Release 1.0
-----------

The release run is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c50b281, with an empty build
folder, on the project's machine with other runs beside it. It rebuilt both levels from the committed files to GDS,
ran the whole sign-off of the bank and then of the top, and then the project's own checks on those layouts. The
rebuilt bank's DEF is the same to the byte as the one of the bank's third run (runs/bank_signoff.rst). The rebuilt top's
DEF is run 21 of runs/top_route.rst; it differs from the DEF on which the two further drc draws ran only in its
BLOCKAGES section (the M6 bands trimmed at the channels' strap pairs by the ECO), which the GDS does not carry, so the
draws judged the same geometry. Release 1.0 is that commit, c50b281; the repository names a release by its commit and
carries no tag.

Verdicts (1.0)
~~~~~~~~~~~~~~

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

Figures (1.0)
~~~~~~~~~~~~~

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

Project checks on the same layouts (1.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
