Release 1.3 clock and power recovery
====================================

Release 1.2 signs off with a tall ``core_clk`` tree. At SS the top's registers see the clock 406.8 ps after the pin,
every path between taps or banks carries the derate on the part of that tree it does not share, and the tree's
buffers switch on every edge. Release 1.3 lays both levels out again with designed trees and a power recovery pass
(Inshore-LSQ plan, Clock tree). This record gives the baseline on the released 1.2 layouts, the bank and the ECO'd
top, and the release 1.3 targets that follow from it. The same scripts measure 1.3 in ``make signoff``.

Runs and commands
-----------------

Every figure below comes from one command on the release 1.2 sign-off runs, read in place:
``/var/cache/inshore-lsq/rel12b_build/signoff/lsq_bank`` and ``.../signoff/lsq_top_eco1``, with the constraints and
limits of release 1.2's own checkout (commit 12405fc), since the bank's output budgets have changed since::

    make -k recovery-checks recovery-checks-fail SIGNOFF_OUT=/var/cache/inshore-lsq/rel12b_build/signoff \
        TOP_RUN=lsq_top_eco1 RECOVERY_SOURCES=/var/cache/inshore-lsq/rel12b/main RECOVERY_OUT=build/recovery/rel12 \
        THREADS=4

It ran in 26 minutes on the shared machine. The logs are in ``build/recovery/rel12/``, named after each target. The
power targets and the insertion targets fail on 1.2, as they must, and both bad-input runs fail as they must.

.. list-table:: Make targets (flow/checks/recovery.mk)
   :header-rows: 1

   * - Target
     - Does
   * - ``power-groups-lsq_bank``, ``power-groups-lsq_top``
     - sign-off's TT power of the level split by group (flow/checks/power_groups.tcl); fails unless the groups add up
       to sign-off's ``power_mw`` within 1%, and with ``POWER_TARGETS=1`` on a missed power target. The top reads the
       bank's split, so the bank runs first.
   * - ``clock-insertion-lsq_bank``, ``clock-insertion-lsq_top``
     - ``core_clk`` insertion at SS and FF (flow/checks/clock_insertion.tcl), or one corner with the suffix ``-SS`` or
       ``-FF``; fails unless its mean is sign-off's within 1 ps, and with ``CLOCK_TARGETS=1`` on a missed target at SS
   * - ``clock-ocv-lsq_bank``, ``clock-ocv-lsq_top``, ``clock-ocv-flat``
     - the clock OCV of the 20 worst setup paths at SS in the functional mode (flow/checks/clock_ocv.tcl)
   * - ``recovery-checks``
     - all of the above with both target checks, as ``make signoff`` runs them
   * - ``recovery-checks-fail``
     - ``power-targets-fails`` and ``clock-targets-fails``, each check on a bad input

``SIGNOFF_OUT`` (default ``build/signoff``) holds the sign-off folders, named by ``BANK_RUN`` (default ``lsq_bank``)
and ``TOP_RUN`` (default ``lsq_top``). The bank's views and the register files' Liberty are taken from the same build,
beside ``SIGNOFF_OUT``.

How the power is split
----------------------

Sign-off's power run computes each instance's power at TT on the final layout, the TT parasitics, the port loads and
the bench's activity, then adds the power that the limits give each register file (1.5 mW) and, at the top, each
bank's own sign-off power. The split reads the same inputs from the sign-off folder, with the Liberty that the power
run read, and takes every instance's internal, switching and leakage power from the timer as sign-off does. It
reproduces sign-off's figures exactly (14.4329 and 132.2832 mW, 0.000% apart), and its cells on clock nets give
sign-off's ``clock_power_mw`` to the digit. The groups are:

.. list-table::
   :header-rows: 1

   * - Group
     - What it holds
   * - register files (banks at the top)
     - all power of the macros, sign-off's added power for each, and the clock-net charge into their clock pins
   * - clock tree
     - internal power of every cell that drives a clock (buffers, clock gates and the ring clock mux), and the share of
       their output nets' switching power that charges the wire and the tree cells' own input pins
   * - flops' clock pins
     - the rest of the clock nets' switching power, into the flops' clock pins, and each flop's internal power on its
       clock pin
   * - rest of the registers
     - the flops' remaining internal power and the switching power of their outputs
   * - combinational
     - internal and switching power of every other cell
   * - leakage RVT, LVT, SLVT
     - leakage of the standard cells by threshold voltage; a macro's leakage stays with the macro

