Inshore-LSQ integration notes
=============================

Inshore-LSQ is a hard block, ``lsq_top``, placed once per core: eight hardened ``lsq_bank`` partitions in two rows
of four, with the top's logic in a 44 um spine between them (Inshore-LSQ plan, Floorplan). The chip sees one
rectangle of 422.712 x 238.680 um with its signal pins on all four edges and its supply on M9. The rules at the ports
are in the interface specification (doc/interface.rst). This page gives what is needed to place, clock, power, test
and time the block. Unless a run is named, the layout figures come from the run-11 top of runs/top_route.rst and the
sign-off figures from the top's third whole run in runs/top_signoff.rst.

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
     - 97.2 to 114.2
   * - ``ld0_addr``, ``ld0_pc_hash``, ``ld0_dest``
     - 110.5 to 137.2
   * - ``ld1_addr``, ``ld1_pc_hash``, ``ld1_dest``
     - 114.9 to 130.5
   * - ``sd_valid``, ``sd_ready``, ``sd_rob_id``, ``st_*``, ``ld1_size``
     - 117.7 to 125.9
   * - ``resN_valid``, ``resN_replay``, ``resN_rob_id``, ``ldN_valid``, ``ldN_ready``, ``ldN_rob_id``, ``ld0_size``
     - 125.3 to 134.4
   * - ``st_acquire``, ``st_release``, ``ldN_lr``, ``ldN_acquire``
     - 140.7 to 141.4

.. list-table:: East: L1 (M4 and M6, y in um)
   :header-rows: 1

   * - Ports
     - Span
   * - ``drn_addr``, ``drn_data``, ``drn_be``, ``drn_kind``, ``drn_poison``
     - 98.3 to 136.5
   * - ``snp_addr``, ``snp_valid``, ``snp_ready``
     - 102.7 to 108.8
   * - ``drn_valid``, ``drn_ready``
     - 128.1 to 128.2
   * - ``ack_valid``, ``ack_ready``, ``ack_tag``, ``drn_tag``
     - 132.2 to 136.1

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

The West and East pins sit between y = 97.2 and 141.5 um, which is the spine, so the core's execute unit and L1
should face the spine's ends. Every pin's exact place is in the LEF of the hand-off.

Clocks
------

``core_clk`` enters at the middle of the North edge and ``ring_clk`` at the middle of the South edge, both on M7 at
x = 211.344 um. Inside, ``core_clk`` runs to the spine's centre and along it to four taps, one for each bank column
(Inshore-LSQ plan, Clock tree). ``ring_clk`` drives only the ring node, and is asynchronous to ``core_clk``. In scan
shift, ``test_mode`` switches the ring node to ``core_clk``.

The port budgets count from the mean clock arrival at the block's registers, so the chip's tree must deliver the
pin early by the block's insertion delay. We give the insertion as the sign-off's mean arrival, and the views carry it
as their clock tree paths.

.. list-table:: Insertion delay from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival (sign-off)
     - Register spread (clock report)
     - View's clock tree path, latest
   * - ``core_clk``
     - SS
     - 415.9
     - 405 to 441
     - (runs/handoff.rst)
   * - ``core_clk``
     - FF
     - 247.6
     - 237 to 258
     - (runs/handoff.rst)
   * - ``ring_clk``
     - SS
     - 67.9
     -
     -
   * - ``ring_clk``
     - FF
     - 42.8
     -
     -

The mean register arrivals are the release run's (runs/release.rst), and the register spread is from
``build/lsq_top/reports/6_eco_clock.rpt`` of the same layout. Use 416 ps at SS and 248 ps at FF as the latency of
``core_clk`` at the pin, and 68 ps and 43 ps for ``ring_clk``. The banks' clock pins are reached 207 to 239 ps after
the block's pin at SS, and each bank adds 187 ps of its own to the mean of its registers (the view's ``.clock`` file).
The views' clock tree paths of run 11 are compared with sign-off in runs/handoff.rst; those of the release layout
were not compared.

