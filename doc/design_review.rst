Inshore-LSQ design review
=========================

The plan was reviewed against the requirements before design work started, by readers who had no part in it and who
worked concrete cases through it. A second reading of the plan added C1 to C4. Each row gives the failing case, its
severity, the fix now in the specification (doc/plan.rst, doc/interface.rst) and the test or run that covers it. Bench
runs are named by their plusargs (``test=fences``), directed inputs by their file in tests/cases/. The status column
says whether the cover has been run and passed; "open" means it has not yet been run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Nothing told the ROB when a store was done: a violating store's flush came after the load retired, and a store
       dropped for a full queue was lost.
     - serious
     - The ROB retires a store no earlier than 8 cycles after ``st_`` and after ``sd_``. Every flush a store causes is
       presented 7 cycles after ``st_``. ``flush_cause`` tells a violation from a full queue.
     - ``test=violation``; tests/cases/store_flush_before_retire.case
   * - R2
     - A snoop and a younger load meeting in stage 3 of one bank missed each other, so the load kept a stale value.
     - serious
     - The snoop compares the stage-3 load, which replays, and the load-load check counts the stage-3 snoop.
     - pipeline model; ``test=snoops``; tests/cases/snoop_meets_load_in_stage3.case
   * - R3
     - A fence completed before its older stores reached the commit-order queue, and a retired fence's ROB ID was
       compared with new loads.
     - serious
     - Fences are barriers in the commit-order queue, pushed in slot order with the stores. A pushed barrier holds every
       load, with no ROB ID compare.
     - message model; ``test=fences``; tests/cases/store_buffering_fence.case
   * - R4
     - A fence with R in its predecessor set ignored an older AMO, and an ROB that waits for an AMO's value deadlocked.
     - serious
     - Atomics drain when the retire pointer reaches them, after every older store. The ROB retires them after the L1
       answers.
     - message model; ``test=atomics``; tests/cases/amo_then_fence_slow_ack.case
   * - R5
     - Acquires and releases were known only from the queues, so an ``amoor.aq`` with a late address did not hold a younger
       load, and an ``lr.aq`` passed an older ``sc.rl``.
     - serious
     - The ROB presents every fence and annotation on ``fence_``, in program order, at least one cycle before any younger
       operation. A release adds a barrier after its operation that holds younger loads until the acknowledgement.
     - ``test=fences``; tests/cases/acquire_after_release.case
   * - R6
     - A silently evicted line sent no snoop, so a later remote write was missed.
     - minor
     - The L1 sends a snoop for every line that leaves it (interface contract).
     - doc/interface.rst, Contracts; the bench's L1 model
   * - R7
     - A squash and a request in the same cycle were undefined: a wrong-path store was allocated after the clear and
       drained.
     - serious
     - A squash kills every request it covers, including one presented in its cycle, and results not yet presented.
     - ``test=squash``; tests/cases/squash_meets_store.case
   * - R8
     - After a core reset alone, a late ack of an old drain freed a new drain with the same tag, and ``ack_`` accepted
       transfers in reset.
     - serious
     - The L1 is reset with the core. ``ack_ready`` is low in reset.
     - ``test=core_reset``
   * - R9
     - A parity error in store data ended as silent corruption: forwarding replayed for ever and the drain sent the bad
       byte.
     - serious
     - Parity is checked on the drain read as well, the drain carries ``drn_poison``, and a sticky error is readable on
       the ring.
     - ``test=parity``
   * - R10
     - Readies stayed high for a cycle or two after the reset pin fell.
     - minor
     - Each ready is a register loaded from the reset pin and both reset registers. A transfer in the first reset cycle
       is discarded.
     - ``test=core_reset``
   * - R11
     - After a ring reset alone, the ring registers and the core's copy disagreed.
     - minor
     - The crossings run continuously, so both words are sent again after either reset.
     - ``test=ring_reset``
   * - R12
     - The top's cells did not fit a 6 um spine.
     - serious
     - The spine is 44 um: 30 um of wires and 14 um of rows.
     - top placement and its utilization (runs/)
   * - R13
     - The stage budget used a typical clock-to-Q.
     - serious
     - LVT flops and clock buffers, 670 ps a stage; stage 3 judged at the first synthesis.
     - first synthesis and placed timing of the bank (runs/)
   * - R14
     - One feed point a bump read about 2.7% drop, and a bank's three SRAMs share one bump cell.
     - serious (estimate)
     - Feed points along the straps under each pad, and that corner checked by itself.
     - sign-off IR at the top: passes, 1.12% on VDD and 1.07% on VSS with a feed point every 3.2 um under each pad
       (runs/top_signoff.rst, third run)
   * - R15
     - West and South pins did not fit one layer in their windows.
     - minor
     - West and East on M4 and M6, North and South on M7 over the banks.
     - the floorplan check of pin sides and layers
   * - R16
     - The bank was sized before repair, hold and scan buffers.
     - minor
     - The bank is sized from the scan netlist plus 15%.
     - bank placement and its utilization (runs/)
   * - R17
     - The sizing rule could pick more than 32 load entries, which needs a fourth macro.
     - minor
     - ``LQ_ENTRIES`` stays within 16 to 32.
     - the first synthesis record (runs/)
   * - C1
     - Store S has drained but is not acknowledged; a snoop takes its line; a younger load Y then forwards the old value
       from S, and an older load O, issued after the acknowledgement, reads the new value from the L1. The core reads
       the new value and then the old one.
     - serious
     - The snoop also searches the store queue. A drained, unacknowledged store on the snooped line is marked lost,
       never forwards again, and loads that overlap it replay until it is freed.
     - message model; ``test=snoops``; tests/cases/snoop_hits_drained_store.case
   * - C2
     - An AMO drained at the ROB head is squashed by an interrupt before the L1 answers. It runs twice, and the late
       acknowledgement frees a newer entry.
     - serious
     - Interface contract: once an atomic has made its ``st_`` transfer and the retire pointer has reached it, the ROB
       does not squash it until the L1 answers. The block never kills an atomic that is already in the commit-order
       queue.
     - ``test=atomics``; tests/cases/squash_after_amo_drain.case
   * - C3
     - ``sw x; fence w,r; amoadd y`` on two cores: the AMO drained past the incomplete fence because only loads were held
       for R in the successor set, and both AMOs read 0.
     - serious
     - Every drain waits behind every unfinished barrier, so an AMO counts as both a read and a write.
     - message model; ``test=fences``; tests/cases/amo_behind_fence_wr.case
   * - C4
     - ``sw x; lr.aqrl y`` on two cores: the LR ignored its release and performed while the older store was still
       queued, so both LRs read 0.
     - serious
     - The release record of an LR becomes a barrier before it that holds the LR itself until the pointer reaches it and
       every older store is acknowledged.
     - message model; ``test=fences``; tests/cases/lr_release_waits.case
   * - M1
     - Found by the models: an atomic reached by the retire pointer was pushed before its store data arrived, and its
       drain read an empty word.
     - serious
     - An atomic is pushed only once the pointer has reached it and its data have arrived.
     - both models; tests/cases/model_atomic_data_late.case
   * - M2
     - Found by the models: a release record presented after the LR, SC or AMO that it annotates let that operation
       perform or drain before the older store's acknowledgement (C4 broken).
     - serious
     - Interface contract: a record comes at least one cycle before the operation it annotates as well as before
       younger ones. The bench rejects a case file that breaks it.
     - both models; tests/cases/model_lr_release_record_late.case and model_release_record_late.case (contract checks)
   * - M3
     - Found by the models: the L1's read of a load and the snoop of a line had no stated timing against the barrier
       check in stage 2 and the snoop compare in stage 3.
     - serious
     - Interface contract: the L1 reads a load's data no earlier than the cycle after its transfer, and presents a
       line's snoop no earlier than the cycle in which the line leaves it.
     - pipeline model
   * - B1
     - Found in the bank design: with ages counted from the previous retire pointer, a request in a slot that the
       pointer passes in the same cycle would be ordered wrongly.
     - minor
     - Interface contract: no request names a slot that the pointer passes in that cycle. The bench's ROB model keeps
       it and fails on a retire step above 8.
     - every bench run
   * - D1
     - Stage 1 of the plan put bank decode and same-bank arbitration in front of the port register, inside the
       390 ps input budget.
     - minor
     - The port register captures only; decode and arbitration move to stage 2 with the spine crossing.
     - placed timing of the top (runs/)
   * - D2
     - The plan mirrored the upper row, which puts the pins of a bank with south-edge pins on the die's top edge, away
       from the spine.
     - minor
     - The bank keeps its pins on its south edge and the lower row is mirrored instead.
     - the target check's bank_rows item (flow/checks/targets.tcl)
   * - D3
     - The plan counted one 130-bit drain bus in the spine. Responses from different banks can arrive in one cycle when
       a bank's drain waits for its read port, so one shared bus would need an arbiter and a stall back into the banks.
     - minor
     - Each bank has its own drain-response bus, and the reorder slots in the top take them in order. The spine carries
       about 8 x 128 response wires more than planned.
     - top placement and routing (runs/)
   * - D4
     - The flush pick over eight banks did not fit in stage 6 with the spine wire (about 100 ps short at synthesis).
     - minor
     - Stage 6 registers the eight flush requests, and stage 7 picks the oldest and applies the squash kill. The flush
       is still presented seven cycles after its transfer.
     - ``test=violation``, ``test=squash``
   * - D5
     - Bank scan chains with all South pins in a 120 um window at the middle of the die ran up to 292 um from pin to
       bank, and a chain output missed its 435 ps functional budget.
     - minor
     - Each bank's scan pins sit below its own column, in a 300 um South window.
     - the top's functional slack at sign-off; the target check's pin sides