A clock net's switching power is shared between tree and sinks in proportion to their capacitance: each sink pin's
Liberty capacitance over the net's total, the rest (wire and tree inputs) to the tree. A flop's internal power on its
clock pin is found by evaluating the flop again with every other pin held at its own duty but without transitions, so
that only the clock pin's internal power is left. The energy of an output transition, which Liberty relates to the
clock pin, stays with the rest of the registers. Clock nets are found from the functional SDC, read after the power
figures are taken, with the macros not timed through because the power run's macro Liberty gives their clock arcs as
combinational.

Baseline
--------

.. list-table:: Power at TT by group and level, mW (``power-groups-lsq_bank``, ``power-groups-lsq_top``)
   :header-rows: 1

   * - Group
     - A bank
     - Eight banks
     - Top
     - Whole block
   * - register files
     - 7.846
     - 62.767
     -
     - 62.767
   * - clock tree
     - 1.281
     - 10.251
     - 3.941
     - 14.192
   * - flops' clock pins
     - 2.479
     - 19.834
     - 2.825
     - 22.658
   * - rest of the registers
     - 0.395
     - 3.156
     - 1.246
     - 4.402
   * - combinational
     - 2.365
     - 18.922
     - 8.636
     - 27.558
   * - leakage RVT
     - 0.002
     - 0.015
     - 0.002
     - 0.018
   * - leakage LVT
     - 0.025
     - 0.198
     - 0.018
     - 0.215
   * - leakage SLVT
     - 0.040
     - 0.320
     - 0.117
     - 0.437
   * - the top's clock charge into the bank pins
     -
     -
     - 0.035
     - 0.035
   * - total
     - 14.433
     - 115.463
     - 16.820 (132.283 with the banks)
     - 132.283

The top's banks group is 115.499 mW: the eight banks' sign-off power, 115.463 mW, and the 0.035 mW that the top's
tree puts into the bank pins. Standard-cell leakage is 0.67 mW in all, so a threshold swap can recover little at TT.

.. list-table:: Clock tree at TT, mW
   :header-rows: 1

   * - Level
     - Tree cells' internal power
     - Wire and tree inputs
     - Clock tree
     - Sign-off's ``clock_power_mw``
   * - a bank
     - 0.781
     - 0.501
     - 1.281
     - 1.706
   * - top
     - 2.511
     - 1.430
     - 3.941
     - 4.503
   * - whole block (top and eight banks)
     - 8.758
     - 5.434
     - 14.192
     - 18.148

Sign-off's ``clock_power_mw`` is the whole power of the cells on clock nets, so it also holds the charge into the
clock pins of flops and macros (0.409 and 0.013 mW in a bank, 0.475 and 0.035 mW at the top) and the tree cells'
leakage. The flops' own internal power on their clock pins, 2.071 mW in a bank and 2.350 mW at the top, is 18.9 mW
over the block, more than the trees. Only gating or fewer flops reduces it, so it is outside the tree's target.

.. list-table:: ``core_clk`` insertion from the pin, ps (``clock-insertion-lsq_bank``, ``clock-insertion-lsq_top``)
   :header-rows: 1

   * - Level, corner
     - Mean (sign-off)
     - Early and late means
     - Spread
     - Levels
     - Tree cells
     - Tree wire
   * - bank, SS
     - 203.0 (202.99)
     - 185.0, 221.0
     - 198.1 to 209.4
     - 5 (158 registers), 6 (5,246)
     - 468 buffers: 333 ``BUFx12f`` LVT, 116 ``BUFx4`` LVT, 19 ``BUFx8`` LVT; 75 ``ICGx1`` RVT clock gates
     - 15,418 um on 544 nets
   * - bank, FF
     - 116.7 (116.68)
     - 107.3, 126.0
     - 111.4 to 123.3
     - as at SS
     - as at SS
     - as at SS
   * - top, SS
     - 406.8 (406.76)
     - 377.3, 436.2
     - 392.4 to 418.2
     - 11 (1,985), 12 (2,337), 13 (322), 14 (45)
     - 943 buffers: 153 ``BUFx12f`` LVT, 599 ``BUFx12f`` SLVT, 54 ``BUFx16f`` SLVT, 6 ``BUFx24`` SLVT, 86 ``BUFx4``
       LVT, 45 ``BUFx8`` LVT; 311 ``ICGx1`` RVT clock gates
     - 21,514 um on 1,255 nets
   * - top, FF
     - 242.7 (242.66)
     - 226.1, 259.3
     - 230.7 to 254.9
     - as at SS
     - as at SS
     - as at SS

