Inshore-LSQ integration notes
=============================

Inshore-LSQ is a hard block, ``lsq_top``, placed once per core: eight hardened ``lsq_bank`` partitions in two rows
of four, with the top's logic in a 44 um spine between them (Inshore-LSQ plan, Floorplan). The chip sees one
rectangle of 422.712 x 238.680 um with its signal pins on all four edges and its supply on M9. The rules at the ports
are in the interface specification (doc/interface.rst). This page gives what is needed to place, clock, power, test
and time the block. It describes release 1.4, whose top is laid out again from sources that mend a core reset of one
cycle and a release squashed after the retire pointer reached it; its bank is release 1.3's layout, and both keep the
outline and pins of release 1.2. The figures below are those of the release 1.4 run (runs/release.rst) unless another
run is named; the bank's are the same as in 1.3.

Outline and pins
----------------

The block's origin is its lower left corner, and it has no keep-out beyond its outline. The signal pins are small
rectangles on the edge: 84 x 24 nm on M4 and 69 x 32 nm on M6 at the West and East edges, 32 x 70 nm on M7 at the
North and South edges. Each group below gives the span of its pin centres along the edge: y for the West and East
edges, x for the North and South edges. A group marked M4 and M6 alternates between the two layers.

.. list-table:: West: execute unit (M4 and M6, y in um)
   :header-rows: 1

   * - Ports
     - Span
   * - ``sd_data``, ``sd_be``, ``res0_data``, ``res1_data``, ``res0_hit``, ``res1_hit``
     - 97.2 to 132.1
   * - ``ld0_addr``, ``ld0_pc_hash``, ``ld0_dest``
     - 97.6 to 128.5
   * - ``ld1_addr``, ``ld1_pc_hash``, ``ld1_dest``
     - 113.6 to 135.9
   * - ``sd_valid``, ``sd_ready``, ``sd_rob_id``, ``st_*``, ``ld1_size``
     - 116.3 to 140.9
   * - ``resN_valid``, ``resN_replay``, ``resN_rob_id``, ``ldN_valid``, ``ldN_ready``, ``ldN_rob_id``, ``ld0_size``
     - 104.3 to 130.8
   * - ``st_acquire``, ``st_release``, ``ldN_lr``, ``ldN_acquire``
     - 140.8 to 141.4

.. list-table:: East: L1 (M4 and M6, y in um)
   :header-rows: 1

   * - Ports
     - Span
   * - ``drn_addr``, ``drn_data``, ``drn_be``, ``drn_kind``, ``drn_poison``
     - 98.4 to 135.2
   * - ``snp_addr``, ``snp_valid``, ``snp_ready``
     - 102.4 to 109.6
   * - ``drn_valid``, ``drn_ready``
     - 127.4 to 127.5
   * - ``ack_valid``, ``ack_ready``, ``ack_tag``, ``drn_tag``
     - 126.9 to 132.6

.. list-table:: North: reorder buffer (M7, x in um)
   :header-rows: 1

   * - Ports
     - Span
   * - ``rob_retire_ptr``, ``rob_squash_id``, ``rob_squash_valid``
     - 152.1 to 180.9
   * - ``fence_*``
     - 182.5 to 208.1
   * - ``core_clk``
     - 211.344
   * - ``flush_*``
     - 209.7 to 270.5

.. list-table:: South: ring, reset and test (M7, x in um)
   :header-rows: 1

   * - Ports
     - Span
   * - ``scan_in`` (68)
     - 62.3 to 328.5
   * - ``scan_out`` (68)
     - 94.2 to 360.4
   * - ``ring_in_*``
     - 189.8 to 206.7
   * - ``ring_out_*``
     - 208.5 to 225.4
   * - ``ring_clk``
     - 211.344
   * - ``ring_rst_n``, ``test_mode``, ``scan_en``, ``core_rst_n``
     - 227.3 to 232.9

The West and East pins sit between y = 97.2 and 141.4 um, which is the spine, so the core's execute unit and L1
should face the spine's ends. Every pin's exact place is in the LEF of the hand-off.

