Inshore-LSQ plan
================

Inshore-LSQ is the load-store ordering unit of one out-of-order RISC-V core. It forwards store data to younger loads,
catches loads that performed too early, drains committed stores to the L1 in program order and applies the RVWMO
fences and acquire and release annotations. Loads read the L1 in parallel, and the LSQ answers each of them with a hit
and forwarded data, a miss (use the L1's data) or a replay. The ports and their rules are in the interface
specification (doc/interface.rst). This page is the specification of how the block does it, with its floorplan,
clocking and budgets.

The design is one top level, ``lsq_top``, around eight hardened copies of ``lsq_bank``. A bank owns every 64-byte line
whose ``addr[8:6]`` equals its number, so a line, its snoops and its stores all meet in one bank, and the top needs no
cross-bank address compare. The banks stand in two rows of four with the top's logic in a horizontal spine between
them.

The plan follows the Inshore-LSQ architecture. Where it refines it, the change and its reason are stated below and
entered in doc/design_review.rst.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - ``LQ_ENTRIES``
     - 32
     - the first synthesis sets it (16 to 32) to come nearest 31,000 cells a bank
   * - ``SQ_ENTRIES``
     - 24
     - three quarters of the load queue
   * - Store-data macros
     - 2 per bank, 32 x 46
     - 80-bit words (64 data, 8 byte enables, 8 parity) in two words of 46
   * - Load-payload macro
     - 1 per bank, 32 x 46
     - ROB ID (9), destination (7), PC hash (28), parity (2)
   * - Commit-order queue
     - 256 positions
     - 8 x 24 committed stores at most, rounded up to 8 lanes of 32
   * - Drain tags
     - 16
     - the requirements' outstanding drains
   * - Ordering barriers
     - 8
     - a record takes one or two

Pipeline
--------

A load presented in cycle t gets its result presented in cycle t+7. Each stage ends in a register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Place
     - Work
   * - 1
     - t
     - top, port edge
     - port register, capture only
   * - 2
     - t+1
     - top and spine
     - bank decode, same-bank arbitration, barrier hold, squash and reset kill; the request crosses the spine to the
       bank's input register
   * - 3
     - t+2
     - bank
     - forwarding search, store search, snoop match, load-load check, allocation, store-data write
   * - 4
     - t+3
     - bank
     - encoded select drives the store-data read address (and the payload read address for a flush); the macro
       registers it
   * - 5
     - t+4
     - bank
     - macro data, parity check, byte select, outcome; bank output register
   * - 6
     - t+5
     - spine
     - AND-OR return of eight bank results onto two result buses; the eight flush requests registered; West-end
       register
   * - 7
     - t+6
     - top, West edge
     - flush pick (the oldest request), squash kill of results and flushes; result and flush port registers, presented
       in t+7

The plan's stage 1 put bank decode and arbitration in front of the port register. We moved them behind it into stage 2,
so every input port goes straight into a register and the port budgets keep all their slack. Stage 2 then carries both
the arbitration and the spine crossing, which it can afford because the arbitration is a 3-bit bank compare and a
precomputed ROB-distance compare.

A load that the top replays in stage 2 (the younger of a same-bank pair, or one held by an ordering barrier) never
reaches a bank. It travels down a shadow pipeline in the top with its ROB ID and is merged into the return in stage 6,
so every load keeps the fixed seven-cycle latency.

The retire pointer and the ROB's squash pass through the same two register stages as the requests, so a bank sees them
in the order presented.

Stage 3 in a bank
~~~~~~~~~~~~~~~~~

The forwarding search is the tightest path. Every store entry compares its 42-bit tag with the load's and its byte mask
with the load's mask. The older mask comes from each entry's ROB distance, which is recomputed and registered every
cycle, so stage 3 only compares registered values. Candidates are ``match & older & valid``, and the youngest candidate
is the one whose age-matrix row shows no younger candidate, an AND-OR over 24 inputs. The one-hot select is encoded only
in stage 4.

A load hits when the youngest candidate covers every byte, holds its data, is a plain store, is not marked lost and
gets the read port. It misses when there is no candidate. Every other case replays, as doc/interface.rst lists.

The store search compares the store with every younger load entry. Entries still in stages 4 and 5 (in flight) replay,
and performed ones are violation candidates. The snoop compares the 39-bit line tag with every load entry, with the
load in stage 3, and with every store entry that has been sent to the L1 and not acknowledged. The load-load check
compares a load with every younger performed load entry whose line was snooped, counting the snoop of the same cycle.

Queues and age
~~~~~~~~~~~~~~

Loads and stores arrive in execution order, not program order. Each queue therefore writes its age matrix at
allocation from ROB distances, and a committed store is older than every uncommitted operation. A committed store's
slot may already be reused, so its ROB ID is never compared again. Each queue keeps its last free entry for the
operation at the ROB head, so the head always makes progress.

A bank sends at most one flush request a cycle: the oldest of its violation and load-load candidates (by the load age
matrix), or a store that found the store queue full if that store is older. The PC hash is read from the payload macro
in stage 4. The top presents the oldest of the eight banks' requests, seven cycles after the transfer that caused it.
The pick compares every pair of requests by ROB distance in stage 7, because it did not fit with the spine wire in
stage 6.

Replays
~~~~~~~

A load can be told to replay in three places. The top replays it in stage 2 when a barrier holds loads or when it is
the younger of two loads to one bank. The bank replays it in stage 3 when its load queue has no room, when the store
search or the snoop of the same cycle meets it, or when the youngest older overlapping store cannot forward (it covers
only part of the load, has no data, is an SC or AMO, is marked lost, or forwarding is disabled). In stages 4 and 5 it
replays when a later store search or snoop meets its load queue entry, when a drain took the store-data read port, or
when the forwarded word fails its parity check. Each of these is an outcome that the Loads section of the Inshore-LSQ
interface gives. The design has no replay for an older store whose address has not arrived (a load that performs ahead
of it is flushed later), and the line hold only holds drains.

The testbench counts every replay under the first of these causes that applies, in the order above. In its random run
(``+test=random +seed=1``, in Verilator as the sign-off runs it, run record "Bench: surviving mutants and replay
causes") 2,063 of the 2,682 results that were not killed were replays:

.. list-table::
   :header-rows: 1

   * - Cause
     - Replays
   * - barrier holds the load
     - 1,923
   * - barrier complete at the ports, not yet released
     - 45
   * - younger of two loads in one bank
     - 22
   * - store search in the same cycle
     - 2
   * - snoop in the same cycle
     - 4
   * - youngest older store covers part of the load
     - 29
   * - youngest older store has no data
     - 1
   * - youngest older store is an SC or AMO
     - 18
   * - youngest older store is lost
     - 4
   * - snoop in stage 4 or 5
     - 15

The other causes (full load queue, forwarding disabled, read port, parity, store search in stage 4 or 5) did not occur
in that run, 14 replays had more than one cause, and none had no cause. Barriers make 95% of the replays. The random
run puts a fence in 1% of its operations and an acquire or release record on about as many again, and its issue model
sends a replayed load again 5 to 17 cycles after the result, so a load that waits behind a barrier for older operations
to retire replays many times. The 45 of the second row were presented after the barrier's conditions had been met at the
ports but before it completed. A barrier completes only once the commit-order queue's head has reached it, which is after
every older committed store has been issued; the interface bounds that delay (doc/interface.rst, Ordering records).

Bank ports
----------

``lsq_bank`` is delivered and timed as a partition of its own, with its own views, and is built for ``LQ_ENTRIES`` 16
to 32 (``SQ_ENTRIES`` is three quarters of it). Every input goes straight into the bank's input register and every
output comes from a register. In the table, cycle 0 is the cycle in which a value stands at the bank's input pins, at
whose end the input register loads it (the end of stage 2); the bank's work on it starts in cycle 1 (stage 3).

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Carries
     - Cycle
   * - ``ld_sel``, ``ld0_*``, ``ld1_*``
     - in
     - the bank's load of each port (``ld_sel`` bit p selects port p): tag, mask, ROB ID, destination, PC hash
     - searched in cycle 1; its result on ``res_`` in cycle 4
   * - ``st_*``
     - in
     - store, SC or AMO address: tag, mask, ROB ID, kind
     - written into a free entry and searched against the loads in cycle 1; a flush for it in cycle 4
   * - ``sd_*``
     - in
     - store data by ROB ID, with byte enables
     - written into the store-data macros in cycle 1; dropped if no uncommitted entry has the ROB ID
   * - ``snp_*``
     - in
     - a line leaving the L1, ``addr[47:9]`` of it
     - matched against the loads in the queue and in stages 3 to 5 and the stores read for draining in cycle 1
   * - ``rob_retire_ptr``, ``rob_squash_*``
     - in
     - the retire pointer every cycle, and the squash
     - the stores that a step passes are committed in cycle 1 and reported on ``cmt_mask`` in cycle 2; a squash kills
       the stage-3 requests and the results and flushes in stages 4 and 5 in cycle 1, and its entries are gone from
       cycle 2 (an atomic committed in cycle 1 stays)
   * - ``drq_*``
     - in
     - a drain request with the sequencer's reorder slot
     - queued (8 deep) until a committed store not yet read is there and the store-data read port is granted, at the
       earliest in cycle 1; one response for each request, two cycles after its grant
   * - ``fre_*``
     - in
     - the entry of an acknowledged drain, as named by ``drs_index``
     - the entry is freed at the end of cycle 1: a search in cycle 1 still sees it, none from cycle 2 on
   * - ``cfg_*``
     - in
     - ``inject_parity`` and ``forward_disable`` from the core side's copy of CTRL
     - used from cycle 1
   * - ``res_*``
     - out
     - one load result: port, ROB ID, hit, replay, data in its lanes (zero unless a hit)
     - four cycles after the load's inputs, valid low for a killed load
   * - ``fl_*``
     - out
     - one flush request: ROB ID, cause, PC hash (zero for cause 1)
     - four cycles after the store or load that caused it; the oldest candidate of the bank and cycle
   * - ``cmt_mask``
     - out
     - bit k for the bank's store in slot ``prev + k`` that the pointer's step passes; an atomic at the pointer,
       with its data, at bit ``step`` (the next cycle when ``step`` is 8)
     - two cycles after the pointer's inputs
   * - ``drs_*``
     - out
     - the response to a drain request: the request's slot, the entry index, tag, data, byte enables, kind, and poison
       (the word failed its parity check); the oldest committed store of the bank not yet read
     - two cycles after the request's grant, three at the earliest after the request
   * - ``err_parity``
     - out
     - a word failed its parity check: a forwarding read, a drain read or a flush's payload read
     - the cycle after the failing read's data (cycle 4 of a load or flush, the response's cycle for a drain)
   * - ``scan_*``
     - in, out
     - eight chains, stitched in the layout
     - shift mode only

Commit, drain and ordering
--------------------------

Commit report
~~~~~~~~~~~~~

Each bank holds the retire pointer ``ptr`` and its value one cycle before, ``prev``. The pointer moves ``step = ptr -
prev`` slots, at most 8. In that cycle a bank marks committed every store in slots ``prev`` to ``ptr - 1``, frees the
loads there, and reports an 8-bit mask in which bit k names its store in slot ``prev + k``. An SC or AMO in slot ``ptr``
is reported at bit ``step`` once, when the pointer has reached it and its data have arrived, but only while ``step``
is below 8. The pointer waits on
an atomic until the L1 answers, so an atomic held back this way is reported the next cycle, and at most 8 bank numbers
are ever pushed in one cycle.

Commit-order queue
~~~~~~~~~~~~~~~~~~

The drain sequencer pushes the bank numbers of the reported slots into the commit-order queue in slot order, up to 8 a
cycle. The queue is 8 lanes of 32 positions, each lane written at most once a cycle, and each push gets its position as
a sequence number. A drain is issued from the head to its bank with one of 16 tags and one of 8 reorder slots. The
bank reads its oldest committed store that is not yet issued, which is the right one because a bank commits its
stores in age order. The read port of the store-data macros gives forwarding priority, and a drain request that has
waited four cycles takes it. Responses can therefore come back from different banks out of order, and the reorder
slots put them back in order. Each bank has its own
response bus to the top. The oldest response goes out on ``drn_`` once no sent, unacknowledged drain has the same
line. The acknowledgement frees the tag and tells the bank to free the entry.

Barriers
~~~~~~~~

The fence tracker turns each ordering record into one or two barriers and keeps them in program order. A barrier has a
position (just before or just after slot r), a predecessor set P and a successor set S.

.. list-table::
   :header-rows: 1

   * - Record
     - Barriers
   * - fence (P, S)
     - after r, P, S
   * - acquire
     - after r, RW, RW
   * - release
     - before r, RW, RW; after r, W, R
   * - acquire and release
     - before r, RW, RW; after r, RW, RW

A barrier before r is pushed when the pointer reaches r, and one after r when the pointer passes r. At the push it
takes the commit-order queue's next sequence number, b, so it stands between the stores of its program order. Only the
oldest barrier can complete, once it is pushed, the queue's head has reached b and, if P holds W, no drain is
outstanding. Until then no drain at or after b is issued, and if S holds R every load after the barrier's position
replays in stage 2.

Using barriers in the commit-order queue gives every ordering rule one mechanism.

* A fence completes when all older operations have retired and, with W in P, all older stores are acknowledged.
* A release waits for every older access, and the barrier after it keeps younger loads, acquires among them, waiting
  for its acknowledgement.
* An acquire on an AMO or SC holds younger loads and drains until the AMO is acknowledged, since its barrier is pushed
  only when the ROB retires the AMO after the L1 answers.
* Every drain waits behind every unfinished barrier, so an AMO, which is both a read and a write, is ordered by a fence
  whatever its successor set.
* A release on an LR holds the LR itself until the pointer reaches it and every older store is acknowledged.

The barriers hold more than RVWMO needs: a release store holds every younger load until it is acknowledged, not only
acquires. We accept the lost performance for one simple rule.

Squash
------

A squash in cycle s kills every uncommitted operation from the squashed slot on, in every queue and pipeline stage,
including the request presented in cycle s. Results and flushes that would be presented in s+2 or later come out with
valid low. A committed store and an atomic already pushed to the commit-order queue are never killed. The fence
tracker kills every barrier from the squashed slot on that the pointer has not passed, pushed or not, since its record
has not retired; a pushed barrier before r goes with the rest, and the load hold no longer counts it. The top kills
requests in stage 2, and results and flushes in stage 7 against the squashes of the last three cycles, which covers
whatever left a bank before the bank saw the squash. The banks kill entries and stages 3 to 5.

Resets
------

``core_rst_n`` goes through a first reset register in the top and a second in each bank. Each ready output is a
register of its own, loaded with ``core_rst_n & first & second``, so every ready falls with the first reset register and
rises only after the banks have left reset; ``fence_ready`` also needs two free barriers. Stage 2 kills every request while the first reset register is low, which
discards a transfer made in the cycle in which the reset was first sampled low.

The top's own units (steering, fence tracker, drain sequencer, return and the ring node's core side) are in reset while
the first register or the top's copy of the second is low. With a reset of one sampled low cycle they are then in reset
in the banks' reset cycle as well as in the cycle before it, so nothing that a bank sent before its reset (commit
reports, results, flush requests, drain responses, parity reports) is taken after it, and no drain request or free
that the top sent before it reaches a bank after it. A result, flush or drain from before the reset is presented at
most in the cycle after ``core_rst_n`` is first sampled low.