A register's arrival is the midpoint of its early and late derated arrival, over the rising-edge registers of
``core_clk`` without macros and clock gates (5,404 in a bank, 4,689 at the top), as sign-off takes it. Every mean is
sign-off's ``clock_arrival_core_clk_func_*_ns`` within 0.01 ps. The tree has no inverters at either level. The top's
ring clock mux and the ten buffers of ``ring_clk`` are not in the ``core_clk`` tree.

.. list-table:: Bank clock pins at the top, ps (midpoint, early to late, offset from the eight pins' mean)
   :header-rows: 1

   * - Pin
     - SS
     - FF
     - Cells from the pin
   * - ``u_bank0/core_clk``
     - 213.1 (199.3 to 226.9), -3.7
     - 129.3 (121.1 to 137.5), -1.5
     - 5
   * - ``u_bank1/core_clk``
     - 216.8 (203.1 to 230.4), +0.0
     - 130.8 (122.7 to 138.8), -0.0
     - 5
   * - ``u_bank2/core_clk``
     - 212.6 (198.9 to 226.2), -4.1
     - 128.9 (120.7 to 137.0), -1.9
     - 5
   * - ``u_bank3/core_clk``
     - 208.2 (194.8 to 221.6), -8.5
     - 124.8 (117.0 to 132.7), -5.9
     - 5
   * - ``u_bank4/core_clk``
     - 243.0 (227.4 to 258.6), +26.3
     - 145.9 (136.8 to 155.0), +15.2
     - 6
   * - ``u_bank5/core_clk``
     - 216.7 (203.1 to 230.4), +0.0
     - 130.7 (122.6 to 138.7), -0.1
     - 5
   * - ``u_bank6/core_clk``
     - 214.9 (201.1 to 228.7), -1.9
     - 130.6 (122.4 to 138.9), -0.1
     - 5
   * - ``u_bank7/core_clk``
     - 208.6 (195.1 to 222.1), -8.1
     - 125.2 (117.4 to 133.1), -5.5
     - 5

The eight pins lie 34.8 ps apart at SS and 21.1 ps at FF. ``u_bank4`` alone accounts for most of it: its pin is
fed through a delay buffer (net ``clock_delay_116846``), the sixth cell on its path.

The clock OCV of a path is its late launch clock latency minus its early capture latency and the reconvergence
credit, less the same without any derate. It is the derates' cost on the part of the tree that launch and capture do
not share. The flat run reads the same netlists and parasitics as ``make flat-timing``.

.. list-table:: Clock OCV of the 20 worst setup paths at SS, functional mode (``clock-ocv-LEVEL``, ``clock-ocv-flat``)
   :header-rows: 1

   * - Run
     - Worst slack
     - OCV, least to most
     - Mean
     - Paths
   * - bank
     - +23.1 ps
     - 9.2 to 20.4 ps
     - 15.9 ps
     - three from ``ld_sel[1]`` (20.3 ps), 13 from the store-data register file into the load queue (15.3 to
       15.6 ps), two between registers, one into a clock gate's enable and one into a register file (9.2 ps)
   * - top
     - +29.2 ps
     - 12.7 to 41.0 ps
     - 29.9 ps
     - 11 from ``drn_ready`` into the drain sequencer (36.0 to 41.0 ps), four into bank pins (12.7 to 23.5 ps),
       five between top registers (15.1 to 18.8 ps)
   * - flat
     - +29.2 ps
     - 15.4 to 32.4 ps
     - 19.9 ps
     - five from the top's steering into bank registers (32.3 ps), 14 inside banks (15.4 to 15.6 ps), one inside the top

A top register to a bank register flat carries 32.3 ps against 23.5 ps to the bank's pin at the top alone, because the
bank's own tree (176 ps without derate on that path) is unshared too. The bank's timing view hides it from the top's
run.

.. code-block:: text

   ocv path: flat  2 slack   32.2 ps, ocv  32.3 ps, launch 439.3 capture 361.8 credit 9.4, without derates 418.4 380.8 1.8, u_steer.load0_rob_id[0]$_DFF_P_/QN -> u_bank3/load_valid_q$_DFF_P_/D
   ocv path: lsq_top  5 slack   47.1 ps, ocv  40.9 ps, launch 435.7 capture 383.7 credit 0.0, without derates 414.9 403.9 0.0, drn_ready -> u_drain_seq.slot_head[0]$_SDFF_PP0_/D

Release 1.3 targets
-------------------

The clock tree's power must come down by at least 25% at each level. The whole block's TT power must come down by at
least the saving that this gives on the top and the eight banks, 0.25 x 14.192 = 3.548 mW, so that nothing else gives
it back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 target
     - Checked by
   * - clock tree of a bank, TT
     - 1.2814 mW
     - at most 0.961 mW
     - ``power-groups-lsq_bank POWER_TARGETS=1``
   * - clock tree of the top, TT
     - 3.9411 mW
     - at most 2.955 mW
     - ``power-groups-lsq_top POWER_TARGETS=1``
   * - whole block, sign-off's ``power_mw`` at TT
     - 132.2832 mW
     - at most 128.735 mW
     - ``power-groups-lsq_top POWER_TARGETS=1``
   * - bank mean register arrival, SS
     - 203.0 ps
     - at most 165 ps
     - ``clock-insertion-lsq_bank CLOCK_TARGETS=1``
   * - top mean register arrival, SS
     - 406.8 ps
     - at most 330 ps
     - ``clock-insertion-lsq_top CLOCK_TARGETS=1``
   * - eight bank pins, latest less earliest, SS
     - 34.8 ps
     - at most 10 ps
     - ``clock-insertion-lsq_top CLOCK_TARGETS=1``

The plan first gave the bank 150 ps of the 330 ps and then moved the split to 165 ps in a bank and 165 ps from the
top's pin to the bank pins, since a gated register's path through the driver, root, one upper level, its gate and an
LVT leaf comes to about 164 ps derated (Inshore-LSQ plan, Clock tree). The targets stand in flow/checks/recovery.mk
(``CLOCK_TREE_TARGET_*_MW``, ``BLOCK_POWER_TARGET_MW``, ``INSERTION_TARGET_*_PS``, ``BANK_PIN_SPREAD_TARGET_PS``), and
the top's sign-off configuration holds ``power_mw`` to 128.73 mW as a goal of its own. The baseline command checked
the bank against 150 ps. After the plan's change the bank's check was run again at 160 ps (``make
clock-insertion-lsq_bank-SS CLOCK_TARGETS=1`` with the same variables), and it fails at 203.0 ps at any of these
bounds. On 1.2
every one of the project's target checks fails, for example::

    FAIL power target: lsq_top clock_tree 3.941 mW, at most 2.955 mW
    FAIL power target: lsq_top power_mw 132.283 mW, at most 128.735 mW
    FAIL insertion target: lsq_top bank_pins 34.8 ps, at most 10.0 ps

``power-targets-fails`` splits the bank against the top's sign-off figures with a 0.1 mW tree target and must see
both ``FAIL power sum`` and ``FAIL power target``. ``clock-targets-fails`` checks the bank against a mean of 50 ps.
Both failed as required in the baseline command.

Register files' share
---------------------

The integration notes give the top's 132.3 mW as "115.5 mW of it in the 24 register files". 115.5 mW is the eight
banks' whole sign-off power. The register files take 62.77 mW, 7.85 mW a bank: 4.50 mW of sign-off's assumed
1.5 mW per macro, 3.33 mW from the register file's typical view and 0.013 mW of clock charge into their pins. Both
parts rest on the typical-only view and the specification's 1.5 mW, so they are estimates. The rest of the banks'
power, 52.7 mW, is their logic and trees.

Notes
-----

* The bank's sign-off mean in 1.2 is 203.0 ps, not the 197 ps of release 1.0's bank record. It counts from the pin
  with the specification's ``BUFx4`` driver, whose own delay at SS is 19.5 ps late (``core_clk (in)`` in the bank's
  setup report), so a 165 ps bank target leaves about 145 ps to the tree itself.