Release 1.3 keeps the outline and every pin of release 1.2, each on the same layer, at the same place and of the same
size, and the banks and their register files where 1.2 has them, so that 1.3 drops into the chip in place of 1.2.
The flow fixes each signal pin from a footprint file written from the 1.2 release layouts. ``make
footprint-lsq_bank`` and ``make footprint-lsq_top`` compare each level's LEF (the bank's abstract, the top's hand-off
LEF) and final DEF with that file. They fail on a pin that is missing, added, moved, resized or on another layer, on a
changed outline, and on a macro moved or turned. The check passes at both levels on the 1.2 layouts themselves (the
release 1.2 build, commit 12405fc) and on the release 1.3 and 1.4 layouts, with 681 pins and 3 register files in the bank and
918 pins and 8 banks at the top.

Clocks
------

``core_clk`` enters at the middle of the North edge and ``ring_clk`` at the middle of the South edge, both on M7 at
x = 211.344 um. Inside, ``core_clk`` runs to the spine's centre and along it to four taps, one for each bank column
(Inshore-LSQ plan, Clock tree). ``ring_clk`` drives only the ring node, and is asynchronous to ``core_clk``. In scan
shift, ``test_mode`` switches the ring node to ``core_clk``.

The port budgets count from the mean clock arrival at the block's registers, so the chip's tree must deliver the
pin early by the block's insertion delay. We give the insertion as sign-off's mean arrival: the midpoint of each
register's early and late derated arrival, averaged over the registers. Release 1.3 builds both trees again to a
budget of 330 ps at SS (Inshore-LSQ plan, Clock tree), so the insertion is about 94 ps shorter than in 1.2.

.. list-table:: Insertion delay from the clock pin, ps (``make clock-insertion-lsq_top clock-insertion-lsq_bank``)
   :header-rows: 1

   * - Clock, corner
     - Mean register arrival (sign-off)
     - Registers, earliest to latest
     - Release 1.2 mean
   * - ``core_clk``, SS
     - 305.3
     - 288.6 to 330.1
     - 406.8
   * - ``core_clk``, FF
     - 210.3
     - 199.7 to 228.8
     - 242.7
   * - ``ring_clk``, SS
     - 92.0
     -
     - 95.2
   * - ``ring_clk``, FF
     - 56.2
     -
     - 62.6
   * - a bank's ``core_clk``, from its own pin, SS
     - 160.5
     - 138.8 to 184.5
     - 203.0
   * - a bank's ``core_clk``, from its own pin, FF
     - 105.1
     - 87.1 to 122.6
     - 116.7

Use 305 ps at SS and 210 ps at FF as the latency of ``core_clk`` at the pin, and 92 ps and 56 ps for ``ring_clk``.
The figures are those of the release 1.4 run's sign-off (``clock_arrival_*``), and the spreads come from the insertion
check on the same layouts and parasitics. The views carry the clock insertion inside their port arcs, which the view
check holds to sign-off (runs/handoff.rst).

The top's tree reaches the eight bank clock pins within 2.8 ps of each other at SS, each four cells from the pin, and
each bank adds its own 160.5 ps to the mean of its registers.

.. list-table:: Bank clock pins, ps from the block's pin (midpoint of early and late, and offset from the eight pins'
   mean)
   :header-rows: 1

   * - Pin
     - SS
     - FF
   * - ``u_bank0/core_clk``
     - 162.4, -0.7
     - 118.2, -0.5
   * - ``u_bank1/core_clk``
     - 162.7, -0.5
     - 118.4, -0.3
   * - ``u_bank2/core_clk``
     - 165.2, +2.1
     - 120.3, +1.7
   * - ``u_bank3/core_clk``
     - 162.5, -0.6
     - 118.1, -0.6
   * - ``u_bank4/core_clk``
     - 162.5, -0.7
     - 118.2, -0.4
   * - ``u_bank5/core_clk``
     - 162.7, -0.4
     - 118.4, -0.3
   * - ``u_bank6/core_clk``
     - 164.4, +1.3
     - 119.6, +0.9
   * - ``u_bank7/core_clk``
     - 162.6, -0.5
     - 118.2, -0.5