The ring node's two handshake crossings run continuously, each sending its whole word again as soon as the previous one
is acknowledged. After a reset of either domain the crossings start again from their reset state, so the control word
reaches the core side and the status reaches the ring side within a few ring cycles, without a separate resend
mechanism.

Memories
--------

Each bank holds three ``fakeregfile_32x46`` two-port macros behind the wrapper ``lsq_sram_32x46``: ``u_store_data_lo``,
``u_store_data_hi`` and ``u_load_payload``, 24 in the design. The memory release withdrew the 64x64 two-port shape that
store data was planned on, so store data were rebanked on two 32x46 macros at the same latency (doc/rebank.rst). The
project's macro-set script writes the release's views from the installed kit, without the withdrawn shape, into the
build folder, and the flow reads macros only from there.

The macro has a typical view only (0.7 V, 25 C): 218 ps from clock to data, 50 ps setup and hold. It is timed with a
10% derate at every corner, and every figure that rests on it is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Drives
   * - ``core_clk``
     - 869 ps
     - func
     - everything but the ring node
   * - ``ring_clk``
     - 5.0 ns, asynchronous
     - func
     - the ring node
   * - ``core_clk``
     - 10 ns
     - shift
     - every flop; ``test_mode`` selects ``core_clk`` for the ring node