Sign-off findings
-----------------

These came from the whole sign-off runs and the closure pass after the RTL freeze (runs/). Cover names the check or
run that shows the fix. In the release 1.0 run (runs/release.rst) every cover of S1 to S9 passed. In the release
1.1 run they passed again, and S10 closed on the view check (H1). S11 is closed by the interface's bound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The merged GDS of the top broke M4.W.3 198 times: the M4 enclosure of each bank via onto a register file's
       supply pin stands alone, since the register file has no layout, and at 96 nm it is an even multiple of the
       24 nm width.
     - serious
     - The bank grid's macro connection takes one row of cuts with a 72 nm enclosure inside the pin (39c151d).
     - drc in the top's whole run and two further seed draws (runs/top_drc.rst)
   * - S2
     - Global routing of the top ended 6,169 to 8,837 tracks over capacity along the spine, and the flow went on.
       Each bank's result and drain-response buses merge mid-spine (1,711 signals at the worst cut against 900
       planned), and the rail stacks to M7 took 17% of M4 and 27% of M6 under every strap pair.
     - moderate
     - Spine rails keep every other stack, cells are padded in placement, nothing is held back on M2 to M6, and the
       flow stops on any overflow at both levels.
     - the route stage's log at both levels (runs/top_congestion.rst)
   * - S3
     - The top had 27,028 buffers among 45,433 cells: crosstalk cures on global routes (14,213) and hold buffers on
       scan links between clock trees (2,463).
     - minor
     - Cures off from the routing stage on; chains stitched again by clock leaf after the tree.
     - ``make top-buffers`` (runs/top_buffers.rst)
   * - S4
     - The flat run's port reference lay 18.2 ps after the top's, since the tree aligned the bank pins with the view's
       midpoint against derated arrivals.
     - moderate
     - The tree aligns with the mean of the bank's register clock pins, written beside the view, without derates; every
       core_clk port has a 12 ps allowance in the layout.
     - ``make port-groups`` (runs/top_clock_reference.rst)
   * - S5
     - The top's ECO swapped cells to SLVT with no cap (24.3% against 25%), and the target check read the placed DEF.
     - moderate
     - The swap stops at 24%; the target check reads the final layout and fails on an all-SLVT bank.
     - ``make targets-lsq_top``, ``make slvt-check-fails``
   * - S6
     - Mutants 1, 15, 16 and 20 of the bank survived the bench.
     - minor
     - Directed tests for in-flight loads, the store-data read port and the flush pick over entry pairs.
     - mutants at both levels (runs/bench_findings.rst); 98 and 22 survive and are argued there
   * - S7
     - The random run replays most of its loads, with no breakdown of why.
     - minor
     - The bench counts every replay under its cause; none lacks a cause the interface gives (doc/plan.rst,
       Replays).
     - ``test=random`` in the bench check
   * - S8
     - The top's wires crossed the M6 reserve in the channels between bank columns (246 pieces in run 11), so an L1
       bus could not cross a row of banks.
     - minor
     - The bands run across the whole die (150858c). In the final database they stop 0.2 um short of the one strap
       pair in each channel, whose rail stacks put M6 pads in them (c50b281); a bus passes the pads between rails.
     - the floorplan log (18 bands across the die); the closure check (no router entry)
   * - S9
     - OpenROAD's legality check read 423 members of the port-register regions as outside them, though each lies
       inside its region's box.
     - minor
     - The final database leaves the regions out (2df9d04); the cause in the check's region model was not found.
     - placement in the top's whole run
   * - S10
     - The top's Liberty views for integration differ from sign-off by up to 81 ps on input setup and 71 ps on input
       hold, the views being optimistic.
     - moderate
     - Closed with H1. The 1.0 figures came mostly from a comparison that mis-applied the reference pin's arrival;
       the views' real faults were the router's extraction and the lumped pin load, both fixed under H1.
     - the view check (``make view-check-lsq_bank view-check-lsq_top``; runs/handoff.rst)
   * - S11
     - The interface gives no bound on how long loads stay held once an ordering record's conditions are met at the
       ports (45 replays of the random run fall in that window).
     - minor
     - Closed: doc/interface.rst, Ordering records, gives the bound in cycles of the ports, the 12 cycles that the
       bench's model allows.
     - ``test=random``