Setup uncertainty is 26 ps on ``core_clk`` and 150 ps on ``ring_clk``, hold uncertainty 8 ps on both. The block's
timing was signed off with a BUFx4 driving each input, clocks included, and 10 fF on each output.

Resets
------

Each clock domain has its own synchronous, active-low reset, sampled on its own clock.

#. Drive ``core_rst_n`` low with ``core_clk`` running. Every ready output is low from the cycle after ``core_rst_n``
   is first sampled low. One sampled low cycle reaches every register, since the reset passes through one register in
   the top and one more in each bank; the top's own units stay in reset for both cycles, so that no work from before the
   reset crosses between the top and a bank after it.
#. Release ``core_rst_n``. The readies rise two cycles after the top's first reset register releases, once every bank
   has left reset, and the ports accept transfers from then on.
#. Drive ``ring_rst_n`` low for at least one ``ring_clk`` edge after power-up. The ring node then sends its cleared
   control word to the core side, which takes at most 80 core cycles after ``ring_rst_n`` rises. Until then forwarding
   and parity injection follow an undefined word.

From release 1.2 the core side's copy of the control word has no reset, so power-up follows an order: release
``ring_rst_n`` first, and keep ``core_rst_n`` low for at least 80 core cycles after ``ring_rst_n`` rises, until the
cleared word has crossed. Later core resets need no such wait. A core reset leaves the copy as it is, so every CTRL bit
(``forward_disable`` and ``drain_single`` among them) holds from the first cycle after it, and a CTRL write during a core
reset crosses as it would outside one.

The two resets are independent. A core reset empties the queues and the outstanding drains but keeps the ring
registers, and a ring reset clears the control word while core traffic goes on. The L1 must be reset with the core,
because no acknowledgement of a drain from before a core reset may arrive after it. The rules for each domain alone
are under Resets in doc/interface.rst.

Port budgets and contracts
--------------------------

Every output comes straight from a register, and every input goes straight into one. The budgets below are the
part of the cycle that belongs outside the block, counted from the mean clock arrival. They are the specification's
targets, and the hand-off SDC holds them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input budget (ps)
     - Output budget (ps)
   * - West: ``ld*``, ``st_*``, ``sd_*`` in; ``ldN_ready``, ``st_ready``, ``sd_ready``, ``res*`` out
     - 390
     - 390
   * - North: ``rob_*``, ``fence_*`` in; ``fence_ready``, ``flush_*`` out
     - 470
     - 435
   * - East: ``snp_*``
     - 350
     - 350
   * - East: ``drn_ready``, ``ack_*`` in; ``drn_*``, ``ack_ready`` out
     - 435
     - 435
   * - South: ``ring_*`` (on ``ring_clk``)
     - 2,000
     - 2,000
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``; ``scan_out``
     - 435
     - 435

The core's side must keep the contracts listed under Contracts on the neighbours in doc/interface.rst. The ones that
most affect integration are that the L1 sends a snoop for every line that leaves it, in the cycle in which the line
leaves, reads a load's data one to three cycles after the load's transfer, acknowledges every drain tag exactly once,
and is reset with the core, and that the ROB retires a store no earlier than 8 cycles after its ``st_`` transfer.

Power
-----

The block has one supply pair, VDD and VSS at 0.63 V (SS) to 0.77 V (FF). Inside, rails on M1 and M2 and straps on
M5 to M7 reach the cells and the banks' M6 supply pins, and an M8 and M9 mesh with straps every 12.5 um covers the die.
The 67 M9 straps (33 VDD, 34 VSS, 1.6 um wide, running the full height) are the block's supply pins. The chip must feed
them from bumps above, as the sign-off did:

* bump pads 50 um apart on each rail, the two rails offset by 25 um into a checkerboard;
* each pad 16 um wide over one M9 strap of its rail, with the current entering at five points along that strap.

The sign-off's feed points are generated from the routed top by ``make top-bumps`` into the bump table of the top's
sign-off configuration: 45 VDD and 32 VSS pads over the die. A chip bump map with a coarser pitch needs a new IR
analysis.