Setup uncertainty is 3% of the period (26 ps), hold uncertainty 8 ps. Crossings between the clocks go through
``lsq_sync`` and are bounded by a maximum delay of one core period. Clock gates (``lsq_clock_gate``, the kit's ICG with
its test enable on ``scan_en``) sit on queue entries and wide stage registers.

Timing budget
-------------

At the slow corner an LVT scan flop takes about 80 ps from clock to Q and 31 ps of setup with the scan mux. A stage
then has (869 - 26 - 80 - 31) / 1.05, about 697 ps, less about 25 ps of clock OCV, so 670 ps of logic and wire.

Stage 2 and stage 6 cross the spine, up to 370 um from the West end to the far bank. We split each of these stages
between the levels at the bank pins, which gives the bank its port budgets.

.. list-table::
   :header-rows: 1

   * - Bank port group
     - Budget outside the bank
     - Left inside
   * - inputs (stage 2 from the top)
     - 560 ps from the clock edge to the pin
     - 869 - 560 - 26 = 283 ps to the input register, about 170 ps of wire after setup and OCV
   * - outputs (stages 5 and 6)
     - 560 ps from the pin to the top's register
     - 283 ps from the clock edge to the pin, about 170 ps of wire after clock to Q and OCV

Stage 5 starts about 240 ps late because of the derated macro, so the bank's output register takes the result of a
short byte select and parity tree.

