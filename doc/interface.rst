Inshore-LSQ interface
=====================

Inshore-LSQ sits between the execute unit (West), the reorder buffer (North), the L1 data cache (East) and the
register ring (South) of one core. This page gives what is seen at the ports and in the ring registers, fully enough
to build a model of the block from. The micro-architecture behind it is in the plan (doc/plan.rst).

Conventions
-----------

Every port is synchronous to ``core_clk`` except the ring, which runs on ``ring_clk``. A transfer happens in a cycle in
which ``valid`` and ``ready`` are both high at the rising edge that ends it. Ports without a ready (results, flush,
retire pointer, squash) transfer whenever valid is high. Every output comes straight from a register.

A ROB ID names one of 512 reorder-buffer slots. The distance of an ID is ``dist(x) = (x - retire_ptr) mod 512``, taken
with the retire pointer presented in the same cycle, and of two uncommitted operations the one with the smaller
distance is older. An operation is committed once the retire pointer has moved past its slot.

Accesses are at most 8 bytes and naturally aligned. The block keeps each access as a 42-bit tag ``{addr[47:9],
addr[5:3]}`` and a byte mask built from ``addr[2:0]`` and the size. Two accesses overlap when their tags are equal and
their masks share a byte. A line is ``addr[47:6]``. The bank of an access is ``addr[8:6]``.

Ports
-----

.. list-table:: Clock, reset and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1.15 GHz (869 ps) in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - synchronous, active low, on ``core_clk``
   * - ``ring_clk``
     - in
     - 1
     - 200 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous, active low, on ``ring_clk``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``core_clk`` for the ring node (scan)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68
     - bits 3:0 are the top's own chains, bits ``4+8b`` to ``11+8b`` the chains of bank b

.. list-table:: West: execute unit
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ld0_valid``, ``ld1_valid``
     - in
     - 1
     - load request
   * - ``ld0_ready``, ``ld1_ready``
     - out
     - 1
     - high whenever the block is out of reset
   * - ``ldN_addr``
     - in
     - 48
     - physical byte address
   * - ``ldN_rob_id``
     - in
     - 9
     - ROB slot
   * - ``ldN_size``
     - in
     - 2
     - 0: 1 byte, 1: 2 bytes, 2: 4 bytes, 3: 8 bytes
   * - ``ldN_lr``
     - in
     - 1
     - load-reserved
   * - ``ldN_acquire``
     - in
     - 1
     - acquire annotation (informational; ordering comes from ``fence_``)
   * - ``ldN_dest``
     - in
     - 7
     - destination register, kept in the load payload
   * - ``ldN_pc_hash``
     - in
     - 28
     - returned on ``flush_pc_hash`` when this load is flushed
   * - ``st_valid``, ``st_ready``
     - in, out
     - 1
     - store, SC or AMO address; ``st_ready`` is high whenever the block is out of reset
   * - ``st_addr``, ``st_rob_id``, ``st_size``
     - in
     - 48, 9, 2
     - as for loads
   * - ``st_kind``
     - in
     - 4
     - 0 store, 1 SC, 2 AMOSWAP, 3 AMOADD, 4 AMOXOR, 5 AMOAND, 6 AMOOR, 7 AMOMIN, 8 AMOMAX, 9 AMOMINU, 10 AMOMAXU;
       11 to 15 are never presented
   * - ``st_acquire``, ``st_release``
     - in
     - 1
     - annotations (informational; ordering comes from ``fence_``)
   * - ``sd_valid``, ``sd_ready``
     - in, out
     - 1
     - store data; ``sd_ready`` is high whenever the block is out of reset
   * - ``sd_rob_id``
     - in
     - 9
     - the store's ROB slot
   * - ``sd_data``
     - in
     - 64
     - data in its doubleword lanes
   * - ``sd_be``
     - in
     - 8
     - byte enables, equal to the store's byte mask
   * - ``res0_valid``, ``res1_valid``
     - out
     - 1
     - result of the load presented on ``ld0_`` or ``ld1_`` seven cycles earlier
   * - ``resN_rob_id``
     - out
     - 9
     - the load's ROB slot
   * - ``resN_hit``
     - out
     - 1
     - forwarded: ``resN_data`` holds the load's bytes
   * - ``resN_replay``
     - out
     - 1
     - the load must be issued again
   * - ``resN_data``
     - out
     - 64
     - on a hit, the load's bytes in their lanes and zero elsewhere; zero otherwise