The specification allows 3% of static drop per rail, shared as 1% in each bank and 2% in the top, because the drops of
the two levels add. The bank read 0.64% of its 1% and the top 1.25% (8.72 mV, VSS; VDD 1.14%) of its 2% in the release
1.4 run, so the block as a whole stays under 1.9%. The top's worst VSS drop lies at the spine's western end and its worst
VDD drop at tap 3's buffer (1.90% in 1.3, at tap 1's register tree, and 1.51% in 1.2). Both figures rest on 1.5 mW for each register file and are estimates.

The top's sign-off power at TT over the bench's sustained workload is 127.1 mW, against 132.3 mW in 1.2, and most of the
saving is in the clock trees (4.18 of 5.22 mW). The eight banks take 112.1 mW of it and the 24 register files 62.7 mW,
or 7.84 mW a bank. Of each bank's 7.84 mW, 4.50 mW is the specification's assumed 1.5 mW per macro, so the register
files' figure is an estimate. The integration notes of release 1.2 gave the eight banks' whole 115.5 mW as the register
files' power, which in 1.2 was 62.77 mW (runs/recovery.rst).

.. list-table:: Power at TT, mW (``make power-groups-lsq_bank power-groups-lsq_top`` on the release 1.4 run)
   :header-rows: 1

   * - Group
     - A bank
     - The top's own cells
     - Whole block
     - Whole block, 1.2
   * - register files
     - 7.839
     -
     - 62.714
     - 62.767
   * - clock trees
     - 0.944
     - 2.453
     - 10.009
     - 14.192
   * - everything else
     - 5.227
     - 12.515
     - 54.344
     - 55.324
   * - total
     - 14.011
     - 14.968
     - 127.067
     - 132.283

The whole block's figures hold the 0.012 mW that the top's tree puts into the bank pins, which neither level's column
shows.

M6 tracks for the L1 buses
--------------------------