Floorplan
---------

A bank is sized from its scan netlist plus 15% for repair and hold buffers, at 60% utilization. The first estimate of
about 5,500 um2 of cells and macros gives about 96 x 96 um; synthesis replaces it (runs/). Two rows of four banks with
12 um channels and a 44 um spine give a die of about 420 x 236 um.

A bank has its pins and its clock pin on its south edge. The lower row is mirrored (MX), so that every bank's
pins lie on the edge facing the spine. In a bank the
three macros stand in a column against the east edge, starting at the spine corner, with their M4 pins facing west
into the store queue, and the load queue fills the west side. West and East ports sit at the spine's ends on M4 and
M6. North pins sit on M7 over the middle of the die. South pins sit on M7 too, the test and ring pins in the middle
and each bank's scan pins below its own column, in a 300 um window, so that no scan path crosses the die.

From release 1.3 on, both levels keep the outline, pins and macro places of release 1.2, so that 1.3 takes 1.2's place
in the chip unchanged. Up to 1.2 the pins were placed again after the first global placement, from the netlist and
the cells' places, so the fold of ECO 1 into the RTL (18,217 cells at the top against 18,236) and the new clock trees
would have moved the West, East and bank signal pins. Each level therefore reads its pins from a footprint file
(flow/bank/footprint.tcl, flow/top/footprint.tcl), which flow/common/write_footprint.tcl wrote once from the 1.2
release layouts: the bank, and the top after ECO 1, whose pins are the 1.1 top's. The floorplan fixes every signal pin
at its 1.2 layer, place and size, and the stage after the first global placement fixes them again. The South scan pins
keep their grouping by bank column, and the chains are stitched by flop place alone, so nothing else needs it. A
footprint check holds each level's LEF and final DEF to the file (Inshore-LSQ integration notes, Outline and pins).

The macro places need no file. The bank's column and the top's rows of banks follow from the die and the bank's size,
which are 1.2's. The bank's die comes from its scan netlist's area in steps of 1.08 um, though. The bank's floorplan
in the release 1.2 run reads 4,279.3 um2 of cells, and the cells can grow by 1.4% or shrink by 1.0% from there before
the die changes. The floorplan then stops at the pins, which would no longer lie on the edge.

The spine height comes from its worst cut: about 400 broadcast request bits, 160 return bits, 130 drain bits, 100 bits
of commit and status reports and 100 others, near 900 signals. M4 and M6 at 60% of their tracks and a third of M2 carry
about 30 signals per um, so 30 um are needed for wires. The top's 22,000 cells, about 2,900 um2, need 12 to 14 um of
rows at 60% density, so the spine is 44 um.

The routed top has more than that at the middle of the spine: up to 1,711 signals cross one cut, because each bank
has its own result and drain-response bus and each group merges at one place (runs/top_congestion.rst). The cut under
an M7 strap pair was the narrowest, since the stacks from the rails to M7 covered 17% of the M4 and 27% of the M6
tracks there. A spine rail therefore keeps its stack at every other strap pair, and placement keeps a free site on each
side of every cell, so that the spine routes without overflow. A clock buffer draws ten to a hundred times the current of
its neighbours, so once the tree is placed each spine rail under a clock buffer or inverter gets back its stacks at the
strap pairs on both sides of the cell (``flow/top/rail_feeds.tcl``), about 400 of the 2,350 stacks taken off.

Banks route on M1 to M6. A third of the M6 tracks over every bank is kept free for the L1 buses that cross the array,
as routing blockages in bands that the bank's LEF leaves open. The top keeps the same bands free across the whole die,
channels and margins included, so that a bus can cross a row of banks. The top routes to M7, and only M7 crosses the
banks, so the top's long horizontal wires stay in the spine. M8 and M9 carry power.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out of a few dozen gates and a few flops changes
metal and vias only. A bank holds nine clusters on a 3 x 3 grid over its standard-cell area, west of the macro column
and its halo. The top holds one cluster on the spine beside each of its units (``u_steer``, ``u_fence_tracker``,
``u_drain_seq``, ``u_return`` and ``u_ring_node``), at the median place of that unit's cells after global placement.
A top cluster's centre keeps 7 um off the spine's middle line, where the clock trunk's fixed buffers stand, 7 um off
the bank halos and 11 um off the port register regions at the spine's ends. Clusters closer than 14 um to each other
are pushed apart along the spine. ``u_ring_clock_mux`` is one cell and gets no cluster.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kit cell
     - In a bank cluster
     - In a top cluster
   * - scan flop
     - SDFHx1 (LVT)
     - 4
     - 6
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 2 each
     - 4 each
   * - AND2, OR2, XOR2
     - AND2x2, OR2x2, XOR2x2
     - 2 each
     - 4 each
   * - AOI21, AOI22, OAI21, OAI22
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1
     - 2 each
     - 4 each
   * - MUX2 (see below)
     - AO22x1
     - 2
     - 4
   * - inverter
     - INVx2, INVx4
     - 2 each
     - 4 each
   * - buffer
     - BUFx2, BUFx4
     - 2 each
     - 4 each
   * - tie low
     - TIELOx1
     - 2
     - 4
   * - cells
     -
     - 34
     - 66

