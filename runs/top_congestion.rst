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

The first analysis above tried the two levers on run 11's database with global route alone:

.. list-table:: Global-route overflow on run 11's database (tracks over the adjusted capacity)
   :header-rows: 1

   * - Trial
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

A taller spine breaks the RTL-freeze outline (die_area_um2 at most 101,500 um2), and merging the return and drain
buses along the spine changes the architecture after the freeze. The flow took the stacks and the share held back
instead, and the cell density where the overflow was left:

* A spine rail keeps its stack to M7 at every other strap pair, staggered between neighbouring rails, so each rail is
  still fed every 21.6 um (``flow/top/pdn.tcl``, commits 85236c9, 0f74ef4, 2df9d04). Rails in the channels, the
  margins and the spine's rows inside the banks' halo are a strap pitch or two long and keep every stack. A first
  version thinned those too, and a sign-off grid check found 1,702 VDD and 1,672 VSS pins cut off, then 172 on the
  halo rows.
* The rest of the overflow sat where pins crowd M2 and M3: the drain sequencer's response select around x 240 um and
  the West port registers. Placement keeps a site free on each side of every cell (``place_padding``), which took
  the global-route overflow on the placement of run 14 from 236 to 154 tracks, and placement setup from +28.1 to
  +45.1 ps. Routability-driven placement from global routes gave 209.
* Global routing held back 20% of every layer for detailed routing. Run 11 ended 6,169 tracks over that and detailed
  routing still left no violation, so the share was more than it needed. The top now holds back nothing on M2 to M6
  and keeps the 20% on M7. On the padded placement after the tree, 5% on M2 and M3 left 53 tracks and nothing left 1.

.. list-table:: Global routing of the top by run (runs/top_route.rst)
   :header-rows: 1

   * - Run
     - Change
     - First route
     - After repair
     - Detailed routing
   * - 11
     - as before
     - 6,169 tracks over
     - 6,073 over (report)
     - 0 violations
   * - 13
     - thinned stacks, 0.15 on M2 and M3, 0.05 on M4 and M6
     - 412 over, stopped
     -
     -
   * - 14
     - 0.10 on M2 and M3
     - 170 over, stopped
     -
     -
   * - 15
     - padding, nothing held back on M2 to M6 but 5% on M5
     - none
     - none
     - 0 violations
   * - 16
     - as 15 after the scan fix
     - 4 over on M5, stopped
     -
     -
   * - 17 to 21
     - nothing held back on M5 either
     - none
     - none
     - 0 violations

The thinned stacks feed the spine's rails at half the points. The IR drop of the layout of the closure is in
runs/top_signoff.rst.

Overflow check in the flow
--------------------------

The router goes on after GRT-9010 whatever the count, and its ``grt::crowded``, ``grt::hopeless`` and
``grt::overflow_must_stop`` read 0 on run 11. The congestion report lists every gcell over its adjusted capacity, and
``flow/common/overflow.tcl`` stops the flow when it lists one, after the first route and after the repair's
incremental route, at both levels (commits 18324c8 and 85236c9). The router writes no report when nothing is over,
which the check takes as no overflow (the bank's route log: ``route: global route first ends without overflow``). It
stopped runs 13, 14 and 16.

Not checked
-----------

Merging the return and drain buses along the spine, which would remove the cause rather than make room for it, was
not tried: it changes the architecture after the RTL freeze. The gcell-grid reading of the overflow was not used.