.. list-table:: North: reorder buffer
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rob_retire_ptr``
     - in
     - 9
     - oldest unretired slot. It may take any value while ``core_rst_n`` is low. From the first cycle after the
       reset (the first in which ``core_rst_n`` is high) it moves forward by 0 to 8 slots a cycle, the first step
       counted from the value presented in the last cycle of the reset
   * - ``rob_squash_valid``, ``rob_squash_id``
     - in
     - 1, 9
     - kill every operation from this slot on
   * - ``fence_valid``, ``fence_ready``
     - in, out
     - 1
     - ordering record; ``fence_ready`` is high while the block is out of reset and two barriers are free
   * - ``fence_kind``
     - in
     - 2
     - 0 fence, 1 acquire, 2 release, 3 acquire and release
   * - ``fence_rob_id``
     - in
     - 9
     - slot of the fence, or of the annotated operation
   * - ``fence_pred``, ``fence_succ``
     - in
     - 2
     - fence sets, bit 1 R and bit 0 W (I counts as R, O as W); ignored for kinds 1 to 3
   * - ``flush_valid``
     - out
     - 1
     - flush request; the ROB squashes from ``flush_rob_id`` on
   * - ``flush_rob_id``
     - out
     - 9
     - first slot to squash
   * - ``flush_cause``
     - out
     - 1
     - 0 ordering violation, 1 full store queue
   * - ``flush_pc_hash``
     - out
     - 28
     - the flushed load's ``pc_hash``; zero for cause 1

.. list-table:: East: L1 data cache
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``snp_valid``, ``snp_ready``
     - in, out
     - 1
     - a line left the L1 (invalidation or eviction); ``snp_ready`` is high whenever the block is out of reset
   * - ``snp_addr``
     - in
     - 42
     - ``addr[47:6]``
   * - ``drn_valid``, ``drn_ready``
     - out, in
     - 1
     - store drain, in program order
   * - ``drn_tag``
     - out
     - 4
     - names the drain until its acknowledgement
   * - ``drn_addr``, ``drn_data``, ``drn_be``
     - out
     - 48, 64, 8
     - address (``addr[2:0]`` zero), data and byte enables in doubleword lanes. The bytes of ``drn_data`` whose
       ``drn_be`` bit is low hold the store's ``sd_data`` bytes as presented
   * - ``drn_kind``
     - out
     - 4
     - as ``st_kind``
   * - ``drn_poison``
     - out
     - 1
     - the stored data failed its parity check
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1
     - the drain with ``ack_tag`` has completed coherence; ``ack_ready`` is high whenever the block is out of reset
   * - ``ack_tag``
     - in
     - 4
     -

.. list-table:: South: register ring
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1
     - byte from the previous ring node, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     -
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1
     - byte to the next ring node
   * - ``ring_out_data``
     - out
     - 8
     -

Loads
-----

A load transferred in cycle t has its result presented in cycle t+7, on ``res0_`` for ``ld0_`` and on ``res1_`` for
``ld1_``, unless a squash kills it. Exactly one of three outcomes is given:

* hit (``hit = 1``): the youngest older store that overlaps the load covers every byte of it, has its data, is a plain
  store, and forwarding is allowed. The data are that store's bytes.
* miss (``hit = 0``, ``replay = 0``): no older store overlaps the load. The core uses the L1's data.
* replay (``replay = 1``): the load must be issued again. This is the outcome when the youngest older overlapping store
  covers only part of the load, has no data yet, is an SC or AMO, or has been marked lost (below); when forwarding is
  disabled by the ring; when the other load port presents a load to the same bank in the same cycle and this load is
  the younger of the two; when an ordering record holds the load; when the bank's load queue is full; when a store
  search or a snoop meets the load before its result is final; when a drain takes the store-data read port in the cycle
  that the load needs it; and when the forwarded data fail their parity check.

A load that replays leaves no trace in the block. A load that hits or misses is kept until the retire pointer passes it,
so that later stores and snoops can check it.

