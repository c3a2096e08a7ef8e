Top, global-route overflow in the spine
=======================================

The top's global route ends with overflow in every recent run (6,169 to 8,837 tracks on M2, M4 and M6), and
detailed routing clears it only in some. We took run 11's ``3_cts.odb`` and reran the first global route of
``flow/top/route.tcl`` on a copy (M2-M7, adjustment 0.20, four threads). It reproduced the run exactly:

.. code-block:: text

   [INFO GRT-9010] 5736 gcell edges exceed the adjusted capacity by 6169 tracks; all have free tracks.
   M2              769601        311826           40.52%             3 /  0 / 1607
   M4              709817        359269           50.61%             2 /  0 / 2072
   M6              518065        249676           48.19%             2 /  0 / 2417
   M7             1854714         93682            5.05%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (254.2, 141.4) (256.5, 143.6) um: 141% of what detailed routing can fill

Where it is
-----------

All but 38 of the 6,169 tracks are in the spine (y 97.2 to 141.5 um). Nearly all of them lie over bank columns 1 and 2
(x 120 to 290 um), and the worst 20 um band is x 240 to 260 um with 1,847 tracks. A map of the gcells shows the overflow as
full-height vertical stripes, one at each M7 strap pair (10.8 um pitch), with clean gcells between them. It is
horizontal overflow. The vertical layers carry 73 tracks (M3 63, M5 10), and M7 is 5% used.

Each strap drops a via stack from every M2 rail of its net to M7, so a strap pair has a stack every 0.27 um of spine
height. A horizontal wire cannot pass through a stack, so the tracks that the stacks cover are lost to every bus
crossing that strap. The gcell columns under the straps are therefore the spine's narrowest cuts.

Signals against tracks
----------------------

``flow/top/spine_cut.tcl`` counts the nets whose pins lie on both sides of a vertical cut through the spine. Each of
these nets crosses that cut at least once. It groups them by the bank pin or top port that they reach through buffers,
or by the top module of their registers ("top" columns). It also counts the horizontal tracks that stay clear of the power shapes at
the worst point of one strap pitch. Run on run 11's ``3_cts.odb``:

.. list-table:: Signals across the spine
   :header-rows: 1

   * - Cut (x, um)
     - Total
     - Request
     - Return (bank / top)
     - Drain (bank / top)
     - Commit
     - Scan
     - Clock
     - Other
   * - column 0 (49.4)
     - 711
     - 399
     - 2 / 155
     - 113 / 2
     - 2
     - 31
     - 2
     - 5
   * - channel 0/1 (103.4)
     - 1144
     - 429
     - 231 / 152
     - 263 / 7
     - 35
     - 15
     - 1
     - 11
   * - column 1 (157.4)
     - 1662
     - 406
     - 272 / 227
     - 374 / 92
     - 83
     - 28
     - 25
     - 155
   * - channel 1/2 (211.4)
     - 1585
     - 382
     - 357 / 91
     - 520 / 35
     - 23
     - 16
     - 21
     - 140
   * - column 2 (265.4)
     - 1711
     - 386
     - 461 / 0
     - 433 / 254
     - 30
     - 31
     - 38
     - 78
   * - channel 2/3 (319.4)
     - 1263
     - 379
     - 231 / 0
     - 263 / 216
     - 37
     - 20
     - 62
     - 55
   * - column 3 (373.4)
     - 798
     - 223
     - 232 / 0
     - 155 / 133
     - 34
     - 5
     - 4
     - 12
   * - plan
     - 900
     - 400
     - 160
     - 130
     - 100
     -
     -
     - 100

"Other" holds the reset, the port nets and the top's cells that no register names. The router's own guides give
the same picture (1,726 nets at x = 157 um and 1,740 at x = 265 um).

.. list-table:: Horizontal tracks at every cut (44.28 um spine)
   :header-rows: 1

   * - Layer
     - Tracks
     - Clear of the strap stacks
     - After the 0.20 adjustment
   * - M2
     - 1147
     - 990 (rails)
     - 792
   * - M4
     - 923
     - 767
     - 613
   * - M6
     - 692
     - 507
     - 405

The stacks cost M4 17% and M6 27% of their tracks, and the M6 reserve plays no part in the spine. If M2 is left at a
third for the spine cells' pins, as the plan assumes, a cut holds 264 + 613 + 405 = 1,282 signals. That is the
plan's 30 signals per um. Against the worst cut's 1,711 it gives 133%, in line with the router's 141%.

