Top buffers, run 11
===================

The routed top of run 11 holds 45,433 cells, of which 27,028 are buffers. The top's own logic is about 22,000 cells,
so we wanted to know which step put each buffer in, on which nets, and what in the flow makes the large classes.
Every figure here is from run 11's stage databases, or from trials that started from them. The "after" column is
left for the run that takes up the fixes.

Classification
--------------

``flow/top/buffer_report.tcl`` reads a stage database of the top in the environment of the stages behind the clock
tree (``top_timed_env`` in ``flow/top/top.mk``, with ``IN_DB`` set to the database), for example::

    <top_timed_env> IN_DB=build/lsq_top/6_eco.odb laypnr -no_init -no_splash -threads 4 -exit flow/top/buffer_report.tcl

A session holds one database, so the earlier stages are read from the DEF that each stage writes beside its
database. The step that inserted a buffer is told by its name and by the first stage whose DEF contains it.

.. list-table::
   :header-rows: 1

   * - Name
     - First stage
     - Step
   * - ``input*``, ``output*``
     - placement
     - port buffers (``buffer_ports``)
   * - ``scan_out_buffer_*``
     - stitching
     - scan
   * - ``clkbuf*``, ``clock_*``
     - clock tree
     - clock tree, trunk and delay cells
   * - ``load_slew*``, ``max_length*``, ``wire*``
     - any
     - design repair (slew, capacitance, fanout, length)
   * - ``rebuffer*``, ``remap*``
     - any but placement
     - setup repair
   * - ``rebuffer*``
     - placement
     - design repair in timing-driven global placement if numbered below the stage's first port or repair buffer,
       else setup repair
   * - ``hold*``
     - any
     - hold repair

The counter of new instance names only grows within and across stages, which is how the placer's buffers are told
from those of the setup repair that follows it in ``place.tcl``. The net group follows the tree that a buffer sits
in: its driver behind any added buffers, and the loads that it reaches through added buffers. A tree on a clock net
or a register's clock pin is a clock tree. Scan inputs, scan enables and scan ports make the scan group, unless the
same buffer also reaches functional loads. Then come the drain path (``u_drain_seq``, ``drn_*``, ``ack_*``, the
banks' ``drs_*`` and ``drq_*``), the result return (any other bank output), the request broadcast (any other bank
input), the ports, and the top's own register-to-register logic. The script stops with an error on a buffer whose
name or net fits none of these, and on a missing stage DEF. Both were seen to fail once (a buffer renamed in a
scratch copy of the database, and a stage DEF taken away), and the run on the unchanged databases took 7 s.

Inverters of the netlist (2,239) are not counted. The flow added 27,069 cells, the 27,028 buffers and 41 inverters
from rebuilt logic.

Run 11, by step and net group (cells)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Scan
     - Request broadcast
     - Result return
     - Drain
     - Ports
     - Top logic
     - Total
   * - Port buffers
     - 0
     - 27
     - 0
     - 0
     - 137
     - 563
     - 0
     - 727
   * - Scan out buffer
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1
   * - Clock tree
     - 871
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 871
   * - Design repair, timing-driven placement
     - 0
     - 489
     - 1,562
     - 718
     - 1,305
     - 76
     - 1,332
     - 5,482
   * - Design repair, placement
     - 0
     - 13
     - 513
     - 142
     - 148
     - 0
     - 13
     - 829
   * - Setup repair, placement
     - 0
     - 85
     - 45
     - 59
     - 265
     - 14
     - 151
     - 619
   * - Setup repair, clock tree stage
     - 0
     - 1
     - 26
     - 0
     - 29
     - 0
     - 26
     - 82
   * - Hold repair, clock tree stage
     - 0
     - 1,793
     - 0
     - 0
     - 13
     - 1,002
     - 28
     - 2,836
   * - Design repair, global route
     - 0
     - 835
     - 2,576
     - 2,456
     - 4,202
     - 900
     - 3,244
     - 14,213
   * - Setup repair, global route
     - 0
     - 51
     - 37
     - 6
     - 12
     - 25
     - 62
     - 193
   * - Hold repair, global route
     - 0
     - 670
     - 0
     - 134
     - 171
     - 25
     - 42
     - 1,042
   * - Design repair, routed
     - 0
     - 0
     - 152
     - 2
     - 11
     - 3
     - 0
     - 168
   * - Setup repair, routed
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 5
     - 6
   * - Total
     - 871
     - 3,964
     - 4,912
     - 3,517
     - 6,293
     - 2,608
     - 4,904
     - 27,069

Before and after, by step
-------------------------