A hit or a miss is final only if the ROB does not squash or flush the load afterwards. The block flushes a performed load
in two cases. A store search flushes the oldest younger load that overlaps the store and has already performed (a
violation, cause 0). The load-load check flushes the oldest younger load that overlaps an older load now being searched,
has performed, and whose line has been snooped since it performed (cause 0).

Stores
------

A store, SC or AMO presents its address on ``st_`` and its data on ``sd_`` at least one cycle later. The address is kept
in the bank of its line. If that bank's store queue is full, the store is not kept and the block presents a flush for it
(cause 1) seven cycles after the ``st_`` transfer; the ROB squashes it and issues it again. Otherwise the store search
runs as described under Loads, and every flush that the store causes is presented seven cycles after its ``st_``
transfer.

A committed store is drained on ``drn_`` in program order with a fresh tag. The L1 answers each drain on ``ack_`` with
its tag once coherence completes, in any order. Up to 16 drains are outstanding. A store does not drain while an older
drain to the same line is unacknowledged. An SC or AMO drains as soon as the retire pointer has reached it and its
data have arrived (all older stores ahead of it), and the L1 returns its value or status to the core, not through this
block.

From release 1.2, CTRL bit 3 ``drain_single`` limits the drains to one at a time. While the core side sees the bit set,
a drain is issued (takes a tag) only when no drain is outstanding and none was outstanding or issued in the cycle
before. A drain is outstanding from the cycle its tag is taken to the cycle after its ``ack_`` transfer. Drains that
are outstanding when the bit arrives complete as usual, and once they are acknowledged at most one drain is
unacknowledged at the ports. The next drain is issued three cycles after the ``ack_`` transfer at the earliest. The
test is made at issue, never at the port: a drain already presented keeps ``drn_valid`` high until its transfer.
Clearing the bit allows 16 outstanding drains again from the cycle in which the core side sees it. Loads, forwarding
and snoops are not held by the mode.

Ordering records
----------------

The ROB presents, on ``fence_``, each fence and each acquire or release annotation of a load, store, LR, SC or AMO, in
program order. The block keeps up to 8 ordering barriers. A record takes one or two of them, and ``fence_ready`` is high
while two are free.

.. list-table:: What a record does
   :header-rows: 1

   * - Record on slot r
     - Effect
   * - fence (pred P, succ S)
     - Completes once the retire pointer has passed r, every older record has completed, and every older store has
       been presented on ``drn_`` and, if P holds W, acknowledged. Until then, if S holds R, loads after r replay, and
       no store or atomic after r drains.
   * - release
     - The operation r waits until the retire pointer has reached r, every older record has completed, and every older
       store has been presented on ``drn_`` and acknowledged (a load replays, a store does not drain). Loads after r
       replay until the pointer has passed r and every store up to r, r itself for a store, SC or AMO, has been
       presented and acknowledged. A release on a plain load is treated as on an LR: the record does not say what r is.
   * - acquire
     - Loads after r replay, and stores after r do not drain, until the pointer has passed r (r has retired), every
       older record has completed, and every store up to r has been presented on ``drn_`` and acknowledged.
   * - acquire and release
     - Both of the above.

In cycles of the ports, a load after r that a record holds:

* replays if it is transferred in or before the cycle in which the last of the pointer and acknowledgement conditions
  of the record and of every older record is met (the pointer presented past or at their slots, the ``ack_`` transfer
  of the last store that they wait for);
* may replay or go if it is transferred later;
* no longer replays for the record if it is transferred 12 or more cycles after the last of all the conditions of the
  record and the older records, the first ``drn_valid`` cycle of the last older store included, plus one cycle for
  each older barrier (a record takes one or two).

The block completes a record once the older stores have been issued for draining, which comes before they are
presented, so a load can go before the last of them is presented; their presentation only bounds the wait.

The record of an AMO or SC with acquire is complete only after the AMO's acknowledgement, because the ROB retires an
atomic only after the L1 answers it.

In single drain mode (from release 1.2) a fence whose predecessor set holds W, and a release, wait for the older stores'
drains one round trip at a time. Records then stay longer, the 8 barriers can fill, and ``fence_ready`` can fall while
loads, forwarding and snoops go on.

Flows that meet
---------------

