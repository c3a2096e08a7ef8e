Bench: surviving mutants and replay causes
==========================================

Surviving mutants
-----------------

The mutation check of the sign-off left four survivors in the bank's draw of 30 and one in its control draw of 20, and
one in the top's draw of 30. We worked out for each what it changes at the ports and added a directed test where
something changes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does at the ports
     - Answer
   * - bank 1
     - ``performed_q`` of load queue entry 11 is set in every cycle out of reset
     - a load in entry 11 counts as performed while still in stages 4 and 5, so a store search one or two cycles
       after it flushes it instead of making it replay, and a snoop marks it instead of making it replay
     - in-flight sweep (run snoops)
   * - bank 15
     - the store-data read port's wait counter never counts
     - a drain never takes the read port from forwarding, so a bank that forwards in every cycle holds its committed
       stores back until forwarding stops
     - read-port test (run forwarding)
   * - bank 16
     - ``older[26][3]`` of the load age matrix stuck at 0
     - entry 26 never sees entry 3 as older, so when both are flush candidates and 3 is the older one, both are
       picked and the flush presents the OR of their ROB IDs and PC hashes
     - age-pair sweep (run violation)
   * - bank 20
     - ``complete_entry[17]`` inverted where the load queue marks an entry performed
     - entry 17 is marked performed in a cycle in which no load completes with a replay, which for a load that follows a
       miss through stage 5 is its own stage 4, so a store search two cycles after it flushes it instead of making it
       replay
     - in-flight sweep, first load of each entry (run snoops)
   * - bank 98
     - ``~reset_n`` stuck at 0 in the enable of the bank's result clock gate
     - none at the top's ports (below)
     - listed as a survivor
   * - top 22
     - ``~reset_n`` stuck at 0 in the enable of bank 4's drain-response clock gate
     - none at the top's ports (below)
     - listed as a survivor

The existing tests met loads in flight only in the first entries of a bank, had no check that a waiting drain takes
the read port (the reference model accepts either outcome for the forwarding load there), and checked the flush pick
for few pairs of entries as the two oldest candidates. The new tests are these.

* In-flight sweep (run snoops, banks 0 and 3). Every load queue entry in turn takes four loads, each met by a store
  search or a snoop one or two cycles after its transfer, and each must replay. A filler that misses then holds the
  entry, so the next load takes the entry above it, and the ROB head finally takes entry 31. The first load of each
  entry follows the filler's miss through stage 5 and is met two cycles late, which is the case of mutant 20. Bank 0
  meets it with a store, bank 3 with a snoop.
* Read-port test (run forwarding, banks 0 and 5). A committed store waits to drain while 28 loads forward from a
  younger store of the same bank, one a cycle on one port. The bench requires the drain while those loads still
  hold the read port, and exactly one of them to replay. The reference model leaves the outcome of each forwarding
  load open near a waiting drain, so this is checked by the test itself.
* Age-pair sweep (run violation, bank 0). 31 byte loads of one doubleword fill entries 0 to 30 in allocation order,
  and their program order steps through the entries by a stride. A store of the whole doubleword stands just before
  each load in program order, so its flush candidates are that load and every younger one, and the pick must name the
  oldest. Strides 1 to 30 cover the two oldest candidates for 900 of the 930 ordered pairs of entries 0 to 30. The
  stores share a line and drain one at a time, so they come every four cycles with one-cycle acknowledgements.

A first version of the in-flight sweep met the first load of each entry one cycle after its transfer and still let
mutant 20 survive (29 of 30). Entry 17 is marked performed only at the end of its load's stage 4, so a search in that same
cycle still finds the load in flight, and only a search one cycle later sees the difference.

Entry 31 is taken only by the ROB head, which can never be a violation candidate, so the age-pair sweep does not reach
it. The read-port test is the only check of the port's four-cycle limit, and it bounds the drain by the end of the
forwarding stream, not by the exact cycle.