Release 1.0 hand-off findings
-----------------------------

These came from reading release 1.0 as chip integration reads a hard block it places 96 times. The state column
gives the release 1.1 run (runs/release.rst) that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - H1
     - The Liberty views were reported optimistic at the inputs against sign-off: the top's by up to 81 ps on input
       setup and 71 ps on input hold at SS, the bank's by up to 34 ps, on run-11 views.
     - serious
     - The views read sign-off's extraction, and each port's arcs are set from the level's own derated timing and then
       again at the SDC drivers' slews. A check compares every port's slack through the view with sign-off's on the
       final layouts and fails above 1 ps optimistic.
     - ``make view-check-lsq_bank view-check-lsq_top`` in ``make signoff``; ``make view-check-fails``
     - closed: passed in the 1.1 release run, every port within +0.3 ps optimistic
   * - H2
     - ``scan_en`` and ``test_mode`` were held by case analysis in both modes, so no path from ``scan_en`` to the
       scan-mux selects was timed at either level.
     - moderate
     - The shift mode leaves ``scan_en`` free with the tester's 2 ns at the pin; a check reports the scan-enable tree
       and the worst slack of its paths.
     - sign-off's shift mode at both levels; ``make scan-enable-lsq_bank scan-enable-lsq_top scan-enable-flat``;
       ``make scan-enable-fails`` (runs/scan_enable.rst)
     - closed: passed in the 1.1 release run, setup over 5.9 ns, hold at least 49.0 ps
   * - H3
     - Neither level had spare cells, so a functional fix after tape-out would need every layer again.
     - moderate
     - Nine clusters of 34 spares in each bank and one of 66 beside each top unit, inputs tied, outputs open, flops on
       a nearby clock leaf and off the chains (doc/plan.rst, Spare cells).
     - ``make spares-lsq_bank spares-lsq_top``; ``make spares-check-fails``; the whole sign-off of both levels
       (runs/spares.rst)
     - closed: 306 and 330 spares, both levels signed off with them in the 1.1 release run
   * - H4
     - The delivered parasitics were the router's extraction and were never compared with sign-off's.
     - minor
     - The hand-off delivers sign-off's extraction of the final DEF; a comparison per net and on the worst 100
       paths fails above 5%.
     - ``make handoff-parasitics``; ``make handoff-parasitics-fails`` (runs/handoff.rst)
     - closed: ``make handoff-parasitics`` passed on the 1.1 release checkout, no net or path off
   * - H5
     - The README and the release record named a tag that the repository does not carry.
     - minor
     - Each release is named by its commit.
     - README, runs/release.rst
     - closed
   * - H6
     - doc/integration.rst took its layout figures from run 11 and its sign-off figures from an earlier whole run,
       not from the release it ships with.
     - minor
     - Every figure there is taken from the release run of the version it describes.
     - doc/integration.rst against runs/release.rst
     - closed