The table gives the outcome wherever two requests can meet on one address or one resource. Cycles are those of the
port transfers.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Load and store to overlapping bytes, one bank, same cycle
     - If the load is younger it replays (the store search meets it). If it is older the store ignores it, and the load
       does not see the store.
   * - Load after store, one cycle or more apart
     - The load sees the store (forwarding search).
   * - Store address before a younger overlapping load that already performed
     - Violation: the load is flushed, cause 0.
   * - Store address and a younger overlapping load whose result is not yet presented (transferred 1 to 2 cycles earlier)
     - The load replays. Loads transferred 3 or more cycles before the store have performed and are flushed.
   * - Two loads in one bank, same cycle
     - The younger replays; the older is searched.
   * - Store data and a load that forwards from that store, same cycle
     - The load replays (the data are written at the end of the cycle). One cycle later it hits.
   * - Store-data read port: drain and forwarding hit in one bank
     - Forwarding goes first. A drain that has waited four cycles takes the port, and that cycle's forwarding hit
       replays.
   * - Snoop and a load to the same line, same cycle, one bank
     - The load replays, and the load-load check of that load counts the snoop.
   * - Snoop and a performed load to its line
     - The load is marked snooped. If an older overlapping load is searched later, the snooped load is flushed.
   * - Snoop and a load not yet performed (transferred 1 to 2 cycles earlier)
     - The load replays.
   * - Snoop and a store drained but not yet acknowledged, same line
     - The store is marked lost: it never forwards again, and loads that overlap it replay until its acknowledgement
       frees it.
   * - Squash in cycle s and any request
     - Everything from the squashed slot on is killed: requests presented in cycle s or before, queue entries, ordering
       records not yet retired, and results and flushes that would be presented in cycle s+2 or later (they are presented
       with valid low). Committed stores and atomics already being drained are never killed.
   * - Retire pointer and a store whose slot it passes, same cycle as the store's ``st_``
     - Does not happen: the ROB retires a store no earlier than 8 cycles after its ``st_`` transfer.
   * - Ordering record and a younger load or drain
     - The record holds them as in the table above. A record must be presented at least one cycle before any younger
       operation.
   * - Two drains to one line
     - The younger waits until the older is acknowledged.
   * - Store queue full and a store
     - Flushed, cause 1. The last free entry is kept for the operation at the ROB head (``rob_id == retire_ptr``).
   * - Load queue full and a load
     - The load replays, except the operation at the ROB head, which takes the kept entry.
   * - Flush requests from several banks in one cycle
     - The oldest is presented. Younger ones are covered by the squash that it causes.
   * - Store queue full, and other flush candidates in the same bank and cycle (a violation by that store, or a
       load-load check)
     - The bank presents one flush, for the oldest candidate. A violating load is younger than the store, so the
       store's flush (cause 1) is the one presented, and the squash that it causes covers the load.
   * - Store data whose store was not kept (its store queue was full, or it was squashed)
     - The data are dropped and ``sd_ready`` stays high. The ROB issues the store and its data again.
   * - Snoop and a committed store of its line that its bank has not yet read for draining
     - Nothing happens. The store keeps forwarding and drains as usual.
   * - Snoop presented before a committed store's ``drn_`` transfer, same line
     - The order is free. The bank reads the store for its drain some cycles before the ``drn_`` transfer, and a snoop
       that reaches the bank after that read marks the store lost, as for a drained store above. A later overlapping load may
       therefore hit on the store or replay. From the ``drn_`` transfer on, a snoop always marks it lost.
   * - Acknowledgement and a load that overlaps the acknowledged store
     - A load transferred up to one cycle after the ``ack_`` transfer still sees the store in its forwarding search,
       with the outcomes under Loads (a replay if the store is lost). A load transferred two or more cycles after it no
       longer sees the store. The L1 holds the store's bytes by then, so a hit and a miss give the same data.
   * - Acknowledgement and the next drain to the same line
     - The younger drain's ``drn_valid`` rises three cycles after the ``ack_`` transfer at the earliest.
   * - Parity errors in two banks in one cycle
     - STATUS bits 3:1 name the lower-numbered bank. Errors after the first change neither field until
       ``clear_error``.
   * - Two writes to CTRL while the control word is crossing
     - The core side may never see the first value. It always ends with the last value written.
   * - ``drain_single`` set while drains are outstanding (from release 1.2)
     - They complete as usual, up to 16 of them. No drain is issued until every one of them is acknowledged, and from
       then on at most one drain is unacknowledged.
   * - ``drain_single`` arriving while a drain is presented (``drn_valid`` high, ``drn_ready`` low)
     - The drain stays presented, with ``drn_valid`` high, until its transfer. It counts as outstanding.
   * - ``drain_single`` cleared while a drain is outstanding
     - Drains are issued again without waiting for its acknowledgement, up to 16 outstanding.
   * - CTRL write during a core reset (from release 1.2)
     - The write crosses as outside a reset, and the core side holds the new word from the first cycle after the reset
       if it has crossed by then.
   * - A ring packet that arrives while the node still holds the previous one
     - ``ring_in_ready`` falls after the third byte of a packet and rises again once the previous outgoing packet has
       left and this one has moved to the output, so the node holds one packet in and one out. No byte is dropped, and
       packets leave in arrival order.
   * - Core reset and any transfer
     - See Resets.