Why 98 and 22 change nothing at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the bank's result stage, ``res_rob_id`` and ``res_data`` are registers behind a clock gate enabled by
``stage5_valid_q | res_valid_q | ~reset_n``. The reset term clears them during a core reset. Without it they keep
their last value, or their power-up value, while ``res_valid`` is low, until the bank's next result. Whenever
``res_valid`` is high the gate was open in the cycle before, because ``res_valid_q`` is loaded from a stage 5 that was
valid, so the fields are those of the current result. The only reader is the top's result return, which takes a
bank's ``res_rob_id`` and ``res_data`` only through ``bank_res_valid``. No port of ``lsq_top`` changes. The bank's own
ports do change (non-zero fields while ``res_valid`` is low), but the bank's sign-off runs the top's bench, which sees
the top's ports only and may not look inside the block. Only a bench of ``lsq_bank`` alone, checking that every result
field is zero while ``res_valid`` is low, could catch 98. Such a bench would be an extra bench in the bank's sign-off
configuration, which this record does not add.

Mutant 22 is the same change in bank 4's drain-response register. The top's drain sequencer loads a reorder slot's
fields only through that slot's clock gate, which opens on ``drs_valid`` of a bank with the slot's number, and takes
the fields from the bank that the slot was issued to. ``drs_valid`` rises only after ``read_valid_q``, which opened the
response gate in the cycle before, so a slot never takes a stale field, and no port of the top changes. At the top
level, where the ports are the top's, 22 is equivalent. The sign-off's own proof did not decide it within its time.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - lsq_bank
     - all (at least 85%)
     - 26 of 30
     - 30 of 30
     - none
   * - lsq_bank
     - control (at least 70%)
     - 19 of 20
     - 19 of 20
     - 98
   * - lsq_top
     - all (at least 85%)
     - 29 of 30
     - 29 of 30
     - 22
   * - lsq_top
     - control (at least 70%)
     - 20 of 20
     - 20 of 20
     -

The figures before are from the whole sign-off runs of both levels (build/signoff/lsq_bank and build/signoff/lsq_top)
and the bank's ``--only mutants`` run before this work. The figures after are from ``signoff run
signoff/LEVEL.toml --only mutants -j 4`` into build/signoff/bench.mutants_bank and build/signoff/bench.mutants_top.

.. code-block:: text

   lsq_bank before (build/signoff/lsq_bank.mutants)
   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

   lsq_bank after (build/signoff/bench.mutants_bank)
   PASS  mutants      2 of 2 items passed, 368 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 98 (control): rtl/lsq_bank_result.sv:180: '~reset_n' stuck at 0 in
                 'stage5_valid_q | res_valid_q | ~reset_n', in the logic of u_result.u_result_clock_gate.enable

   mutant 1, test=snoops:      BENCH FAIL cycle 847: res0 rob 136 miss (data 0000000000000000), expected replay
                               BENCH FAIL cycle 848: flush rob 136 cause 0 pc 0abc088, expected none
   mutant 15, test=forwarding: BENCH FAIL cycle 8744: bank 0: the waiting drain was presented at script cycle 40,
                               not while the forwarding loads of cycles 4 to 31 held the read port
                               BENCH FAIL cycle 8744: bank 0: 0 forwarding loads replayed while a drain waited for
                               the read port, expected one
   mutant 16, test=violation:  BENCH FAIL cycle 14860: flush rob 7 cause 0 pc 0abc1fd, expected rob 3 cause 0 pc 0abc003
   mutant 20, test=snoops:     BENCH FAIL cycle 955: res0 rob 166 miss (data 0000000000000000), expected replay

   lsq_top after (build/signoff/bench.mutants_top)
   PASS  mutants      2 of 2 items passed, 678 s
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: survivor 22 (all): rtl/lsq_bank_drain.sv:120: '~reset_n' stuck at 0, in the logic of
                 u_bank4.u_drain.u_response_clock_gate.enable