That is 306 cells in a bank (0.93% of 32,853) and 330 at the top (1.05% of 31,393), as ``make spares-lsq_bank``
and ``make spares-lsq_top`` count them on the release 1.1 layouts (runs/spares.rst). Gates and ties are RVT, the
flavour of most of the design's logic (62% of the bank's and 67% of the top's synthesized cells), and the flops are the LVT scan flop
that every register of the design uses. The kit has no MUX2 cell. An AO22 with a spare inverter on the select
serves as one, as the test clock mux does. The kit also has no scan flop with a reset pin. The design's registers
take their synchronous reset through logic ahead of D (``$_SDFF_PP0_`` registers behind an AND or AO gate), so a
spare flop with a spare AND2 on its D input makes a resettable register.

Every data input of a spare (D, SI and SE of a flop included) is on a TIELOx1 of its own cluster, at most 40
inputs to a tie cell, and every output is open. The flops' clock pins are joined to the clock before the tree is
built: ``core_clk`` in a bank, and at the top the clock that most of the unit's registers take ahead of their
clock gates, which is ``core_clk`` for four units and the ring node's clock mux output for ``u_ring_node``. The
tree builder then puts each spare flop on a nearby leaf. We chose this over tied clocks because a fix that uses a
spare flop then needs no new clock branch. A clock branch drawn in metal alone would come late or early against the
leaf it joins, and would have to be timed and balanced by hand. The price is 36 clock pins in a bank and 30 at the
top, each on a leaf that was built with it, and the clock power of flops that hold a constant.

Spares are named ``spare_CLUSTER_KIND_N``, for example ``spare_c4_nand2_2`` in a bank or ``spare_drain_seq_sdff_5``
at the top. The tie nets are ``spare_CLUSTER_low_N``. They are inserted after global placement and legalized with
the other cells, then fixed (FIRM), so that no later placement, repair, fill or ECO stage moves them. Gates, ties and
tie nets are dont_touch, so no repair resizes or removes them. The flops stay free of dont_touch because the tree
builder must connect their clock pins. Nothing in the flow resizes them, because their D is tied and their output
open, so no timing path runs through them. Scan stitching, both after global placement and again by clock leaf
after the tree, leaves them off the chains. ``make spares-lsq_bank`` and ``make spares-lsq_top`` read the final
DEF and fail on a spare that is missing, of another cell, moved out of its cluster, has an input off its cluster's
tie cells, an output connected or sits on a chain.

Clock tree
----------

``core_clk`` enters at the middle of the North edge and runs down the middle channel on M7 to the spine's centre, then
as a balanced trunk along the spine to four taps, one for each bank column. Each tap drives the clock pins of its two
banks and, through trees of their own, the spine registers near it. The top's tree reaches the bank pins earlier than
the spine registers by the banks' own insertion delay, so that registers on both sides of every top-to-bank path see
the same mean arrival. ``ring_clk`` enters at the middle of the South edge and feeds only the ring node.

Release 1.2 closed with a tall tree. Sign-off read ``core_clk`` at the top's registers 406.5 ps after the pin on
average, 209 to 246 ps of it from the pin to the bank pins and about 200 ps in each bank. Release 1.3 builds both trees
again to budgets derived below. The budgets are sign-off's terms: the derated mean clock arrival at the level's registers
at SS, counted from the level's clock pin with the specification's port driver (a ``BUFx4`` RVT cell, about 15 ps into
the root). The bank's tree must come to at most 150 ps and the top's register mean to at most 330 ps, which leaves
about 170 ps from the top's pin to a bank pin.

Stage delays come from the kit's SS tables at a 30 ps input slew. They set the cells below.

.. list-table::
   :header-rows: 1

   * - Cell
     - 10 fF
     - 20 fF
     - 40 fF
   * - ``BUFx24`` SLVT
     - 26.5 ps
     - 28.9 ps
     - 33.8 ps
   * - ``BUFx16f`` SLVT
     - 22.6 ps
     - 25.9 ps
     - 32.1 ps
   * - ``BUFx16f`` LVT
     - 27.2 ps
     - 31.2 ps
     - 38.6 ps
   * - ``ICGx2`` SLVT
     - 36.0 ps
     - 57.7 ps
     - 
   * - ``ICGx1`` RVT (the RTL's gate)
     - 85.6 ps
     - 149.5 ps
     - 

An LVT buffer stage costs about 35 ps at these loads and an SLVT stage about 28 ps, so a 150 ps budget holds the pin's
driver and four stages only if most of them are SLVT. The leaves are the one level with many cells (about 170 in a
bank), and they switch on every edge, so they stay LVT, where their internal power is about 30% lower. The levels above
them and the clock gates are SLVT, except a bank's middle level (below). SLVT clock cells add about 1% of each level's
cells to its SLVT share.

**Bank.** A bank has 5,404 register clock pins (36 of them on spare flops) and 75 clock gates. The 56 queue-entry gates
hold 59 or 63 registers each, 13 gates on input and stage registers hold 10 to 126, and 6 gates each clock one
register-file clock pin. 1,252 registers are ungated. The tree is built so:

* The root, an SLVT ``BUFx24``, stands at the clock pin on the spine-facing edge.
* Every gate becomes an SLVT ``ICGx2`` and is placed at the centre of the registers that it gates, so that the tree below
  it starts where they are. The RTL's ``ICGx1`` RVT takes 86 ps into 10 fF, which alone would be 60% of a stage budget.
  Once the tree is built, a gate whose tree begins with a single buffer above its leaves drives those leaves itself,
  as an SLVT ``ICGx4`` where there is more than one, which takes a stage and its power off most gated registers. A
  single buffer that drives registers is the gate's only leaf and stays: a first layout in which such gates drove
  their 32 to 59 registers directly gave those registers clock edges of up to 94 ps at TT, over the 60 ps limit.
* A leaf drives at most 64 clock pins within 60 um: 64 pins are 29 fF and the wire about 15 fF, which an LVT
  ``BUFx16f`` drives in about 40 ps with a 40 ps slew at SS. 64 is the most that the tree builder puts in one cluster.
  Each gate's registers form their own clusters. The builder splits most entry gates' registers into two or three
  leaves, and with the ungated registers a bank has about 170 leaves.
* Above the leaves and gates (about 255 loads) the builder adds one or two SLVT levels of about 15 loads each, under a
  70 ps slew aim and 25 ps of skew. The middle level's nine buffers then become LVT. On the first 1.3 bank they took a
  fifth of the tree's internal power, and the mean arrival had room for their slower stage under its budget.

A gated register then sees the driver (15 ps), the root (33 ps), one upper level (32 ps), the gate (36 ps) and its leaf
(40 ps), about 156 ps without derate, or 164 ps derated. That is out of the 150 ps budget by about one SLVT buffer's
difference from LVT at four levels, and the leaves are the only level where that difference buys power. The split
therefore moves to what the derivation gives: the bank's budget becomes 165 ps and the top's share from its pin to the
bank pins 165 ps, so the total of 330 ps stands. runs/recovery.rst gives what sign-off read.

**Top.** The North pin stands in the middle channel, whose rows start 5.4 um below the die's edge. The trunk is:

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Cell at its start
   * - pin to root
     - 5.4 um
     - the port's driver
   * - root to the spine's centre
     - 114 um, M7, double width and spacing
     - SLVT ``BUFx24``
   * - centre to each half's branch point
     - 108 um, M6 and M7, double width and spacing
     - SLVT ``BUFx24``
   * - branch point to each tap
     - 54 um
     - SLVT ``BUFx24``
   * - tap to each of its two bank pins
     - 22 um, one stub up and one down
     - SLVT ``BUFx24`` (the tap)

A repeater halfway down the channel would cost more than it saves: 114 um of double-width M7 is about 0.7 kOhm and 20 fF,
about 7 ps of wire delay, against about 27 ps for one more stage. The four stages of about 33 ps and the driver give
about 150 ps from the pin to every bank pin, the same at all eight because the split has equal wire and the same cells
at each level.

Each tap drives its two bank pins and the root of its own register tree, built like the bank's (SLVT levels, LVT leaves
of up to 64 registers). 256 of the top's 311 clock gates hold three registers each; those become LVT ``ICGx2`` and drive
their registers themselves, since a buffer there would add a stage and its power to every one of them. The other 55
gates are SLVT ``ICGx2`` with a tree below, and a gate whose tree begins with a single buffer above its leaves drives
past it as a bank's gates do (41 of the 55 in the release 1.3 layout). The bank pins come off their taps while these
trees are built, so that the builder neither buffers them nor counts them among the registers.