* The ECO'd top reads 406.76 ps and 4.5025 mW of ``clock_power_mw``. The 406.5 ps and 4.49 mW often quoted for 1.2
  are the 1.1 top's (``lsq_top``), which ECO 1 changed slightly.
* The bank pins read 208.2 to 243.0 ps at SS here, midpoints in sign-off's timer, against the 209 to 246 ps that the
  integration notes give from the router's clock report.
* The flat run's worst setup path here is +29.2 ps, the top's own. The flat timing check gives +5.7 ps on a bank's
  last chain flop to ``scan_out[47]`` in the router's timer. That path is not among the 20 worst in sign-off's timer,
  whose 20th is at +44.0 ps, so its OCV was not measured.
* The clock-pin share of a net's switching power uses each pin's Liberty capacitance at the net's own corner, not the
  timer's own split, which it does not give. Whatever the sinks do not take goes to the tree, so the groups still add
  up exactly.
* A register reached by ``core_clk`` and another clock stops the insertion check, since the arrival properties do not
  tell the clocks apart. None is in the functional mode, and the shift mode was not measured.
* Only the functional mode was measured, and hold-side OCV was not.

Release 1.3 against the targets
-------------------------------

The release 1.3 layouts were signed off in this checkout before the release run and again in the release run, whose
final DEFs are the same to the byte (runs/release.rst). The figures below are sign-off's, read by the same scripts as
the baseline (``make recovery-checks`` with ``SIGNOFF_OUT=build/signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
     - Target
   * - bank mean register arrival, SS (FF)
     - 203.0 ps (116.7 ps)
     - 160.5 ps (105.1 ps)
     - at most 165 ps
   * - top mean register arrival, SS (FF)
     - 406.8 ps (242.7 ps)
     - 312.8 ps (215.1 ps)
     - at most 330 ps
   * - eight bank pins, latest less earliest, SS
     - 34.8 ps
     - 6.4 ps
     - at most 10 ps
   * - bank clock tree power, TT
     - 1.2814 mW
     - 0.9444 mW (-26.3%)
     - at most 0.961 mW
   * - top clock tree power, TT
     - 3.9411 mW
     - 2.6452 mW (-32.9%)
     - at most 2.955 mW
   * - whole block ``power_mw``, TT
     - 132.2832 mW
     - 127.5779 mW (-4.71 mW)
     - at most 128.735 mW
   * - bank register clock spread, SS (sign-off's ``clock_skew_ns``)
     - 11.9 ps
     - 45.8 ps
     - no worse than 1.2: missed, in signoff/pending

Power by group at TT, each level's own cells (the top's banks are the bank's figure eight times):

.. list-table::
   :header-rows: 1

   * - Group
     - Bank 1.2
     - Bank 1.3
     - Top 1.2
     - Top 1.3
   * - register files or banks
     - 7.846
     - 7.839
     - 115.499
     - 112.099
   * - clock tree
     - 1.281
     - 0.944
     - 3.941
     - 2.645
   * - flops' clock pins
     - 2.479
     - 2.512
     - 2.825
     - 2.851
   * - rest of the registers
     - 0.395
     - 0.402
     - 1.246
     - 1.266
   * - combinational
     - 2.365
     - 2.275
     - 8.636
     - 8.673
   * - leakage RVT, LVT, SLVT
     - 0.002, 0.025, 0.040
     - 0.002, 0.023, 0.013
     - 0.002, 0.018, 0.117
     - 0.003, 0.021, 0.020
   * - total (sign-off's ``power_mw``)
     - 14.433
     - 14.011
     - 132.283
     - 127.578

The trees give 3.3 mW of the block's 4.7 mW: 0.34 mW in each bank and 1.30 mW at the top. The power recovery stage
gives most of the rest in leakage and in the banks' logic (runs/power_recovery.rst). The flops' own clock pins did not
move, as expected.

The trees as built
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells from the pin to a register
     - Tree cells
     - Tree wire
   * - bank, 1.2
     - 5 to 6
     - 468 buffers, 75 ``ICGx1`` RVT
     - 15,418 um
   * - bank, 1.3
     - 4 (5,284 registers) to 5 (120)
     - 192 buffers (171 LVT ``BUFx16f`` leaves and middle buffers, 11 LVT and 10 SLVT ``BUFx24``), 50 SLVT ``ICGx4``
       and 25 SLVT ``ICGx2``
     - 13,780 um
   * - top, 1.2
     - 11 to 14
     - 943 buffers, 311 ``ICGx1`` RVT
     - 21,514 um
   * - top, 1.3
     - 8 to 10
     - 239 buffers, 256 LVT ``ICGx2`` driving three registers each, 55 SLVT gates with trees
     - 16,072 um

The plan's derivation gave about 156 ps without derate for a gated bank register, 164 ps derated. Sign-off read
160.5 ps, and 145.2 to 175.8 ps between the early and late register arrivals. The top's bank pins were derived at about
150 ps without derate; the routed flow's clock report reads 160.1 to 166.2 ps, so the trunk's wire came out about 12 ps
slower than the table's loads, and the top's mean still lies 17 ps under its budget. The clock OCV of the worst 20
setup paths at SS is 5.2 to 14.5 ps in the bank (1.2: 9.2 to 20.4 ps) and 16.4 to 29.6 ps at the top (1.2: 12.7 to
41.0 ps).

Each tree was judged at the clock tree stage on the placed database before routing. What limited each try:

* Bank, the tree builder with LVT levels throughout and leaves of up to 64 registers: 181 ps at the placed estimate.
  The four LVT stages are the limit, which the derivation's table shows.
* Bank, SLVT above the leaves, LVT leaves, gates at the centre of their registers: 158 to 163 ps, and 1.39 to 1.41 mW
  in OpenSTA's clock group at TT with sign-off's activity, at the placed estimate, against 1.74 mW for the 1.2 tree.
  This is the tree built.
* Bank, gates driving their registers directly as leaves of the tree: 157 ps, but 260 to 330 ps of slew at the
  registers of the 59- and 63-register entry gates. Dropped.
* Bank, a gate drives past its tree's single first buffer: 159 ps and 66 buffers fewer, but on the routed bank a gate
  that bypassed the leaf itself drove 59 registers with 94 ps of clock slew at TT (limit 60). The bypass now keeps a
  buffer that drives registers.
* Bank, the middle level's nine SLVT buffers in LVT: the tree fell from 0.968 to 0.944 mW, under its target, and the
  mean rose from 152.2 to 160.5 ps, still under 165 ps.
* Bank skew, three tries at 27 to 36 ps at the placed estimate: the builder with timing (35.7 ps), without timing
  (26.9 ps, with the mean at 171 ps), and a clock tree repair round at a 10 ps limit (36.6 ps). The leaves differ in
  load from a few registers to 64. None reached 1.2's 11.9 ps, so the item stays in signoff/pending and hold is
  repaired to the targets instead.
* Top, a repeater halfway down the middle channel and a register root below each tap: the bank pins came at 167 ps
  at the placed estimate, against 146 to 150 ps with neither, so the trunk has no repeater and the register trees
  hang on the taps.
* Top, every tap raised to the latest tap's registers: on one routed top the registers came 21 to 33 ps after the
  banks' and paths into the far banks missed setup by 14.7 ps. The alignment now aims 15 ps ahead of the banks' mean
  and does not raise taps to each other.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - bank setup at SS, hold at FF (func and shift)
     - +23.1 ps, +11.1 ps
     - +30.3 ps, +15.5 ps
   * - top setup at SS, hold at FF, hold in shift
     - +29.2 ps, +7.3 ps, +6.8 ps
     - +34.2 ps, +10.0 ps, +10.0 ps
   * - flat setup at SS, hold at FF, hold in shift
     - +18.5 ps, +4.9 ps, +4.5 ps
     - +27.2 ps, +10.0 ps, +10.0 ps

Two findings shaped these. Sign-off read about 20 ps less setup than the router's extraction on the top's spine
crossings into the far banks, mostly in the vias of their long wires, so the top's ECO and power stages judge their
swaps on the layout as sign-off extracts it (flow/common/extract.tcl). And sign-off's port reference register in the
bank lay a few ps from the flow's, so input hold read +8.7 ps at sign-off where the flow read +12.3 ps; the bank's
layout now times input hold 8 ps before the mean.

What was not run
----------------

* The trees' power was not measured at SS or FF, only at TT, where the targets are.
* Shift-mode and hold-side OCV were not measured.
* The top's IR drop rose from 1.51% to 1.90% of its 2% share; its location was not traced.
