ECO 1: single drain mode, and the control word through a core reset
===================================================================

ECO 1 changes the 1.1 top with metal and vias alone, on its spare cells (doc/plan.rst, ECO 1). This record keeps the
runs that decided it: the rebuilt 1.1 layouts, the new tests on the 1.1 RTL, the mapping onto spares and its timing,
the routing under the held layers, and the checks of the ECO'd top.

The 1.1 layouts rebuilt
-----------------------

``make macros``, then ``make bank-route bank-final-picture`` and ``make top-route top-final-picture`` with
``THREADS=8``, on this checkout from an empty build, took 15 minutes (07:51 to 08:06). Both
final DEFs, the databases, the synthesized netlists and the bank's LEF and Liberty are the same to the byte as those
of the 1.1 release run (runs/release.rst):

.. list-table::
   :header-rows: 1

   * - File
     - md5, rebuilt and 1.1
   * - lsq_bank/final/lsq_bank.def
     - f30fcf2697ef4ba2091497a2bd79a5b6
   * - lsq_top/final/lsq_top.def
     - c8ebfa2a91fa3df518f7c4324a457a0e
   * - lsq_bank/final/lsq_bank.odb
     - fcf7cc3160a0d1185731e4ae9b3d0922
   * - lsq_top/final/lsq_top.odb
     - d43febd6f7b4d72d9ac9d7296bdc6de8
   * - lsq_top/synth/lsq_top.v
     - d6967d1b54d2151f00a011df8904cd4d
   * - lsq_bank/views/lsq_bank.lef
     - 76c37a9cea808bb44902984fdfb16d5e

The GDS files are the same size and differ in 1,554 bytes (bank) and 1,758 bytes (top), all in the date fields that
the stream writer puts in each library and structure header. The release run (runs/release.rst) rebuilt them once more
from its own clean checkout, with the same DEFs.

Mapping onto spares, and the drain gate's timing
------------------------------------------------

Each attempt below ran the whole ECO stage (``make eco1-route``, about 75 s: edit, route, splice, final) on the rebuilt
1.1 top. Slacks are the stage's own, on the router's extraction, which read the 1.1 top's worst setup 14.2 ps worse than
sign-off did (+15.0 against +29.2 ps).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Drain gate
     - Setup WNS, TNS
     - What limited it
   * - 1
     - ``drain_single && drains_outstanding`` in the same cycle: an AO22 of the fence tracker's cluster on the issue
       AO211's queue-empty input, fed from the buffered "no drain outstanding" halves at the fence tracker
     - -205.3, -24,193
     - tag registers (x = 319 um) to the AO211 (x = 167 um) through the three BUFx2 of the old fence tracker net
   * - 2
     - the same term, with the NAND of the halves in the drain sequencer's cluster and a spare BUFx4 across, and a
       NAND2 in place of the queue-empty inverter
     - -229.0, -28,601
     - the AND5 driving the new branch (168 ps), then 135 um on the BUFx4 and a slow NAND2 input
   * - 3
     - registered: ``single_hold_q`` ("a drain outstanding or issued") in the drain sequencer's cluster, joined at the
       queue-empty input in the fence tracker's cluster
     - -90.9, -7,870
     - the spare flop's QN driving 135 um (270 ps)
   * - 4
     - as 3, with ``single_hold_q`` in the fence tracker's cluster
     - -78.0, -5,239
     - the queue-empty input's round trip to the cluster, 30 um each way, through an RVT NAND2
   * - 5
     - the hold term on the reset input of the AO21 that joins the tag terms (166 ps of slack)
     - stopped
     - that reset net runs on M7, which the ECO holds, so the stage refused to route it again
   * - 6
     - the hold term, a NOR2 of both registers' inverted outputs in the drain sequencer's cluster, into the slot and
       tag OR2's second input (143 ps of slack) through an OR2 of the ring node's cluster beside that wire
     - -16.4, -45
     - the NOR2x1 driving 70 um (167 ps, 308 ps slew)
   * - 7
     - as 6, with a spare BUFx4 after the NOR2
     - +15.0, 0
     - the 1.1 top's own worst path, unchanged
   * - 8
     - as 7; the destination register's load condition made again beside it from the keep condition
     - +15.0, 0
     - sign-off's slew check had found 0.517 ns at SS (limit 0.32) on the load condition, an INVx1 150 um away

Attempts 1 and 2 gave the drain gate as the plan did. Attempts 3 on change the RTL too: ``single_hold_q`` covers every
cycle in which a drain is outstanding and holds issue for one cycle more after the last acknowledgement
(doc/interface.rst, Stores; review row E5).

The router left markers twice on its first tries, each between two used pins of one spare cluster: an AO22 whose
four inputs all came from far away (``Lef58EolKeepOut`` on M2, between its B1 and B2 inputs), and two NAND2 cells
side by side. Each time another spare of the same kind, or another form of the same logic (an AOI22 and an OAI21 for
the read-back), routed clean at once.