Targets, without derate at SS: a bank pin at about 150 ps, the banks' registers at about 150 + 153 = 303 ps, and the
top's registers aligned with them, about 320 ps after derate against the 330 ps budget. The release 1.3 layout reads the
bank pins at 160.3 to 166.7 ps and the top's registers at a mean of 312.8 ps (sign-off's midpoints at SS).

The alignment works tap by tap, one delay cell at a time, to a tolerance of 12 ps. A tap whose banks' registers come
later than its own gets a delay cell in front of its register trees. The aim lies 15 ps ahead of the banks' mean,
because routing made the register trees 15 to 33 ps later than their placed estimate while the trunk to the bank pins
moved by 3 ps at most. The taps are not aligned with each other beyond that: raising every tap to the latest one put
the top's registers 21 to 33 ps after the banks' on one routed top, and its paths into the far banks failed by 14.7 ps.
The delay cell is an LVT ``BUFx16f``, whose input is that of the trees' root, so every tap drives the same load
whether it has delay cells or not, and its bank pins stay with the others. Bank pins are never delayed one by one,
which kept the eight within 10 ps. The alignment is checked at FF as well as SS (``make clock-insertion-lsq_top``).

The bank's timing view gives only its shortest and longest tree path, so the view session writes the mean over the
bank's register clock pins beside the view, and the top aligns with that mean. The view's delays carry no derate, so
the top compares arrivals without the 5% derate as well.

Sign-off references every core_clk port to the mean clock arrival at the registers of the layout it reads. For the top
alone that is the mean over the top's 4,700 registers, and for the whole block it is the mean over about 48,000, of
which 43,000 sit in the banks. Aligned within the tolerance, the two references lie at most 12 ps apart, in either
direction. The top's layout constraints therefore give every core_clk input and output port 12 ps less than its
budget, so that the layout closes ports for both runs.

Power
-----

A bank has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. M5 straps cross the macros to join their M4
supply pins. The top adds M7 straps down to the bank pins and an M8 and M9 mesh, fed at bump pads 50 um apart on each
rail, with feed points along the straps under each pad. The 3% static drop is shared, 1% in a bank and 2% in the top,
because the drops of the two levels add. Each SRAM counts 1.5 mW, and the three macros of a bank stand in one bump cell,
so that corner is checked by itself.

Power recovery
~~~~~~~~~~~~~~

Release 1.3 takes its power targets from a split of release 1.2's sign-off power at TT by group (runs/recovery.rst).
Of the block's 132.28 mW the 24 register files take 62.77 mW, and nothing in the layout changes them. Standard-cell
leakage is 0.67 mW in all, so a threshold swap saves little leakage. The clock trees take 14.19 mW (1.2814 mW in a
bank, 3.9411 mW at the top), and the flops' own clock pins 22.66 mW, which only gating or fewer flops would reduce.
The saving is therefore planned on the trees:

.. list-table::
   :header-rows: 1

   * - Figure, TT
     - Release 1.2
     - Release 1.3 target
     - From
   * - clock tree of a bank
     - 1.2814 mW
     - at most 0.961 mW
     - 25% below 1.2
   * - clock tree of the top
     - 3.9411 mW
     - at most 2.955 mW
     - 25% below 1.2
   * - whole block, sign-off's ``power_mw``
     - 132.28 mW
     - at most 128.73 mW
     - 1.2 less a quarter of the trees of the top and the eight banks, 0.25 x 14.192 = 3.548 mW