Replay causes
-------------

The reference model now records, for every load, each cause that lets it replay, and the bench prints at the end of
every run how many replays fell under each, counting each replay once under the first cause that applies (the order of
the pipeline). The random run (``+test=random +seed=1``) gave this in Verilator, in the sign-off's bench check of the
top (build/signoff/bench.lsq_top):

.. list-table::
   :header-rows: 1

   * - Cause
     - Where it is decided
     - Replays
   * - ordering record holds the load
     - top, stage 2
     - 1,923
   * - ordering record complete at the ports, not yet released
     - top, stage 2
     - 45
   * - younger of two loads in one bank
     - top, stage 2
     - 22
   * - load queue full
     - bank, stage 3
     - 0
   * - store search in the same cycle
     - bank, stage 3
     - 2
   * - snoop in the same cycle
     - bank, stage 3
     - 4
   * - youngest older store covers part of the load
     - bank, stage 3
     - 29
   * - youngest older store has no data
     - bank, stage 3
     - 1
   * - youngest older store is an SC or AMO
     - bank, stage 3
     - 18
   * - youngest older store is lost
     - bank, stage 3
     - 4
   * - forwarding disabled
     - bank, stage 3
     - 0
   * - read port taken by a drain
     - bank, stage 4
     - 0
   * - forwarded data fail parity
     - bank, stage 5
     - 0
   * - store search in stage 4 or 5
     - bank, stages 4 and 5
     - 0
   * - snoop in stage 4 or 5
     - bank, stages 4 and 5
     - 15
   * - total
     -
     - 2,063 of 2,682 results not killed

14 replays had more than one cause and none had no cause, and no other run, in either simulator, has a replay without
a cause. Every cause is an outcome that the interface lists under
Loads, so no replay in the run is one that the specification does not call for. The design has no replay for an older
store whose address has not arrived, which the specification answers with a later violation flush, and the line hold
holds drains only, so neither appears. The directed runs reach the causes that the random run does not: full load
queue (violation), forwarding disabled (forwarding), read port (forwarding), parity (parity) and the store search in
stages 4 and 5 (snoops).

Ordering records make 95% of the replays. The random run puts a fence in 1% of its operations and an acquire or
release record on about as many again, and its issue model sends a replayed load again 5 to 17 cycles after its
result, so a load that waits behind a barrier replays many times until the older operations retire. The 45 of the
second row came after the record's conditions had been met at the ports but before the barrier let loads go. A barrier
completes only once the commit-order queue's head has reached it, after every older committed store has been issued,
and the interface gives no bound for that delay. The model allows 12 cycles after the last older store was sent.

Gate-level runs
---------------

The bank's whole sign-off run (build/signoff/lsq_bank) failed gatesim on the routed netlist in two runs, from all four
start states, while the same run's RTL bench check and synthesized-netlist runs passed:

.. code-block:: text

   fail final/test=forwarding: fails from seed1, seed2, seed3, ones
        BENCH FAIL cycle 8756: bank 0: 9 forwarding loads replayed while a drain waited for the read port, expected one
   fail final/test=violation: fails from seed1, seed2, seed3, ones
        BENCH FAIL cycle 9418: violation: expected flush rob 177 cause 0, got valid 1 rob 176 cause 1

The netlist is not the cause. That run compiled the bench while the new tests were still being written. Its RTL bench
check and its synthesized-netlist runs were built from a bench without them (the forwarding run had 451 loads and
stopped at line 2994 of the testbench), and its routed-netlist runs from an earlier draft of them (stopping at line
3119). The draft had two faults, both fixed in the tests as committed:

* The read-port test sent 40 forwarding loads instead of 28. The load queue holds 32 loads and keeps its last entry
  for the ROB head, so after the one replay for the read port the queue was full, and the last 8 loads replayed for
  that reason. The test counts every replay of its stream, so it counted 9.