The new tests on the 1.1 RTL
----------------------------

The patched bench was run on the 1.1 RTL before the RTL patch was applied, and ``make eco1-base-bench`` repeats it in
the simulator. It passes only if both runs fail at the expected cycle: the first forwarding load whose store was
presented at once after the core reset ends, seven cycles after that load, and the drain overlap of the long run.

.. code-block:: text

   control_short_reset round 0: readies high from cycle 238 (205.953 ns)
   BENCH FAIL cycle 247 (214.643 ns): res0 rob 1 hit with data 0b79868cbd62df53, expected replay
   control_long_reset: readies high from cycle 312 (270.259 ns)
   BENCH FAIL cycle 324 (281.556 ns): res0 rob 4 hit with data 680e87b508d0b699, expected replay
   BENCH FAIL cycle 333 (289.377 ns): single drain mode: drain of rob 1 presented while 1 drains are unacknowledged

E3, a 4-cycle core reset with ``forward_disable`` set: on 1.1 the copy reads zero after the reset, and a load presented
two cycles after a store, both at once after the readies rise, forwards in cycle 247, nine cycles after the readies
rose (7 of 12 rounds at different crossing phases fail). E2, a CTRL write of 0x0a 40 cycles into a 200-cycle core
reset: on 1.1 the word reaches the core side a handshake round after the reset, so the forwarding load of cycle 324
hits, and in cycle 333 a drain is presented while an earlier one is unacknowledged. The long run fails first at cycle 185 on
the read-back of bit 3, which 1.1 does not have; the target checks the two window failures after it. Both runs pass
on the patched RTL. Nothing was dropped from the change: the base design fails both.

The patched bench
-----------------

``eco/eco1/tb.patch`` changes the reference model and the bench; ``designs/lsq_top_eco1.json`` runs it on the patched
copies. Every run follows the power-up order (``core_rst_n`` low until 80 core cycles after ``ring_rst_n`` rises), and
the model fails a run whose first core reset ends before the cleared word has surely crossed. The 1.1 runs
``core_reset`` and ``ring_reset`` became ``resets``, and ``single_drain`` is new, so the bench keeps 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=resets``
     - power-up in order, then a store and a forwarding load at once; a core reset alone mid-traffic with CTRL 0x0a
       set; a ring reset alone mid-traffic, which clears ``drain_single``; E3 in 12 rounds at different crossing
       phases; E2 (each with an access in the first ready cycle after the reset)
   * - ``test=single_drain``
     - read-back of CTRL (0x08, 0xf8, 0xf0); the bit set with 16 drains outstanding, then cleared with 17 waiting;
       the bit set while ``drn_valid`` is high and ``drn_ready`` low; six ``fence w,w``, a release, SC.aqrl, an AMO and
       ``fence rw,rw`` under the mode (``fence_ready`` low for 353 cycles); a sustained window; the bit cleared
       mid-traffic
   * - 10 unchanged runs
     - as in 1.1, on the patched RTL in the power-up order; ``test=workload`` still prints forwarding in 7 cycles at
       full throughput

In the sustained window of ``test=single_drain`` the bench counts 125 drains in 2,000 cycles with at most one
unacknowledged, and 2,000 forwarding hits, each in 7 cycles: ``FIGURE single_drains_per_kcycle 62``. The drains
per kcycle follow from the bench's L1, which acknowledges three cycles after the transfer; with one drain at a time the
drain rate is one round trip.

.. code-block:: text

   SINGLE ordering records: fence_ready low in 353 cycles
   FIGURE single_drains_per_kcycle 62
   SINGLE window of 2000 cycles from cycle 2774: 125 drains, at most 1 unacknowledged, 2000 forwarding hits (latency 7 to 7), 0 replays
   SINGLE cleared in mid-traffic: at most 6 drains unacknowledged in the next 200 cycles

Mutants on the patched design: 29 of 30 drawn over all modules and 20 of 20 in control logic. The survivor is number 22,
``~reset_n`` stuck at 0 in a bank clock gate's enable, the same as the 1.1 top's record (runs/bench_findings.rst). No
drawn mutant fell in the changed logic, so 12 were made there by hand (the gate removed, ``drain_single`` stuck at 1,
the hold inverted, the hold without issue or without outstanding drains, the acknowledgement's and the word's resets
kept, bit 3 not written, read or reset, bit 4 read, ``drain_single`` tied low); ``test=resets`` or
``test=single_drain`` catches each. Coverage: 100% of 992 lines and 244 branches. The 1.1 bench passes on the 1.1 RTL
(``signoff run signoff/lsq_top.toml --only bench``, 16 of 16).

Reset from unknown
------------------