Setup uncertainty is 26 ps on ``core_clk`` and 150 ps on ``ring_clk``, hold uncertainty 8 ps on both. The block's
timing was signed off with a BUFx4 driving each input, clocks included, and 10 fF on each output.

Resets
------

Each clock domain has its own synchronous, active-low reset, sampled on its own clock.

#. Drive ``core_rst_n`` low with ``core_clk`` running. Every ready output is low from the cycle after ``core_rst_n``
   is first sampled low. One sampled low cycle reaches every register, since the reset passes through one register in
   the top and one more in each bank.
#. Release ``core_rst_n``. The readies rise two cycles after the top's first reset register releases, once every bank
   has left reset, and the ports accept transfers from then on.
#. Drive ``ring_rst_n`` low for at least one ``ring_clk`` edge after power-up. The ring node then sends its cleared
   control word to the core side, which takes at most 80 core cycles after ``ring_rst_n`` rises. Until then forwarding
   and parity injection follow an undefined word.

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
most affect integration are that the L1 sends a snoop for every line that leaves it, acknowledges every drain tag
exactly once, and is reset with the core, and that the ROB retires a store no earlier than 8 cycles after its
``st_`` transfer.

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
the two levels add. The bank read 0.65% of its 1% and the top 1.59% (11.1 mV) of its 2% in the release run
(runs/release.rst), so the block as a whole stays under 2.3%. Both rest on 1.5 mW
for each register file and are estimates. The top's sign-off power is 133.7 mW over the bench's sustained workload,
most of it in the 24 register files (runs/top_signoff.rst, third run).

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

Scan is full and mux-D, with 68 chains in all. ``scan_in[3:0]`` and ``scan_out[3:0]`` are the top's four chains (1,184
to 1,185 flops each), and bits ``4+8b`` to ``11+8b`` carry the eight chains of bank b (eight chains of about 670 flops,
runs/bank_first_placement.rst). In shift, hold ``scan_en`` and ``test_mode`` at 1 and clock ``core_clk`` at up to
100 MHz. ``test_mode`` gives the ring node ``core_clk``, so its flops shift too, and no chain ends on a ``ring_clk``
register. ``ring_clk`` may stop during shift. The scan flops have only an inverted output, so a chain may invert
from ``scan_in`` to ``scan_out``. The scan shift check (``make scan-shift-lsq_top``) lists the length and the inversion
of every chain, which test generation needs. In functional mode hold ``scan_en`` and ``test_mode`` at 0.

The test clock mux is one AO22 cell, not a glitch-free mux, and ``test_mode`` drives its select directly. Change
``test_mode`` only while both clocks are stopped, or while the whole block is in reset and its state does not
matter.

Hand-off views
--------------

``make handoff`` writes one folder for each level into ``build/handoff/``, each with a manifest of every file, its
source, the stage (the ECO database), the commit and the corners. The bank's folder also holds the macro-set script,
the register file's views that it writes, and the rebank note (doc/rebank.rst).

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
     - flat timing with the netlist
     - SS, FF, TT (the same RC, since the kit has one set)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the block's own timing, as signed off
     - func, shift

The top's views are written in the functional mode, with ``scan_en`` and ``test_mode`` at 0, so they hold no shift
paths, and the bank's are written with ``scan_en`` free. The top's LEF closes M1 to M7 over the whole block, except a strip as deep as the pins along each edge that carries
pins on that layer and the M6 bands above. M8 is closed where the mesh straps lie, and M9 carries only the supply
pins. The bank's LEF is the one the top is built on.

The views' input constraints are optimistic against sign-off, because a setup or hold constraint takes no derate
while sign-off derates the clock insertion behind it by 5%. At the top's inputs the gap is 58 to 81 ps at SS and 31
to 47 ps at FF, on setup and on hold alike, and the outputs agree within 15 ps (runs/handoff.rst). When timing the
chip with the views, take that gap as extra margin at the block's inputs. For hold at FF, the block's own input
hold is as little as 10.6 ps at sign-off. The delivered netlist and parasitics allow a flat analysis instead.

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