* The age-pair sweep sent its stores every two cycles, with the run's acknowledgement delays of 2 to 6 cycles. The
  stores share a line and drain one at a time, so the store queue of 24 entries filled and store 176 was refused with
  a flush of cause 1, which is the specified outcome for a full store queue. The test expected the violation of load
  177 instead. The committed sweep sends a store every four cycles with one-cycle acknowledgements. The errors that
  follow in that run come from the script going on without the squash that a ROB would send after the flush.

To show that the draft fails in the same way without the netlist, we rebuilt it on the RTL in Verilator from the
committed testbench with those two changes undone (a stream of 40, stores every two cycles, default acknowledgement
delays). From the random start of seed 1, every BENCH FAIL line and the summary of both runs are the same as in the
routed-netlist logs. The flattened routed netlist of that run is also byte for byte the one that the bank's run below
used.

With the committed bench, gatesim passes at both levels, on the synthesized and the routed netlist, from all four
start states.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - forwarding (final)
     - violation (final)
     - gatesim
   * - build/signoff/lsq_bank, whole run
     - draft of the new tests
     - fails, 4 of 4 starts
     - fails, 4 of 4 starts
     - 22 of 24
   * - build/signoff/gs.bank, ``--only gatesim``
     - committed
     - passes, 4 of 4 starts
     - passes, 4 of 4 starts
     - 24 of 24, 539 s
   * - build/signoff/gs.top, ``--only gatesim``
     - committed
     - passes, 4 of 4 starts
     - passes, 4 of 4 starts
     - 24 of 24, 370 s

The top's run took the top's layout as it stood when the run started. A newer top layout was written during the run
and has not been simulated at gate level here. The bench was not changed for this finding. With it, ``--only
lock,design,bench,coverage,mutants`` passed again at both levels (build/signoff/gs.lsq_bank.src and
build/signoff/gs.lsq_top.src), with the mutant draws as above: the bank 30 of 30 and 19 of 20, the top 29 of 30 and 20
of 20.

Simulators
----------

All twelve runs pass in Verilator, as the sign-off builds the bench, and in the simulator, from the same sources with the
macro's and the kit's cell models. The sign-off's own checks with the new bench, ``--only lock,design,bench,coverage``,
passed at both levels (build/signoff/bench.lsq_bank and build/signoff/bench.lsq_top), with 100% of lines and branches
covered at each. The twelve runs together took 15.1 s in Verilator in the bank's run, against 14.5 s in the top's last
whole run. The violation run grew from 2.8 s to 3.8 s with the age-pair sweep.

.. code-block:: text

   lsq_bank  PASS  bench        15 of 15 items passed, 181 s
             PASS  coverage     3 of 3 items passed, 184 s
   lsq_top   PASS  bench        16 of 16 items passed, 147 s
             PASS  coverage     3 of 3 items passed, 167 s
             lines 100 % (at least 90), 990 of 990 covered
             branches 100 % (at least 90), 244 of 244 covered

The simulator's random run passes with other traffic than Verilator's: 3,124 loads against 2,747, and 2,426 replays of
3,033 results, of which 2,325 held by ordering records, 40 in the open release window, 14 same-bank pairs, 16 partial
covers, 13 snoops and one store search in stage 4 or 5, and no replay without a cause. The bench draws its random
numbers from one generator in both clock domains, and the two simulators probably order a ring_clk and a core_clk edge
of the same instant differently, after which the traffic differs. We did not trace the first divergence.

Not run
-------

The bench of
``lsq_bank`` alone that mutant 98 would need does not exist, and the interface still gives no bound for the delay from
a barrier's conditions to the release of the loads that it holds.

Release 1.3: the fold
---------------------