The block's target makes sure that the rest of the layout gives none of the trees' saving back. The bench's activity
and the power check's settings are those of 1.2, so the figures compare. ``make signoff`` splits each level's sign-off
power again and fails on a missed tree or block target, and the top's sign-off configuration holds ``power_mw`` to
128.73 mW as a goal.

After the ECO stage each level has a power stage, ``7_power``, on its routed database. It swaps cells to the next higher
threshold voltage, first SLVT to LVT and then LVT to RVT, and only to a twin cell with the same outline and pins, so
that no net is routed again. It does not downsize, because among the cells that the design may use the kit has no
smaller drive of the same outline and pins. Fill is placed again at the end, because the fill beside a swapped cell was
chosen for its old implant. The stage times the layout on sign-off's own extraction of the ECO's database. The router's
extraction counts no via resistance, and on a first run of the stage it read a path into ``u_bank0`` 14 ps better than
sign-off did.

The stage leaves these cells alone:

* every cell with a pin on a clock: tree buffers, clock gates, delay cells and the registers themselves;
* spares and every cell marked dont_touch;
* the paths to a bank's outputs: in the bank the fan-in of every output port back to its registers, and at the top
  the cells from each bank's output pins to the next register or port.

The last group is kept because a swap there would spend the flat margin, which neither level's own timing sees in
full. In release 1.2 the worst flat path was such a path, a bank's last chain flop to ``scan_out[47]``.

The candidates are tried one at a time, the cell with the most slack around it first. A swap stays if the worst setup
slack at SS at the outputs of the cell, of the cells it drives and of the drivers of its inputs is still at least the
level's margin: 30 ps in a bank, above release 1.1's +23.1 ps, and 50 ps at the top. The flat run reads a path from the
top into a bank up to 27 ps worse than the top's own timing on the bank's view, and a trial at 30 ps at the top let flat
setup fall to +6.9 ps (runs/power_recovery.rst). After each step, a path that has fallen under the margin gets its
swapped cells back, or failing those the swapped cells one or two nets away, and the same is done while hold at FF is
below its figure before the stage. The stage fails if setup ends under the lower of the margin and its starting figure,
if a path that had the margin ends under it, or if hold ends under its starting figure (at the top in the shift mode as
well). Flat timing of the released layouts in ``make signoff`` is its acceptance test.

Test
----

Scan is full and mux-D. Each bank has 8 chains and the top 4, each level's chains within 10% of each other in length.
The banks' 64 chains go to the top's ``scan_in[67:4]`` and ``scan_out[67:4]``. Flops are swapped to scan flops after the
floorplan and stitched by location after a first global placement. No chain ends on a synchronizer's first stage.
Spare flops (36 in a bank, 30 at the top) are on no chain, and the scan shift check counts them apart.

In the shift mode ``scan_en`` is left free, with the tester's 2 ns budget at the pin, so that the paths from it to
every scan-mux select are timed at SS and FF at both levels (runs/scan_enable.rst). ``test_mode`` stays held at 1.

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Bench
   * - ``lsq_bank``
     - signoff/lsq_bank.toml, designs/lsq_bank.json
     - the top's bench, with the bank tested where it stands
   * - ``lsq_top``
     - signoff/lsq_top.toml, design.json
     - the top's bench

Both levels have the modes ``func`` and ``shift``.

RTL freeze
----------

The RTL was frozen at commit 246df5d, once the bench passed every run, its mutant check (29 of 30 and 20 of 20) and its
coverage check (100% of lines and branches) at the top. From then on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit gives that reason.

One change has been made since. The flat run of the top missed setup by 12.3 ps from ``drn_ready`` into the enable of
the drain sequencer's staging clock gate. That gate drove all 131 staging registers, so the tree clocked it 177 ps
before them. The staging registers now sit behind four gates with the same enable (commit 75e64a9). A first attempt,
which opened the gate on the head slot alone and selected the load at the registers (commit 15d8087), put
``drn_ready`` on 131 select inputs and left the top's detailed routing stalled, so it was replaced.

Release 1.4 makes two more, each for failing cases of the bench: the top's units are held in reset for the banks' reset
cycle too (``one_cycle_reset_after_commit`` and ``one_cycle_reset_result``; see Resets), and a squash kills a pushed
barrier that the pointer has not passed (``squash_reached_release``; see Squash). Only the top's RTL changes; the bank's
does not.

ECO 1
-----

Release 1.1 is the frozen design. Its RTL, testbench, constraints and flow stay as they are, and make still rebuilds
both 1.1 databases, to the byte (runs/eco1.rst). ECO 1 is the first functional change after release, made as a late
change to a production block is made: metal and vias only, on the 1.1 top's final database, with the top's spare
cells. The bank does not change. The change itself is in the interface (doc/interface.rst, Stores, Resets and Ring):
CTRL bit 3 ``drain_single``, and the core side's copy of CTRL kept through a core reset, with a power-up order.

The RTL change and the testbench change are patches, ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``. ``make
eco1-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco1/`` and applies them there, and fails if a patch does not
apply exactly. The patched RTL is synthesized as the top is (``make eco1-synth``), only for the equivalence checks and
sign-off's ``files.synth``. The patched RTL holds these changes:

* ``lsq_ring_node``: CTRL is four bits, bit 3 read and written like the others, and the node has a ``drain_single``
  output.
* ``lsq_handshake``: a parameter ``DESTINATION_RESET``. The control word's crossing sets it to 0, so its destination
  word and acknowledgement run on through a core reset. The acknowledgement then simply follows the synchronized
  request.
* ``lsq_drain_seq``: the issue condition gains ``!(drain_single && single_hold_q)``, where ``single_hold_q`` registers
  "a drain outstanding or issued".

The plan of the change gave the drain gate as one term on the existing ``drains_outstanding``. On the 1.1 layout the
tag registers stand 150 um east of the issue logic, and that term, taken in the same cycle through spare cells, missed
setup by 205 to 230 ps on the router's extraction (runs/eco1.rst). A drain is outstanding in a cycle only if one was
outstanding or issued in the cycle before, so a register of the two covers every cycle in which one is outstanding,
and holds issue for at most one cycle more, after the last acknowledgement. Only register outputs then reach the
issue logic.