A third of the M6 tracks over every bank is kept free for the L1 buses that cross the array: bands of 3.84 um every
11.52 um (``m6_reserve_height`` and ``m6_reserve_period`` in the bank's settings), nine to a bank. Neither level
routes in them, and both LEFs leave them open. M6 runs horizontally, so a band carries horizontal tracks across a bank.

.. list-table:: Bands in the block (um)
   :header-rows: 1

   * - Bank row
     - Band bottoms (each 3.84 high)
     - x span
   * - lower (``u_bank0`` to ``u_bank3``, mirrored)
     - 1.20, 12.72, 24.24, 35.76, 47.28, 58.80, 70.32, 81.84, 93.36
     - 0 to 422.712, the whole die
   * - upper (``u_bank4`` to ``u_bank7``)
     - 141.48, 153.00, 164.52, 176.04, 187.56, 199.08, 210.60, 222.12, 233.64
     - the same

The top keeps the same band heights free of its signal wires across the whole die, in the 11.88 um channels between
the bank columns and in the margins beyond the outer banks too (since commit 150858c; the top of run 11 still had 246
M6 wire pieces in the channels' band heights). In each channel one VDD and VSS strap pair, at x = 104.7, 212.7 and
320.7 um, drops a stack from every rail to M7, and the stacks' M6 pads (0.52 um wide, one on each rail, 0.27 um apart)
sit inside the bands. The final database's bands therefore stop 0.2 um short of each such strap pair, and a bus that
crosses a channel must pass those pads on the M6 tracks between them.

Scan
----

Scan is full and mux-D, with 68 chains in all. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's four chains (1,185
to 1,186 flops each), and bits ``4+8b`` to ``11+8b`` carry the eight chains of bank b (671 flops each). In shift, hold
``scan_en`` and ``test_mode`` at 1 and clock ``core_clk`` at up to 100 MHz. ``test_mode`` gives the ring node
``core_clk``, so its flops shift too, and no chain ends on a ``ring_clk`` register. ``ring_clk`` may stop during shift.
The scan flops have only an inverted output, so a chain may invert from ``scan_in`` to ``scan_out``. The scan shift
check (``make scan-shift-lsq_top``) lists the length and the inversion of every chain, which test generation needs. In
functional mode hold ``scan_en`` and ``test_mode`` at 0.

The chain order of release 1.3 was new at both levels, and release 1.4's top is stitched again on its own placement, so
its chain order differs from 1.3's too; the bank's is 1.3's. The chains are stitched again on the new placement and once more
by clock leaf after the new trees, so the flops of each chain and their order differ from 1.2's, and its inversion
may too. Test patterns made for 1.2 do not apply. The ports and the number of chains are those of 1.2.

``scan_en`` may switch between shift and capture within one shift cycle. The shift mode times it with the tester's
2 ns at the pin, against the mean clock arrival, like every other test input: the paths from ``scan_en`` to every
scan-mux select and clock-gate test enable meet setup at SS and hold at FF at both levels and flat
(runs/scan_enable.rst). ``test_mode`` is held at 1 throughout a test. The spare flops are on no chain.

The test clock mux is one AO22 cell, not a glitch-free mux, and ``test_mode`` drives its select directly. Change
``test_mode`` only while both clocks are stopped, or while the whole block is in reset and its state does not
matter.

Spare cells
-----------

The block carries spare gates and flops for a functional fix that changes metal and vias only (Inshore-LSQ plan,
Spare cells). Each bank copy has nine clusters of 34 cells, and the top has one cluster of 66 cells beside each of
its five units. The tables give each cluster's centre, the median of its cells' centres, in the level's own
coordinates, and the extent of its cells' origins. A bank's lower-row copies are mirrored (MX), so their clusters
lie mirrored too. The figures come from ``make spares-lsq_bank`` and ``make spares-lsq_top`` on the release 1.3
layouts for the bank and on the release 1.4 layout for the top.

.. list-table:: Bank clusters (each holds 4 sdff, 2 each of nand2, nor2, and2, or2, xor2, aoi21, aoi22, oai21,
   oai22, ao22, inv2, inv4, buf2 and buf4, and 2 tielo)
   :header-rows: 1

   * - Cluster
     - Centre x (um)
     - Centre y (um)
     - Extent (um)
   * - c0
     - 15.34
     - 16.88
     - 4.5 x 1.6
   * - c1
     - 43.93
     - 16.88
     - 4.3 x 1.4
   * - c2
     - 72.52
     - 16.88
     - 4.5 x 1.6
   * - c3
     - 15.39
     - 48.20
     - 4.8 x 1.9
   * - c4
     - 43.93
     - 48.20
     - 4.0 x 1.1
   * - c5
     - 72.55
     - 48.47
     - 4.2 x 1.6
   * - c6
     - 15.53
     - 79.52
     - 4.3 x 1.6
   * - c7
     - 44.01
     - 79.52
     - 4.5 x 1.6
   * - c8
     - 72.63
     - 79.52
     - 4.5 x 1.6

.. list-table:: Top clusters (each holds 6 sdff, 4 each of nand2, nor2, and2, or2, xor2, aoi21, aoi22, oai21,
   oai22, ao22, inv2, inv4, buf2 and buf4, and 4 tielo)
   :header-rows: 1

   * - Cluster
     - Beside
     - Centre x (um)
     - Centre y (um)
     - Extent (um)
     - Flop clock
   * - steer
     - ``u_steer``
     - 30.70
     - 126.22
     - 4.4 x 2.7
     - ``core_clk``
   * - return
     - ``u_return``
     - 118.53
     - 110.03
     - 5.2 x 3.2
     - ``core_clk``
   * - fence_tracker
     - ``u_fence_tracker``
     - 136.24
     - 126.22
     - 5.1 x 3.2
     - ``core_clk``
   * - ring_node
     - ``u_ring_node``
     - 208.84
     - 105.17
     - 4.5 x 2.7
     - ``ring_clk`` (ring node clock mux)
   * - drain_seq
     - ``u_drain_seq``
     - 269.30
     - 112.45
     - 5.3 x 3.5
     - ``core_clk``

An ECO that uses spares works on the final database of its level. It picks spares of the nearest cluster, clears
dont_touch on the gates it takes, disconnects their inputs from the tie nets and connects them to the fix's nets,
connects their outputs, and routes the changed nets again on the existing placement (global routing in incremental
mode, the old wires of each changed net removed, then detailed routing). A tie cell whose loads are all taken can
stay in place. For a new register, take a spare flop and a spare AND2 of the same cluster: the AND2 joins the
data with the unit's synchronous reset, as synthesis builds every reset register of the design. The flop is
already on a clock leaf, so only its D and QN are wired, and its SI and SE stay tied, which leaves it off the scan
chains. Every spare flop has only an inverted output (QN), so a fix may need a spare inverter as well. An ECO that
needs a MUX2 uses an AO22 with a spare inverter on the select.

After such an ECO, the level's equivalence, timing and layout checks run again on the new database, and
``make spares-lsq_bank`` or ``make spares-lsq_top`` will report the used spares as connected. Those must then be
taken out of the level's spare settings, so that the check describes what is left.

Release 1.3 is a new layout, so its spares are placed afresh at both levels and none is in use. The 22 spares of the 1.1
top that ECO 1 used belong to release 1.2, whose layout still holds them (Inshore-LSQ plan, ECO 1). In 1.3 the ECO's
logic comes from the RTL, and the top again holds all 330 spares (1.12% of its cells in 1.4), 66 in each cluster. Each bank
copy holds its 306 (0.94%).

Hand-off views
--------------

``make handoff`` writes one folder for each level into ``build/handoff/``, each with a manifest of every file, its
source, the stage, the commit and the corners. The bank's folder also holds the macro-set script, the register file's
views that it writes, and the rebank note (doc/rebank.rst).

Release 1.4 delivers ``lsq_bank`` in ``build/handoff/lsq_bank/`` and ``lsq_top`` in ``build/handoff/lsq_top/``. The
top is a new layout, so every file of its folder replaces the 1.3 version; the bank's files are 1.3's layout. ``make handoff`` also runs the footprint
checks of both levels, and fails if a pin, the outline or a macro place differs from 1.2's.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Corner or mode
   * - ``LEVEL.odb``, ``LEVEL.def``
     - the signed-off layout, for an ECO or a flat analysis
     -
   * - ``LEVEL.gds``
     - the chip's stream-out, DRC and LVS
     -
   * - ``LEVEL.lef``
     - floorplan and routing at the chip
     -
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - chip synthesis and timing: setup at slow, hold at fast
     - SS, FF
   * - ``LEVEL_typical.lib``
     - power estimates
     - TT
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - gate-level simulation, LVS (with supplies), flat timing
     -
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - flat timing with the netlist; sign-off's own extraction of the final layout (runs/handoff.rst)
     - SS, FF, TT (the same RC, since the kit has one set)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the block's own timing, as signed off
     - func, shift

The top's LEF closes M1 to M7 over the whole block, except a strip as deep as the pins along each edge that carries
pins on that layer and the M6 bands above. M8 is closed where the mesh straps lie, and M9 carries only the supply
pins. The bank's LEF is the one the top is built on.

The views are written in the functional mode and judged against the functional sign-off, port by port, at SS and FF
(``make view-check-lsq_bank view-check-lsq_top``). In the release 1.4 run no port of either level's views was more than
0.4 ps optimistic (the top's ``scan_out[61]``, output hold at SS), and none more than 11.7 ps pessimistic (the top's
``ring_out_ready`` at SS), so the chip can take them as they are, with no margin of its own at the block's ports. The
check holds them at the SDC's drivers (BUFx4) and loads (10 fF); other drivers and loads rely on the tables' slopes,
which were not compared.

The top's views hold ``scan_en`` and ``test_mode`` at 0. In shift, ``test_mode`` moves the ring node onto ``core_clk``
and ``scan_en`` switches every chain, and neither is in the top's views, so they must not be used to time scan shift.
Time the block in shift from its netlist and parasitics (``lsq_top.v`` and ``lsq_top_slow.spef`` or
``lsq_top_fast.spef``) under ``lsq_top_shift.sdc``, with the bank's views for the eight banks, as the block's own
sign-off does. The bank's views can be used there because they are written with ``scan_en`` free, and so hold the arcs
of ``scan_en``, ``scan_in`` and ``scan_out``, and none of their arcs depends on the clock period. Against the bank's own
shift-mode sign-off they agreed within 0.2 ps at every port, at SS and FF, when that was compared on the release 1.1
bank. The view check of 1.3 compares the functional mode only.

The SDC files source the sign-off's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets each
budget against the mean arrival at the registers. Without it, give each ``set_input_delay`` and
``set_output_delay`` a ``-clock`` and a clock latency equal to the insertion above.

The register file's view
------------------------

The 24 ``fakeregfile_32x46`` macros have one Liberty view, typical (0.7 V, 25 C), and no layout in the kit.
Everything that passes through them therefore rests on that view: they are timed with a 10% derate at every corner,
their power is taken as 1.5 mW each for the IR analysis, and the block's slow and fast views inherit the typical
macro arcs inside their own. The paths from and into the macros (the bank's stage 4 and 5, and the store-data read
for drains) and the IR figures above are estimates. In the GDS the macros are empty cells, so the chip's DRC and LVS
of the block do not cover them. A real memory release needs its own views, after which the bank must be timed again.

Changes from release 1.3
------------------------

Release 1.4 takes the place of 1.3 in the chip with no change to the floorplan, the outline, the pins or the bank.
At the ports, a core reset of one cycle now empties the block as a longer one does, and a squash kills the ordering
record of a release that the retire pointer has reached (doc/interface.rst, Resets and Flows that meet).

.. list-table::
   :header-rows: 1

   * - What
     - Release 1.3
     - Release 1.4
   * - views of ``lsq_top`` (database, GDS, LEF, Liberty, netlists, SPEF)
     - the 1.3 top
     - laid out again; the LEF pins are 1.2's
   * - views of ``lsq_bank``
     - the 1.3 bank
     - the same layout
   * - ``core_clk`` insertion, SS and FF
     - 312.8 and 215.1 ps
     - 305.3 and 210.3 ps
   * - ``ring_clk`` insertion, SS and FF
     - 103.3 and 63.6 ps
     - 92.0 and 56.2 ps
   * - bank clock pins at SS
     - 160.3 to 166.7 ps
     - 162.4 to 165.2 ps
   * - the top's scan chains
     - 1,185 to 1,186 flops
     - the same lengths, a new order
   * - power at TT
     - 127.6 mW
     - 127.1 mW
   * - static IR drop at the top
     - 1.90%
     - 1.25%

Changes from release 1.2
------------------------

Release 1.3 takes the place of 1.2 in the chip with no change to the floorplan. The outline, every pin's place, layer
and size, and the places of the banks and the register files are those of 1.2. ``make footprint-lsq_bank`` and ``make
footprint-lsq_top`` hold both levels' LEF and final DEF to the footprint files written from the 1.2 release layouts,
and they pass on the release 1.3 layouts (681 pins and 3 register files in the bank, 918 pins and 8 banks at the top).
The function is that of 1.2, since the sources now hold ECO 1.

.. list-table::
   :header-rows: 1

   * - What
     - Release 1.2
     - Release 1.3
   * - views (database, GDS, LEF, Liberty, netlists, SPEF)
     - the 1.1 bank and the 1.1 top after ECO 1
     - both levels laid out again; the LEF pins are 1.2's
   * - ``core_clk`` insertion, SS and FF
     - 406.8 and 242.7 ps
     - 312.8 and 215.1 ps
   * - ``ring_clk`` insertion, SS and FF
     - 95.2 and 62.6 ps
     - 103.3 and 63.6 ps
   * - bank clock pins at SS
     - 208.2 to 243.0 ps
     - 160.3 to 166.7 ps
   * - scan chains
     - 1.1's order, with ECO 1's four flops
     - stitched again, new order and lengths of 1,185 to 1,186 at the top
   * - power at TT
     - 132.3 mW
     - 127.6 mW
   * - static IR drop at the top
     - 1.51%
     - 1.90%
   * - spares
     - 308 at the top, 22 used by ECO 1
     - all 330 at the top, unused