Contracts on the neighbours
---------------------------

The block relies on these rules. A bench or a model that breaks them is outside the specification.

* The ROB retires a store no earlier than 8 cycles after its ``st_`` transfer, and only after its ``sd_`` transfer.
* The retire pointer moves by at most 8 slots a cycle. It passes a load only after a result of it that was neither a
  replay nor killed.
* No request, store data or record names a slot that the retire pointer passes in the same cycle.
* The ROB retires an AMO or SC only after the L1 has answered it. Once an atomic's ``st_`` transfer has happened and the
  retire pointer has reached it, the ROB does not squash it until the L1 answers, unless the block flushes it with
  cause 1. The atomic counts as reached from the cycle in which ``rob_retire_ptr`` presents its slot, so no squash
  names it from that cycle on, the squash of that very cycle included.
* A squash never names a slot that the retire pointer has passed. The execute unit presents no squashed operation after
  the squash cycle.
* Each ordering record is presented in program order, at least one cycle before the operation that it annotates,
  before any younger memory operation, and before the retire pointer reaches its slot.
* The L1 reads a load's data one to three cycles after the load's transfer, and presents the snoop of a line in the
  cycle in which the line leaves it. A load replays on a snoop of its line presented from its transfer cycle to two
  cycles after it, so a load that can read a line's new data meets the snoop of the line's old copy while it still
  replays, and a load that read the old copy is marked snooped or replays.
* ``sd_be`` equals the store's byte mask, and ``sd_`` follows ``st_`` by at least one cycle.
* The L1 sends a snoop for every line that leaves it, by invalidation or by eviction.
* The L1 is reset with the core, so no acknowledgement of a drain made before a core reset arrives after it. It
  acknowledges each drain tag exactly once.

Resets
------

``core_rst_n`` is sampled by a first reset register in the top, and again in each bank. Every ready port is low from the
cycle after ``core_rst_n`` is first sampled low, and stays low until every stage has left reset, two cycles after the
first register releases. A transfer in the cycle in which ``core_rst_n`` is first sampled low is discarded. A core reset
alone empties the load and store queues, the commit-order queue, the ordering barriers and the outstanding drains, and
clears the core-side status. It leaves the ring registers alone. A result, flush or drain of a request taken before a
core reset may still be presented in the cycle after ``core_rst_n`` is first sampled low, and never later.

In release 1.1 a core reset also clears the core side's copy of CTRL and stops the crossing, and the ring node sends the
whole control word to the core side again once the core reset has ended, a full handshake round later (25 to 35 core
cycles). Until then the copy reads zero, or the word from before a CTRL write made during the reset. From release 1.2
the core reset leaves the copy alone and the crossing runs through it, so every CTRL bit holds from the first cycle
after a core reset, and a CTRL write during a core reset reaches the core side as it would outside one.

``ring_rst_n`` resets only the ring node's registers on ``ring_clk``, which clears the control word. The ring node sends
the cleared control word to the core side once the ring reset has ended. Core traffic goes on throughout. During a ring
reset ``ring_in_ready`` is low from the ring cycle after ``ring_rst_n`` is first sampled low, and rises again in the
second ring cycle after it is first sampled high; ``ring_out_valid`` is low from the second ring cycle after
``ring_rst_n`` is first sampled low until a new packet leaves. A packet held in the node, in part or whole, incoming or
outgoing, is lost.