The ECO stage (``make eco1-route``) runs on the 1.1 top's final DEF and writes ``build/lsq_top_eco1/``:

1. ``flow/eco1/edit.tcl`` maps the changed cones onto spares, finding each existing net from a named register of the
   1.1 netlist and the cells around it, and fails if those cells are not of the expected kind. It rewires the core
   reset off the control word's destination, joins the used spare flops to the scan chains and lists the nets whose
   pins changed.
2. ``flow/eco1/route.tcl`` routes those nets alone, on M2 to M6, in a scratch session in which every other net is a
   special net of fixed shapes, so the router cannot move any of them. A changed net with wires on M7 or above would
   stop the stage, since it would have to be routed again there.
3. ``flow/eco1/splice.tcl`` puts the routed nets into the edited DEF, and ``flow/eco1/final.tcl`` writes the
   database, DEF and netlist, runs the router's and the antenna check and times both modes. The GDS merges the 1.1
   bank's.

The ring side's two registers and their gates come from the ring node's cluster, whose flops hang on the ring clock mux.
The core side's two registers and their gates come from the drain sequencer's cluster, beside the tag registers, and the
OR2 that joins the hold term to the issue logic from the ring node's cluster, which lies beside that wire.

.. list-table:: Spare cells used by ECO 1
   :header-rows: 1

   * - Spare
     - Becomes
   * - ``spare_ring_node_sdff_1``, ``_ao22_1``, ``_and2_1``, ``_inv4_4``
     - ``u_ring_node.control[3]``, its next state (AO22 as a mux, AND2 for the ring reset) and its true value
   * - ``spare_ring_node_sdff_2``, ``_ao22_2``, ``_and2_2``, ``_inv2_2``
     - ``u_ring_node.u_control_crossing.held_data[3]``, its next state and its true value
   * - ``spare_ring_node_aoi22_1``, ``_nand2_1``, ``_oai21_2``, ``_inv2_1``
     - bit 3 of a CTRL response: ``in_value[3]`` or ``control[3]``, cleared into the complement of the old response
       bit that ``out_value[3]`` loads
   * - ``spare_drain_seq_sdff_2``, ``_ao22_3``, ``_inv2_1``, ``_inv2_3``
     - ``u_ring_node.u_control_crossing.destination_data[3]``, its next state, ``drain_single``, and the load condition
       made again beside it from the keep condition, whose own inverter is 150 um away and too small for the branch
   * - ``spare_drain_seq_sdff_3``, ``_and2_4``, ``_nand2_3``
     - ``u_drain_seq.single_hold_q`` and its next state
   * - ``spare_drain_seq_nor2_1``, ``_buf4_4``, ``spare_ring_node_or2_2``
     - ``drain_single && single_hold_q``, its drive, and the OR into the issue logic's slot and tag term

Three rewires take the core reset off the control word's destination, with no cell. The load condition's OR3 and the
acknowledgement's NOR2 take a second copy of one of their other inputs on their reset pin, and the keep condition's
OA21 takes the OR3's output in place of the reset. The four used flops join the chains next to a neighbour on the
same clock: the ring side's two between ``held_data[2]`` and the acknowledgement synchronizer, and each core side flop
beside its nearest scan flop on its leaf. The top's chains grow from 1,184 or 1,185 flops to at most 1,187.

The nets that the ECO routes again are those whose pins change, 56 in all. 22 are new, one on the output of each used
spare. 34 exist in 1.1: 21 gain a pin (the inputs that the new cones read, the scan enables of the used flops, and the
two nets that take the place of the reset), 9 lose pins (the two reset nets taken off the destination and seven tie
nets of the two clusters), and 4 do both (two chain links, and two nets whose old reader now reads a spare).
This count is the ECO's ``nets_rerouted`` goal.

The ECO has its own sign-off configuration, ``signoff/lsq_top_eco1.toml``, on the locked limits of the top under the
ECO's name. Its ``[frozen]`` table starts from the 1.1 top's final DEF of the same build, keeps the base layers (every
cell, its place, fill), pins, pin order, outline and ports, and holds M7 to M9 and the vias V6 to V9. Its goals hold
cells added, removed, resized and moved at 0 and nets rerouted at 56. The bench and design description are those of
the patched copies (``designs/lsq_top_eco1.json``). The used spares leave the ECO'd level's spare settings
(``flow/eco1/settings.tcl``), and the spare check passes on the rest.

Release 1.3: the fold
---------------------

Release 1.3 folds ECO 1 into the sources. ``rtl/`` is the 1.1 RTL with ``eco/eco1/rtl.patch`` applied, and ``tb/`` the
1.1 testbench with ``eco/eco1/tb.patch``, which the specification's lock now holds. Both equal, file by file, the
patched copies that ``make eco1-sources`` wrote before the fold. Both levels' design descriptions run the 1.2 runs
``resets`` and ``single_drain`` in place of ``core_reset`` and ``ring_reset``, and the top's reset from unknown
(``make reset-x-lsq_top``) follows the power-up order, with ``make reset-x-lsq_top-unordered-fails`` required to fail.

The ECO level and its stage are gone from main: ``signoff/lsq_top_eco1.toml`` and its limits,
``designs/lsq_top_eco1.json``, ``flow/eco1/`` and every make and CI target of the ECO'd top. ``make signoff`` and
``make handoff`` again take the two levels, ``lsq_bank`` and ``lsq_top``, and the top is laid out anew from the folded
RTL: the metal-only change, the spare map above and the frozen check belong to release 1.2 alone. Its synthesis gives
18,217 cells (4,741 flops, the four of ECO 1 among them) against 18,236 in 1.2, on the 1.2 bank's views. The sections
above on ECO 1, ``eco/eco1/`` and runs/eco1.rst stay as the record of how 1.2 was made, and release 1.2 is rebuilt
from a clean clone of its release commit 12405fc.