Leakage is the slow corner's (SS, 100 C), from the Liberty of each cell.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells, run 11
     - Area (um2), run 11
     - Leakage (uW), run 11
     - Cells, run 21
   * - Port buffers
     - 727
     - 54.5
     - 8.8
     - 785
   * - Scan out buffer
     - 1
     - 0.1
     - 0.0
     - 4
   * - Clock tree
     - 871
     - 215.7
     - 273.1
     - 851
   * - Design repair, timing-driven placement
     - 5,482
     - 521.4
     - 358.6
     - 6,303
   * - Design repair, placement
     - 829
     - 85.7
     - 71.5
     - 1,087
   * - Setup repair, all stages
     - 900
     - 86.9
     - 72.7
     - 825
   * - Hold repair, clock tree stage
     - 2,836
     - 239.3
     - 3.5
     - 1,310
   * - Design repair, global route
     - 14,213
     - 1,304.2
     - 491.6
     - 1
   * - Hold repair, global route
     - 1,042
     - 81.4
     - 1.4
     - 954
   * - Design repair, routed
     - 168
     - 15.2
     - 0.3
     - 0 (and 4 in the tree stage's design repair, 247 in the ECO's hold repair)
   * - Total
     - 27,069
     - 2,604.3
     - 1,281.4
     - 12,371

Design repair on global routes
------------------------------

Half of the buffers come from the one ``repair_design`` in ``route.tcl``. Before it ran, no net broke a slew,
capacitance or fanout limit (``report_check_types -max_slew -max_capacitance -max_fanout -violators`` on the global
routes of ``3_cts.odb`` printed nothing). The router's repair cures crosstalk on its own, on nets into or over the
hardened banks, and aims those at a far sharper edge than the library's 320 ps limit::

    [INFO RSZ-9972] Found 11964 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 17663 buffers in 15015 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.263. ...

No target of the specification and no sign-off check asks for this. The buffers are spaced far closer than the
wires need. On the broadcast nets the median distance from a buffer to its driver is 36 um (result return 25 um,
drain 23 um). For a BUFx4f at the slow corner (intrinsic delay 22.5 ps, drive 1.28 kohm, input 0.98 fF) the
delay-optimal spacing sqrt(2 (d + R C) / (r c)) with the kit's layer values for the signal layers of
``settings.tcl`` is 111 um on M4, 151 um on M6 and 161 um on M7. The slew limit alone would allow about 580 um of
M4. The bank inputs now see a median slew of 10.8 ps (39.7 ps at most). The repair also cost
timing, since setup WNS on global routes went from -90 to -472 ps, and the setup repair then took 4,825 buffers out
again.

We propose ``set_signoff_parts -noise_cures 0`` once in ``place.tcl``, ahead of the first repair. The setting is kept
in the database, so the clock tree, route, final and ECO stages follow it. A trial on ``3_cts.odb`` ran the global
route and the route stage's three repairs both ways, each from the same state:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers added by repair_design
     - Buffers and inverters after hold repair
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
   * - As in run 11
     - 17,121
     - 28,882
     - -29.4 / -529
     - +10.2
   * - ``-noise_cures 0``
     - 2
     - 16,562
     - -37.4 / -1,643
     - +10.2

This removes 12,320 cells, but at this stage it does not come free. Setup is 8 ps worse, because some of the long
broadcast and return nets had got useful repeaters by chance. These paths are left to the setup repair on global
routes and on extracted wires, which the trial did not run, so the next run must show that the final WNS holds.

Design repair in placement
--------------------------

``global_placement -timing_driven`` keeps the buffers of its own repair passes (GPL-1013, +30.9% of cell area),
named like setup repair's. They are not wasted. With ``-keep_resize_below_overflow 0`` the placer adds none, and
``repair_design`` then finds 1,434 slew and 409 capacitance violations and 2,402 long wires, and adds 6,142 buffers
itself. The stage ended with 10,063 buffers and inverters against 11,691, and setup WNS at -18.3 ps against -8.6 ps
(slow corner, ideal clocks). We do not propose to change the placer. These buffers serve the broadcast and drain nets
that span the 423 um die, and their spacing (36 um median on the broadcast) follows the single wire value that
placement estimates use (``set_wire_rc -signal``, 32 ohm/um and 0.17 fF/um, for which the delay-optimal spacing is
92 um). The router then lays the signal nets 30% on M4, 20% on M2, 17% on M6 and 6% on M7, and the nets behind the
global route's repair buffers much the same. Estimating long nets with M6 values, or keeping them there, could
roughly halve these repeaters, but that was not tried.

Hold repair on scan links
-------------------------