Each bench run named above passes on the frozen RTL (sign-off bench check at both levels), and the models pass
(model/README.rst). R14 is covered by the top's IR check in its whole sign-off run (runs/).

ECO 1 findings
--------------

ECO 1 (doc/plan.rst, ECO 1) was read before its design work by a reader who had the requirements, the whole plan with
its ECO section, and the 1.1 ring node, handshake, drain sequencer, reset-from-unknown bench and spare-cell notes, and
who worked cases through them. E5 came from the ECO's own layout runs, in a part that reading had not reached. The
state column gives the run that covers each (runs/eco1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - E1
     - With the core side's CTRL copy off the core reset it is unknown from power-up until first loaded. In the 1.1
       reset-from-unknown bench ``core_rst_n`` rises at 3.5 ns and ``ring_rst_n`` at 15 ns, and a forwarding load at
       about 8.3 ns makes ``forward_disable``, the bank's replay and ``res0_hit`` unknown; a drain issued then with one
       outstanding corrupts the tag state.
     - serious
     - A power-up order in the interface: ``core_rst_n`` low until the ring's cleared word has crossed, at most 80
       core cycles after ``ring_rst_n`` rises. The benches and the reset-from-unknown check follow it.
     - ``make reset-x-lsq_top``, and ``make reset-x-lsq_top-unordered-fails`` in the 1.1 order; the bench's power-up
       in every run
     - closed: 2,495 checks known in the power-up order in the release 1.2 and 1.3 runs; fails in the 1.1 order, in
       CI
   * - E2
     - The crossing stops during a core reset in 1.1. A CTRL write of 0x08 during a 200-cycle core reset reaches the
       core side 25 to 35 cycles after the readies rise, so stores presented at once drain two or more at a time, and
       a set ``forward_disable`` is ignored the same way.
     - serious
     - The acknowledgement flop also leaves the core reset and follows the synchronized request, a rewire with no new
       cell.
     - the patched bench's CTRL write during a 200-cycle core reset, failing on 1.1 (``make eco1-base-bench``)
     - closed: fails on 1.1 at cycle 324, readies + 12; ``test=resets`` passes in the release 1.2 run
   * - E3
     - A base run with a core reset longer than one handshake round shows no window, because the copy is loaded in
       the first cycle after the reset register releases, before any ready rises.
     - minor
     - The base runs use a 4-cycle core reset with ``forward_disable`` set, and a CTRL write during a 200-cycle reset.
     - ``make eco1-base-bench``, both runs failing on the 1.1 RTL
     - closed: the 4-cycle reset fails on 1.1 at cycle 247, readies + 9 (runs/eco1.rst)
   * - E4
     - With the bit set while 16 drains are outstanding, all 16 stay unacknowledged until acknowledged, and the core
       sees the bit one crossing after the ring's response. Fences with W in their predecessor set then wait for
       drains one at a time, so the 8 barriers fill and ``fence_ready`` falls.
     - minor
     - The interface says the limit holds once the earlier drains are acknowledged, gives the crossing delay, and says
       that ordering records can stall.
     - the patched bench's runs that set the bit with 16 outstanding, and fences, releases and atomics under the mode
     - closed: ``test=single_drain`` passes in the release 1.2 run, ``fence_ready`` low for 353 cycles
   * - E5
     - The drain gate taken from ``drains_outstanding`` in the same cycle missed setup by 205 to 230 ps on the
       router's extraction of the ECO'd top: the tag registers lie 150 um from the issue logic, and the spares are
       small RVT cells off the path.
     - serious
     - ``single_hold_q`` registers "a drain outstanding or issued", which covers every cycle with one outstanding and
       holds issue at most one cycle longer. The hold term joins the issue logic at an input with 143 ps of slack.
     - the ECO's own timing and sign-off's slack check on the ECO'd top; the patched bench's single drain runs
     - closed: sign-off's setup +29.2 ps on the ECO'd top, the 1.1 top's own; drain issue registers +48.0 ps at SS

Release 1.3 findings
--------------------

Release 1.3 (Inshore-LSQ plan, Clock tree, Power and Release 1.3: the fold) was read before its trees were built, by a
reader who had the requirements, the plan's release 1.3 section and the 1.2 records, with the clock tree and pin
scripts, the bank's constraints and the lock, and who worked cases through them. The state column gives the run that
covers each, the release 1.3 run (runs/release.rst) unless it names another. The reading did not reach IR drop at
the trunk's buffers, hold at FF of paths between taps beyond the alignment check, or mutants under the locked bench,
which the release run's ir, slack and mutants checks cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - State
   * - P1
     - The fold changes four RTL files that the lock held in their 1.1 form, so its first landing would fail the lock
       check at both levels, and so would any later RTL change for power.
     - serious
     - The lock drops rtl/ and the ECO level's limits and holds the 1.2 testbench as tb/. Release 1.2 is rebuilt from
       a clean clone of its release commit 12405fc, outside the project's folder.
     - ``signoff run --only lock,bench`` on the folded sources at both levels; the lock and bench checks of every
       whole run
     - closed: lock 3 of 3 at both levels, bench 15 of 15 at the bank and 16 of 16 at the top
   * - P2
     - Both levels placed their pins again after global placement, so the fold's netlist (18,217 cells against
       18,236) and any new placement would move the West, East and bank signal pins, and with the ECO level gone
       nothing held them.
     - serious
     - Every signal pin is read as fixed from a committed footprint file, written from the 1.2 release layouts, in the
       floorplan and again after the first global placement. A check compares each level's LEF pins, outline and
       macro places with 1.2's.
     - ``make footprint-lsq_bank footprint-lsq_top`` in ``make signoff``, ``make handoff`` and CI;
       ``make footprint-fails`` on a bank LEF with one pin moved
     - closed: both pass on the 1.2 and the 1.3 layouts (681 and 918 pins, all FIXED); fails on a pin moved one
       track
   * - P3
     - The insertion targets were on two scales: the bank's against its mean without derate (187.1 ps), the top's
       against sign-off's derated mean (406.5 ps). With the bank at 140 ps without derate, the top's 320 ps left
       165 ps to the bank pins, against 209 ps in 1.2 over the same 120 + 108 + 54 um.
     - serious
     - Both targets in sign-off's derated terms, the bank at most 150 ps and the top at most 330 ps, with stages and
       buffer sizes derived before the first run. The derivation then moved the split to 165 ps in a bank and 165 ps
       to the bank pins, keeping 330 ps in all.
     - the derivation (Inshore-LSQ plan, Clock tree); ``make clock-insertion-lsq_bank clock-insertion-lsq_top`` with
       the targets, in ``make signoff``
     - closed: bank 160.5 ps, top 312.8 ps, bank pins within 6.4 ps at SS
   * - P4
     - A swap or downsizing stage judged at each level alone can spend the flat margin, +5.7 ps in 1.2 on a bank's
       last chain flop to ``scan_out[47]``: the bank timed that output against 560 ps outside, while the top allows
       435 ps.
     - serious
     - The bank's output budgets follow from the top's port budgets and the wire to the port (``scan_out`` 621 ps:
       the top's 435 ps, 176 ps of wire and buffers, 10 ps between bank pins). The power stage leaves clock cells and
       the paths to a bank's outputs alone, and flat timing is its acceptance test.
     - ``make flat-timing`` after the power stage, in ``make signoff``
     - closed: flat +27.2 ps setup at SS, +10.0 ps hold at FF in both modes (1.1: +18.5, +4.9, +4.5)
   * - P5
     - The 5% power target had no derivation. The register files take about 63 of 132.28 mW and stay, and at TT the
       SLVT cells leak under 1 mW in all, so 6.6 mW would have had to come from a clock network whose share no record
       gave. The integration notes also called the eight banks' 115.5 mW the register files' power.
     - serious
     - A split of 1.2's power by group first (runs/recovery.rst), then targets tied to it: each level's clock tree 25%
       below 1.2's (a bank at most 0.961 mW, the top at most 2.955 mW) and the block at most 128.73 mW. The
       integration notes give the register files' 62.77 mW.
     - ``make power-groups-lsq_bank power-groups-lsq_top`` with the targets, in ``make signoff``; the top's
       ``power_mw`` goal
     - closed: trees 0.944 mW a bank and 2.645 mW at the top, block 127.58 mW