With ECO 1 folded into rtl/ and tb/, both levels run the 1.2 bench (runs ``resets`` and ``single_drain`` in place of
``core_reset`` and ``ring_reset``). ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 4`` passed at both
levels (build/signoff/fold.lsq_bank.bench, 15 of 15 bench items; build/signoff/fold.lsq_top.bench, 16 of 16), with
forwarding in 7 cycles, the full workload rates and 62 single-mode drains per 1,000 cycles. Coverage is 100% of lines
and branches at both levels: the bank 301 of 301 and 82 of 82, the top 990 of 990 and 242 of 242.

The mutant draws are those of release 1.2, since they are drawn from the same RTL (the top's from the patched copy
then). The top's verdicts equal those of the ECO'd top's 1.2 run: 29 of 30 and 20 of 20, survivor 22 as above. The
bank lost one:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does at the ports
     - Answer
   * - bank 97 (control)
     - ``stage5_rob_id_q < retire_prev`` stuck at 1 where the bank's flush stage judges a squash
     - a violation in the bank's last stage is taken as wrapped past the retire pointer, so a squash of younger slots
       in that very cycle kills its flush, and the ROB never hears of the violation
     - second part of tests/cases/store_flush_before_retire.case (run cases)

In release 1.2 the bank was signed off on the 1.1 bench, whose ``ring_reset`` run caught 97. Neither the 1.2 bench's
reset runs, in the power-up order, nor any other of its runs catches it. We did not trace which event of the 1.1 run
met it. The testbench is locked and replays only the case files that it lists, so the
new test is a second part of a listed case rather than a file of its own: after the first part, a load of slot 3
performs before the older store of slot 2 arrives, the ROB squashes from slot 5 on in cycle 47, and the case expects the
violation flush of slot 3 in cycle 52, then squashes, retires and sends the load again as the first part does. A sweep
of the squash over cycles 44 to 53, on a copy of the RTL with the mutation made by hand (build/fold/mut97), failed only
at cycle 47 ("no flush, expected rob 3 cause 0"); the unchanged RTL passes at every cycle of the sweep. The design was
not changed.

.. code-block:: text

   lsq_bank before (build/signoff/fold.lsq_bank.mutants)
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 97 (control): rtl/lsq_bank_flush.sv:136: 'stage5_rob_id_q < retire_prev' stuck at 1,
                  in the logic of u_flush.flush_valid
            note: survivor 98 (control): rtl/lsq_bank_result.sv:180: '~reset_n' stuck at 0 in
                  'stage5_valid_q | res_valid_q | ~reset_n', in the logic of u_result.u_result_clock_gate.enable

   lsq_bank after (build/signoff/fold.lsq_bank.mutants.after)
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
            mutant 97: caught, test=cases; survivor 98 as in release 1.2

   lsq_top before and after (build/signoff/fold.lsq_top.mutants, fold.lsq_top.mutants.after)
   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: survivor 22 (all): rtl/lsq_bank_drain.sv:120: '~reset_n' stuck at 0, in the logic of
                  u_bank4.u_drain.u_response_clock_gate.enable

With the extended case the bench, coverage and mutant checks passed again at both levels
(build/signoff/fold.LEVEL.bench.after, fold.LEVEL.coverage.after and fold.LEVEL.mutants.after), with the same coverage.
Survivors 98 and 22 remain, for the reasons given above: neither changes a port of ``lsq_top``.

A fault in the load hold's squash compare
-----------------------------------------

A one-line fault outside the sign-off's mutant draws passed every run of the bench at commit b2c58c0:

.. code-block:: text

   rtl/lsq_fence_tracker.sv, line 491, in the branch where the picked barrier and the squash lie in different laps
   of the ROB IDs (entry_wrapped_pick != squash_wrapped)
   as written: oldest_covered = squash_valid && !entry_spared_pick && entry_wrapped_pick;
   the fault:  oldest_covered = squash_valid || !entry_spared_pick && entry_wrapped_pick;

``oldest_covered`` takes the hold of the oldest barrier that holds loads away for the next cycle. The fault changes it
in two kinds of cycle, and each shows at the load result ports of ``lsq_top``:

* A squash whose slot lies in the next lap (below the pointer) while the barrier lies in the current one. The barrier
  is older than every squashed slot and stays (the per-barrier kill compare is unchanged), but for one cycle its hold
  goes, so a load between the barrier and the squashed slot that reaches the hold check in the cycle after the squash
  misses instead of replaying. A barrier that the pointer has passed is not affected: it holds every load through
  ``hold_all``.
* A cycle without a squash, for a barrier in the next lap that the pointer has not passed, when the squash ID's port
  register holds an ID at or above the pointer. The bench drives the idle ID field with random noise, so the random
  runs can meet this, and none did; a case file can't set that noise.

The new test is the second part of tests/cases/squash_reached_release.case (run ``cases``). The testbench is locked
and replays only the case files that it lists, so the test is a second part of a listed case rather than a file of its
own, as for bank mutant 97. With the pointer at 490, a fence r,r at slot 495 holds every load after it, the ROB
squashes from slot 5 in cycle 176, and loads of slots 496 to 503 are presented on both load ports in cycles 175 to 178,
each expected to replay. The first kind of cycle above is what it reaches; the second is left to the random runs.

The fault was made by hand in a copy of the RTL and the bench built in Verilator with the sign-off's own options
(build/exp/mut; the unchanged copy in build/exp/orig). On the faulty copy, all eleven other runs pass, run ``cases``
passes with the case as it stood at b2c58c0, and with the second part it fails:

.. code-block:: text

   BENCH FAIL cycle 4091 (3555.948 ns): res0 rob 500 miss (data 0000000000000000), expected replay
   BENCH FAIL cycle 4091 (3555.948 ns): res1 rob 501 miss (data 0000000000000000), expected replay
   BENCH FAIL cycle 4091 (3555.948 ns): tests/cases/squash_reached_release.case:38: expected res1 rob 501 hit 0
                                        replay 1 data 0000000000000000, got valid 1 rob 501 hit 0 replay 0 ...
   BENCH FAIL cycle 4091 (3555.948 ns): tests/cases/squash_reached_release.case:37: expected res0 rob 500 hit 0
                                        replay 1 data 0000000000000000, got valid 1 rob 500 hit 0 replay 0 ...
   BENCH FAIL: 4 errors

A sweep of the squash over cycles 172 to 179 failed the faulty copy at cycles 174 to 177, each time on the two loads
presented in the cycle after the squash, and passed the unchanged RTL at every cycle. With the squash at 172 or 173 the
loads that follow it by one cycle are not presented, and at 178 and 179 none is left. In a first draft with the fence
presented in cycle 170, five cycles before the first load, squashes at 174 and 175 did not fail the faulty copy; we did
not trace which part of the hold covered those loads then. The committed case presents the fence in cycle 165, ten
cycles before the first load. The RTL was not changed.

With the second part, at commit 5e067f0 on this machine: ``make bench`` passed at both levels (build/signoff/lsq_bank.bench,
15 of 15 bench items; build/signoff/lsq_top.bench, 16 of 16), ``make mutants-lsq_top`` passed with the draws of
release 1.4, 29 of 30 and 20 of 20 (survivor 22 as above), and ``make coverage-lsq_top`` with 990 of 990 lines and 242
of 242 branches.

On a clean clone of ad83ede with an empty HOME, ``.ci/run`` passed in 1,723 s. In the same clone ``make signoff``
then gave SIGNOFF PASS at ``lsq_bank`` (29 passed, record 21 of 21) and ``lsq_top`` (30 passed, record 22 of 22),
bench 15 of 15 and 16 of 16, gatesim 24 of 24 at each level on the synthesized and routed netlists with the new part,
and every project check of the release passing (exit 0, 114 minutes). Both layouts are release 1.4's to the byte (DEF
md5 47082e17 and 46375a3e).