Of 2,836 hold buffers at the clock tree stage, 1,793 are on scan links, and 670 more come at global route. The top's
chains are stitched by location after the first global placement, and nothing restitches them once the tree
stands. A link between two registers on different clock trees (different taps, clock gates or the ring node's mux)
loses the credit for common clock path, and the early and late derates on some 240 ps of tree then make hold fail.

=============================================== ====== ================ ============
Link                                            Links  Links with hold  Hold buffers
=============================================== ====== ================ ============
Same leaf net                                   1,990  0                0
Same tap tree, different leaves                 435    56               71
Different trees                                 2,308  1,934            2,392
=============================================== ====== ================ ============

A typical link runs from ``u_drain_seq.g_queue[57].entry_bank[0]`` to ``u_drain_seq.g_queue[71].entry_bank[2]``,
behind two entry clock gates. At the fast corner the capture clock comes at 277.1 ps and the launch at 242.2 ps, the
common path gives 16.2 ps back, and 8 ps of uncertainty and 4.1 ps of library hold remain. The link now carries two
hold buffers and 34.7 ps of slack.

The bank's ``cts.tcl`` already restitches its chains leaf by leaf with ``restitch_scan_chains_by_clock``. We propose
the same in the top's ``cts.tcl`` once the trees stand, before the repairs, with the chain rules of
``global_scan.tcl`` applied again (no chain starts or ends on a ``ring_clk`` register or ends on a synchronizer's
first stage). The scan output buffers must then be kept with ``set_dont_touch`` from stitching on, since the setup
repair in placement removed three of the four (only ``scan_out_buffer_scan_out_0`` is left), and the restitch looks
them up by name. Our trial of it on ``3_cts.odb`` stopped there with an error. The 4,737 scan registers hang from 582
leaf nets, so the restitched chains have at most about 585 links between leaves. At run 11's rate of one hold buffer
per link between trees, that is about 600 hold buffers in place of 2,463. This is an estimate. Scan links are timed
for setup only in the shift mode at 100 MHz, so the change costs no functional setup.

Hold repair on port paths
-------------------------

The ports group takes 1,002 hold buffers at the clock tree stage. The input delays are referenced to one register's
clock pin (``at_mean_arrival``), and a port path gets no credit for common clock path against its capture register.
On ``fence_rob_id[7]`` to ``u_fence_tracker.record_rob_id[7]``, the reference arrives at 240.5 ps early and the
capture clock at 280.0 ps late (fast corner). With 8 ps of uncertainty and 6.8 ps of library hold, the path must take
54 ps. Sign-off times the same constraints, so these buffers are needed and we propose no change. A lower hold margin
saves little. Repairing hold on ``3_cts.odb`` with all hold buffers removed gave 2,867 buffers at the flow's 10 ps
margin and 2,682 at 3 ps (hold WNS +6.3 ps, setup unchanged).

Smaller classes
---------------

The 871 clock tree cells are the trunk and delay cells (14), the trees below the four taps, and one tree for each of
the 311 clock gates, most of which drive three registers through one buffer. They were not looked at further. No
hold buffer sits on a broadcast net, so the banks' clock pins arrive where their tap's registers do.

``buffer_ports`` puts a buffer on each of the 727 ports that keep one. In a placement trial without it (and without
the placer's repair), setup WNS was +8.7 ps against -18.3 ps, and hold at -8.6 ps was left for the clock tree stage
to mend. Taking ``buffer_ports`` out of ``place.tcl`` looks worth a run, but the trial only reaches placement.

Setup repair adds 900 cells over all stages, which is what the missed paths need.

What was not run
----------------

No fix was taken through the whole flow, and no sign-off check was run. The trials ran on run 11's databases in
scratch sessions of the layout tool, with the route stage's repairs but without the final and ECO stages, and their
scripts are not kept. The restitch trial failed as described, so its figure is an estimate. Leakage comes from each
cell's Liberty at the slow corner and does not depend on activity.

Outcome
-------

Two fixes went into the flow (commits c2a7ef2, f0a8d43 and 85236c9). The crosstalk cures are off from the routing
stage on (``tools/pnr_setup.tcl``). Turned off from placement on, as first proposed, the spine's long nets lost 7,800
repeaters and setup at placement fell from +39 to -48 ps, so placement keeps them. The chains are stitched again leaf
by leaf once the tree stands, with the chain-end rules in ``flow/top/scan_order.tcl``, and the scan output buffers
are kept with ``set_dont_touch``. A register counts as a ring register by the tree behind the ring clock mux. The
first version looked at the mux's own net, which the tree had replaced, so one chain started on a ring register and
the scan input's path missed by 208 ps at the tree stage of run 15.

``make top-buffers`` on run 21, the layout of the closure (runs/release.rst):

.. code-block:: text

   step                                           clock        scan request bro result retu       drain       ports   top logic       total
   port buffers                                       0          59           0           0         136         590           0         785
   clock tree                                       851           0           0           0           0           0           0         851
   design repair, timing-driven placement             0         467        2114         795        1457          94        1376        6303
   design repair, placement                           0          12         686         169         196           0          24        1087
   setup repair, placement                            0          82          77          72         280          14         174         699
   setup repair, cts                                  0          25          28           0           8           0          65         126
   hold repair, cts                                   0         273           0           0          27         997          13        1310
   design repair, global route                        0           0           0           1           0           0           0           1
   hold repair, global route                          0         150           0         228         300         203          73         954
   hold repair, routed                                0         101           0           0          16         120          10         247
   total                                            851        1176        2905        1265        2420        2018        1736       12371
   buffers: 12371 added by the flow, 2242 from the netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 21
   * - Routed cells
     - 45,433
     - 30,703
   * - Buffers and inverters the flow added
     - 27,069
     - 12,371
   * - Their area (um2)
     - 2,604.3
     - 1,316.0
   * - Their leakage at SS (mW)
     - 1.28
     - 0.61
   * - Hold buffers on scan links
     - 2,463
     - 524
   * - Setup and hold at sign-off
     - see runs/top_signoff.rst, third run
     - see runs/release.rst

The port buffers and the hold buffers on port paths stay, for the reasons above. Taking ``buffer_ports`` out was not
tried.
