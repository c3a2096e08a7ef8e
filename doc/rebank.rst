Store-data rebank on the new memory release
===========================================

The memory release withdrew the 64x64 two-port register file that the store data were planned on. We rebanked the store
data of each bank on two ``fakeregfile_32x46`` macros of the release, at the same read latency.

A store-data word is 80 bits: 64 data bits, 8 byte enables and 8 byte parity bits. ``u_store_data_lo`` holds bits 45:0
and ``u_store_data_hi`` bits 79:46, with its top 12 bits written as zero. Both macros take the same read and write
addresses, the store queue entry index, so the pair behaves as one 32 x 80 memory. The store queue has 24 entries, so
words 24 to 31 are unused.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned (64x64)
     - Rebanked (2 x 32x46)
   * - Words used
     - 24 of 64
     - 24 of 32
   * - Bits a word
     - 64
     - 92, of which 80 are used
   * - Read latency
     - address registered in stage 4, data in stage 5
     - the same
   * - Macros a bank, store data
     - 1
     - 2
   * - Macros in the design
     - 16 (with the payload)
     - 24

The macro has a 218 ps clock-to-data delay at its typical view, timed with a 10% derate at every corner, so stage 5
keeps the same budget as planned. The two macros stand side by side in the bank's east column, nearest the spine, so
that their read data reach the byte select and the bank's output register by the shortest wires.

The macro set is written by flow/macros/macro_set.tcl from the installed kit into build/macros/, leaving out every
64x64 shape, and the flow reads macros only from there. flow/macros/check_shapes.tcl fails on any 64x64 instance in a
netlist, DEF or macro folder; it is seen to fail on tests/cases/withdrawn_shape.v and withdrawn_shape.def
(``make macros-check-fails``).