``make reset-x-lsq_top_eco1`` runs the reset-from-unknown check on the patched RTL with the define
``RESET_POWER_UP_ORDER``, which holds ``core_rst_n`` low until 80 core cycles after ``ring_rst_n`` rises and changes
nothing else in the stimulus: 2,495 output checks known after reset. In the 1.1 order it fails, as E1 said, with
``res0_hit``, ``res0_replay`` and ``res0_data`` unknown at 14 ns and ``drn_poison`` at 30 ns, and
``reset-x-lsq_top_eco1-unordered-fails`` requires that. A first form of the RTL patch kept the acknowledgement's
conditional update, which never leaves an unknown state in four-state simulation, so the cleared word never crossed
and the check failed in the power-up order too. The acknowledgement now follows the synchronized request outright,
the same function.

Routing under the held layers
-----------------------------

.. image:: eco1_nets.png
   :width: 600
   :alt: the ECO's 56 nets alone, up the middle channel from the ring node to the spine and along it

The picture is ``make eco1-final-picture``'s ``eco_nets.png`` of the ECO'd top, scaled to 900 pixels: only the 56
nets that the ECO routed keep their wires, from the ring node at the bottom of the middle channel up to its cluster on
the spine, and along the spine to the drain sequencer's cluster on the right and the issue logic on the left.

``flow/eco1/route.tcl`` turns the 33,690 nets that the ECO leaves alone into special nets, 1,969,326 fixed shapes,
and routes the 56 changed ones on M2 to M6 in one call of the router (about 50 s, 0 violations). The splice puts the
56 routed nets into the edited DEF. A diff of the ECO'd netlist against the 1.1 netlist finds no net whose pins changed
outside the list, and sign-off's frozen check finds no change on the held layers:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass layer/M7: 0 changes   (M8, M9, V6, V7, V8 and V9 alike)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=56

Scan
----

The four used flops joined the chains: the ring side's two between ``held_data[2]`` and the acknowledgement
synchronizer of the control word, each core side flop beside its nearest scan flop on its own leaf. ``make
targets-lsq_top_eco1`` reads chains of 1,184, 1,186, 1,186 and 1,185 flops (1.1: 1,184 to 1,185), and ``make
scan-shift-lsq_top_eco1`` shifts 68 chains and 47,685 scan flops through (1.1: 47,681). The worst hold through a used
flop's scan input is +18.9 ps at FF in the shift mode, on the router's extraction (``reports/eco1_shift.rpt``), from
``spare_drain_seq_sdff_3`` to ``spare_drain_seq_sdff_2``.

Equivalence
-----------

A direct proof of the ECO'd netlist against the patched RTL, with the patched synthesis's stages as hints, ended
undecided after about ten minutes in every form tried: as the 1.1 top's job has it, with the spare flops renamed,
with the 1.1 synthesis's stages as hints, and with the crossings of free registers allowed. The checker found no
relation between the registers, since the ECO'd netlist's inner names come from the 1.1 synthesis and the hints lead
to the patched one. A simulation of every register's next state on both netlists at 150 random states differed only
in the registers that the ECO means to change. ``make equiv-lsq_top_eco1`` therefore proves it in two steps, each with
exit 0:

.. code-block:: text

   patched synthesis against the patched RTL, stages as hints:
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   ECO'd netlist, its four used flops named as their registers, against the patched synthesis:
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

The renamed netlist is renamed back and compared with the ECO'd netlist to the byte, so the two differ in those four
instance names alone. ``make equiv-lsq_top_eco1-fails`` turns the drain gate's spare AND2 into an OR2 and sees the
second proof fail at ``single_hold_q``. Sign-off's own equiv (against the patched synthesis) and rtl (against the
patched RTL) checks pass on the ECO'd top.

The spare map
-------------