Every bank has 679 signal pins on M5 along its spine edge: 376 request, 117 return, 138 drain, 29 commit, 17 scan, the
clock and the reset. The vertical layers carry them into the banks with room to spare.

Cause
-----

The spine was sized for about 900 signals and carries up to 1,711. Capacity is as planned, and the request broadcast
crosses every cut once, about 380 signals, as the plan expects. The excess is the return and the drain. Each bank
has its own result and flush bus (117 bits) and its own drain response bus (138 bits), and each group merges at one
place. The result AND-OR and the flush registers sit around column 1, and the drain sequencer with its reorder slots
sits around column 2. So the middle of the spine carries the whole buses of three or four banks for each group (357 to
461 return, 433 to 520 drain), where the plan counted the merged widths (160 and 130). Column 2 also carries the drain
sequencer's own wiring (254). The overflow peaks there, at the cuts under the M7 straps.

We ruled out the other suspects:

* Bank pin order. The groups are interleaved along the bank edge, but the request count is the same at every cut,
  and the extra at the column centres comes from the return and drain logic placed there.
* Cell density. Placement leaves the spine rows 23.9% used (``2_place_func.rpt``).
* The adjustment. The overflow is against the adjusted capacity, so detailed routing can sometimes absorb it. That
  is how run 11 reached 0 violations. Run 9 stalled at about 538 in the same place.

Fix
---

The overflow ends only when the middle of the spine carries fewer signals or has more tracks. We tried both levers
with global route:

.. list-table:: Global-route overflow (tracks over the adjusted capacity)
   :header-rows: 1

   * - Run on run 11's database
     - M2
     - M4
     - M6
     - Total
     - Tightest area
   * - as run 11 (44.28 um spine)
     - 1607
     - 2072
     - 2417
     - 6169
     - 141%
   * - stacks from the rails to M7 on every other rail pair in the spine
     - (not split)
     -
     -
     - 2986
     - 116%
   * - spine 55.08 um, floorplan to clock tree rerun
     - 471
     - 785
     - 1169
     - 2551
     - 114%

Neither clears it. With the taller spine the rest (1,895 of 2,551 tracks) is at x 240 to 280 um, where the drain
sequencer's own wiring rose from 254 to 405 signals. The thinned stacks were a measurement only. They halve the
rails' feed points, and no IR analysis was run on them.

The fix that addresses the cause is in the return and drain structure. It changes the architecture, so it needs a review first:

* Return. OR each column's two banks in the spine below that column, and chain the AND-OR along the spine toward the
  West end. Each cut then carries the two result buses (156 bits) and the flush requests still on their way. Stage 6
  keeps its budget only if the chain stays within the 370 um crossing that the plan already times.
* Drain. Let the two banks of a column share one response bus, since the sequencer issues one drain a cycle.
  Responses of two banks can still meet in one cycle, so the bank must hold its response or the top needs a slot per
  column. With that, one response bus runs along the spine.

Until then, the spine must be sized to the measured demand. 1,711 signals at 29 per um need about 59 um of wire height.
With 13 um of rows the spine is about 72 um (die height about 266 um, up from 238.7). We did not test that height.

Overflow check in the flow
--------------------------

The router goes on after GRT-9010 whatever the count, and its ``grt::crowded``, ``grt::hopeless`` and
``grt::overflow_must_stop`` read 0 on this run. Two readings matched the GRT-9010 total on all three runs above
(6,169, 2,986 and 2,551), layer by layer for the first:

* The gcell grid in the database: the sum over every routing layer and gcell of usage above capacity
  (``[$block getGCellGrid]``, ``getCapacity`` and ``getUsage`` by layer and index). It reads in well under a minute.
* The congestion report: the sum of the ``congestion:N`` fields in ``-congestion_report_file``. The incremental
  route after repair rewrites that file, so it must be read straight after the first ``global_route``.

Not checked
-----------

The fix was not carried through detailed routing, timing or IR. The thinned stacks and the 55.08 um spine were runs
in a scratch folder and change nothing in the flow. The overflow after the incremental route (6,073 in run 11's
report) was not studied apart. We did not see whether the router writes a congestion report when the overflow is zero.