After power-up the ring side holds an undefined control word until its first reset. In release 1.1 it sends that word
to the core side like any other once the core reset has ended, so forwarding and parity injection are undefined until
the cleared word has crossed, at most 80 core cycles after ``ring_rst_n`` rises, and the testbench accepts either
outcome for that long.

From release 1.2 the core side's copy has no reset of its own, so power-up needs an order: ``ring_rst_n`` is released
first, and ``core_rst_n`` stays low until the ring's cleared word has crossed, which takes at most 80 core cycles after
``ring_rst_n`` rises. Holding ``core_rst_n`` low for those 80 cycles is enough. A core reset released earlier leaves the
copy undefined, and forwarding, parity injection and the drain limit with it, until the cleared word arrives.

Ring
----

Each transfer on the ring carries one byte. A packet is three bytes: hop count, command, data. Bit 7 of the hop byte
marks a response.

* A request with a hop count other than zero is passed on with the count decreased by one.
* A request with a hop count of zero is for this node. The node performs it and passes on the response
  ``0x80, command, value``, where value is the register's value after the access.
* A response is passed on unchanged.

The command byte is ``{write, register[6:0]}``. For a read the data byte is ignored.

.. list-table:: Ring registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - CTRL
     - read, write
     - bit 0 ``inject_parity``: while set, every store-data write stores parity bit 0 inverted, whatever its byte
       enables, so every word written while it is set fails its check when it is read. Bit 1
       ``forward_disable``: loads that would hit replay instead. Bit 2 ``clear_error``: while set, the sticky error
       bits are held clear. Bit 3 ``drain_single``, from release 1.2: one drain outstanding at a time (see Stores).
       Bits 7:4 read zero (bits 7:3 in release 1.1).
   * - 0x01
     - STATUS
     - read
     - bit 0 sticky parity error, bits 3:1 bank of the first error (zero while bit 0 is clear), bit 4 a poisoned
       drain was sent. Bits 0, 3:1 and 4 are sticky: a core reset clears them, and ``clear_error`` holds all three
       fields clear while it is set. Bits 7:5 zero.
   * - 0x02
     - ID
     - read
     - 0x4C
   * - others
     -
     - read
     - zero; writes are ignored

CTRL lives on ``ring_clk`` and reaches the core side through a handshake crossing that runs all the time; STATUS lives
on the core side and reaches the ring side through a second one. Each samples its word once a round. In a round the
request and then its acknowledgement rise and fall, each through two synchronizer registers of the other clock: each
half of a round is two to three cycles of the destination clock, taken up to the next edge of the source clock, plus
two cycles of the source clock. The figures in ns below hold at the rated clocks (``core_clk`` 869 ps, ``ring_clk``
5 ns); a slower ``core_clk`` or a faster ``ring_clk`` lengthens the rounds.

* CTRL: at the rated clocks three core cycles are shorter than one ring cycle, so a round is six ring cycles. The core
  side loads the word three to four core cycles after the sample. A write takes effect on the ring side in the cycle in
  which the node starts its response (``ring_out_valid`` rises), and the core side sees it between one ring cycle and
  one round plus four core cycles after that, 34 ns at the rated clocks.
* STATUS: a round is four to six ring cycles plus four to six core cycles (24 to 35 ns at the rated clocks), and the
  ring side loads the word two to three ring cycles after the sample. A change on the core side reaches the ring side's
  copy between one core cycle plus two ring cycles and nine ring cycles plus six core cycles after it, 11 to 50 ns at
  the rated clocks. A read returns that copy as it stands in the ring cycle before its response starts.

Parity
------

Store data are kept with one parity bit a byte, and the load payload with two. A store-data word that fails its check
makes a forwarding load replay and sets the sticky error, and is drained with ``drn_poison`` high. A store-data word is
checked on all eight bytes, whatever its byte enables. A load payload word that fails its check, when it is read for a
flush, sets the sticky error and the bank field in the same way, and the flush is presented as usual, with the word's
``pc_hash`` as read. The sticky error and the bank number of the first error are readable in STATUS.