``flow/eco1/edit.tcl`` writes it (``build/lsq_top_eco1/spare_map.txt``). The ring side's registers must run on the
ring clock, and only the ring node's cluster has flops on the ring clock mux, 80 um up the middle channel from the
ring node's registers. The core side's registers and the drain gate's inputs take the drain sequencer's cluster,
beside the tag registers; the hold term then joins the issue logic through an OR2 of the ring node's cluster, which
lies beside the wire from the slot terms to the issue AO211 (attempts 6 to 8 above).

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Becomes
   * - ``spare_ring_node_sdff_1``
     - SDFHx1
     - 208.55, 103.68
     - u_ring_node.control[3]
   * - ``spare_ring_node_inv4_4``
     - INVx4
     - 212.06, 105.57
     - control[3] from its inverted output
   * - ``spare_ring_node_and2_1``
     - AND2x2
     - 211.19, 104.49
     - in_value[3] unless in ring reset
   * - ``spare_ring_node_ao22_1``
     - AO22x1
     - 212.11, 105.30
     - control[3] next state
   * - ``spare_ring_node_sdff_2``
     - SDFHx1
     - 210.01, 103.68
     - u_ring_node.u_control_crossing.held_data[3]
   * - ``spare_ring_node_inv2_2``
     - INVx2
     - 210.33, 105.84
     - held_data[3] from its inverted output
   * - ``spare_ring_node_and2_2``
     - AND2x2
     - 211.63, 104.49
     - sample outside ring reset
   * - ``spare_ring_node_ao22_2``
     - AO22x1
     - 208.28, 105.57
     - held_data[3] next state
   * - ``spare_ring_node_aoi22_1``
     - AOI22x1
     - 209.84, 105.03
     - CTRL bit 3 as read or written, inverted
   * - ``spare_ring_node_nand2_1``
     - NAND2x1
     - 208.28, 104.49
     - no request for this node at CTRL
   * - ``spare_ring_node_oai21_2``
     - OAI21x1
     - 208.28, 105.30
     - response bit 3 set
   * - ``spare_ring_node_inv2_1``
     - INVx2
     - 210.06, 105.57
     - response bit 3, inverted
   * - ``spare_drain_seq_sdff_2``
     - SDFHx1
     - 271.57, 110.70
     - u_ring_node.u_control_crossing.destination_data[3]
   * - ``spare_drain_seq_inv2_1``
     - INVx2
     - 271.57, 113.13
     - destination_data[3] from its inverted output: drain_single
   * - ``spare_drain_seq_ao22_3``
     - AO22x1
     - 270.38, 113.13
     - destination_data[3] next state
   * - ``spare_drain_seq_inv2_3``
     - INVx2
     - 272.21, 113.13
     - destination_data[3] load condition
   * - ``spare_drain_seq_sdff_3``
     - SDFHx1
     - 273.35, 110.97
     - u_drain_seq.single_hold_q
   * - ``spare_drain_seq_and2_4``
     - AND2x2
     - 274.21, 111.51
     - no drain outstanding
   * - ``spare_drain_seq_nand2_3``
     - NAND2x1
     - 270.38, 111.24
     - single_hold_q next state
   * - ``spare_drain_seq_nor2_1``
     - NOR2x1
     - 271.13, 111.51
     - drain_single and single_hold_q
   * - ``spare_drain_seq_buf4_4``
     - BUFx4
     - 271.57, 113.67
     - its drive across to the ring node's cluster
   * - ``spare_ring_node_or2_2``
     - OR2x2
     - 208.66, 104.76
     - slot and tag terms, or the hold term: no issue

The ECO'd top's first whole sign-off
------------------------------------

``signoff run signoff/lsq_top_eco1.toml -j 8`` on the ECO'd top of commit 51a2edf, in the build that rebuilt 1.1,
with the bank's whole sign-off of the same build beside it (SIGNOFF PASS): 30 checks passed, and only ``record``
failed, since runs/signoff.csv had no row for the level yet. The release run (runs/release.rst) recorded one. It took
1 h 14 min, the drc check 74 minutes of it, beside a CI run and the release run's first hour.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 207 of the die's 1032 windows; --seed draws others
   PASS  goals        12 of 12 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lsq_top_eco1: run once with --record, and commit it
   figures: ... bench_single_drains_per_kcycle=62 synth_cells=18217 ... power_mw=132.28 period_ns=0.869
            setup_slack_ns=0.02918 hold_slack_ns=0.006412 ...

.. list-table:: Slack against the 1.1 top (ps, sign-off, worst of each mode and corner)
   :header-rows: 1

   * - Mode, corner
     - 1.1 top
     - ECO'd top
   * - func SS setup
     - +29.2
     - +29.2
   * - func FF hold
     - +7.3
     - +6.9
   * - shift FF hold
     - +6.8
     - +6.4

The worst setup path is the 1.1 top's, unchanged. Hold lost 0.4 ps at FF in both modes, on a path from ``scan_in[2]``
to a register of the result return, which the ECO did not touch. Port delays count from the mean clock arrival of the
registers on port paths, and the four used flops now count among the registers; that is the likely cause, and it was
not traced further.

Before the first try, sign-off's slew check had found the one fault of the ECO's own making: 0.517 ns at SS on the
destination register's load condition (limit 0.32 ns), fixed by attempt 8 above.

What was not run
----------------

* The drc check ran on a sample of 207 of the 1,032 windows, as every top run does; the windows that hold the ECO's
  wires were not chosen for it.
* The router's extraction, not sign-off's, judged the attempts of the mapping; sign-off judged only the last.
* The bench's L1 answers each drain three cycles after it, so ``single_drains_per_kcycle`` is a figure of that L1.
* The protocol models (model/README.rst) hold 2 tags and leave out resets, so the control word through a core reset
  and the power-up order rest on the bench and the reset-from-unknown check alone.
