Top, whole sign-off
===================

Third run
---------

``signoff run signoff/lsq_top.toml -j 8 --record`` on the top of runs/top_route.rst run 11 (commit a9f90b7: chains end
on core_clk registers, rail stacks at the V6 pitch, shift-mode hold reported by the ECO), with the banks of the second
bank run. Verdict: SIGNOFF FAIL, 25 checks passed. The figures went to runs/signoff.csv.

* Passed: slack (setup +22.4 ps at SS in the functional mode, hold +6.6 ps at FF in both modes), crossings (every
  entry matched, no crossing unlisted), gatesim (24 of 24 runs), ir (1.12% on VDD, 1.07% on VSS against 2%), power
  (133.7 mW with each bank at its own run's 14.26 mW), mutants (29 of 30 and 20 of 20), coverage, bench, equiv, rtl,
  routing, lvs, levels, goals and the rest.
* crossings, gatesim and ir failed only on their pending rows, left over from the first run, under which nothing fails
  any more. The rows were removed after this run, and ``--only crossings,power,ir,gatesim`` was run again with the
  new list: all four passed (``--out build/signoff/lsq_top.pending``).
* drc, on 207 of the die's 1,032 windows: V6.S.1-2-3 is gone. M4.W.3 remains, 198 markers at the bank's vias onto
  the register files' supply pins, as in the second run. It is the one open item in signoff/pending.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 421 s
   FAIL  crossings    5 of 6 items passed, 197 s
           fail pending/*: nothing fails under the pending row lsq_top:crossings: remove the row
   FAIL  gatesim      24 of 25 items passed, 1138 s
           fail pending/final/*: nothing fails under the pending row lsq_top:gatesim:final/*: remove the row
   FAIL  ir           2 of 3 items passed, 1541 s
           fail pending/drop/*: nothing fails under the pending row lsq_top:ir:drop/*: remove the row
   PASS  mutants      2 of 2 items passed, 3018 s
           note: survivor 22 (all): rtl/lsq_bank_drain.sv:120: '~reset_n' stuck at 0, in the logic of u_bank4.u_drain.u_response_clock_gate.enable
   FAIL  drc          3 of 4 items passed, 4992 s
           fail rule/M4.W.3: 198 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (308.57, 96.00) in lsq_top, (307.15, 95.23) in lsq_top, (308.78, 96.00) in lsq_top and 195 more; stock blocks have none
           note: the deck ran on 207 of the die's 1032 windows; --seed draws others
   SIGNOFF FAIL lsq_top (not signed off): 25 passed; failed: gatesim, crossings, ir, drc

   # the same layout, --only crossings,power,ir,gatesim with the pending rows removed
   PASS  crossings    5 of 5 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 288 s
   PASS  power        4 of 4 items passed, 530 s
   PASS  ir           2 of 2 items passed, 842 s
   SIGNOFF PARTIAL lsq_top (not signed off): 4 passed

Flat timing on this run's netlists and parasitics (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +16.8 ps
     - +18.2 ps
   * - func
     - FF
     - +186.6 ps
     - +6.2 ps
   * - shift
     - SS
     - +7202.5 ps
     - +18.2 ps
   * - shift
     - FF
     - +7465.6 ps
     - +6.2 ps

The worst functional path runs from the load-port steering register to u_bank7's load-valid register. The flat run's
reference for the ports still lies 45 to 64 ps after the top's own registers, so inputs that end in a top register
keep less margin in the flat run than the top's run shows; only the L1 inputs have an allowance for it in the layout.


Second run
----------

``signoff run signoff/lsq_top.toml -j 8 --record`` on the top of runs/top_route.rst run 10 (commit b6041db), with the
banks of the second bank run (runs/bank_signoff.rst). Verdict: SIGNOFF FAIL, 25 checks passed.

* Passed now: gatesim (24 of 24 runs, with the bench waiting for the cleared control word), ir (0.93% on VDD, 1.04%
  on VSS against 2%, after the M8 and M9 mesh went from 25 to 12.5 um), slack (setup +10.2 ps at SS in the
  functional mode), mutants (29 of 30 and 20 of 20), coverage, bench, equiv, rtl, routing, lvs, power, levels, goals.
  The pending rows for gatesim and ir failed only because nothing failed under them any more.
* crossings: the [[crossing]] entries for the handshakes and held data passed. The entry for the ring node register
  at the end of scan chain 1 named ``ring_in_ready``, but this layout ended the chain on ``in_value[3]``. The scan
  stitching now ends every chain on a core_clk register (commit 9945822), and the entry is gone.
* drc, on 207 of the die's 1,032 windows: V6.S.1-2-3 31,569 times at the V6 cuts of the stacks from the M2 rails to the
  M7 straps, 34 nm apart against 45 (fixed by the cut pitch in commit e0519a1), and M4.W.3 198 times. Those are the
  M4 enclosures, 216 by 96 nm, of the bank's vias from its M5 straps down to the register files' M4 supply pins
  (``via4_5_216_96``, 192 in each bank). The register file has no layout, so in the merged GDS each enclosure stands
  alone, and 96 nm is an even multiple of the 24 nm minimum width. The bank's own run takes the register file as a
  black box and did not report them.
* Shift-mode hold at FF read +0.1 ps, on a path from the drain sequencer into the ring node, which runs on core_clk
  in that mode. The ECO now reports shift-mode hold and repairs it when negative.

.. code-block:: text

   OPEN  crossings    4 of 6 items passed, 225 s
   FAIL  gatesim      24 of 25 items passed, 1065 s
           fail pending/final/*: nothing fails under the pending row lsq_top:gatesim:final/*: remove the row
   FAIL  ir           2 of 3 items passed, 1479 s
           fail pending/drop/*: nothing fails under the pending row lsq_top:ir:drop/*: remove the row
   FAIL  drc          3 of 5 items passed, 4369 s
           fail rule/M4.W.3: 198 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           fail rule/V6.S.1-2-3: 31569 of 'Min. spacing between V6 : 45nm'
           note: the deck ran on 207 of the die's 1032 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2877 s
           note: survivor 22 (all): rtl/lsq_bank_drain.sv:120: '~reset_n' stuck at 0, in the logic of u_bank4.u_drain.u_response_clock_gate.enable
   SIGNOFF FAIL lsq_top (not signed off): 25 passed; failed: gatesim, ir, drc; open: crossings

Flat timing on this run's netlists and parasitics (``make flat-timing SIGNOFF_OUT=...`` on copies): functional setup at
SS -1.8 ps, hold +16.6 ps. The staging clock gates no longer appear; the worst path is now ``fence_kind[1]`` into the
fence tracker's ready register. The flat run references the ports to a mean arrival of 473 ps, dominated by the banks'
43,000 registers, while the top's registers sit at about 409 to 430 ps, so every input that ends in a top register
has 45 to 64 ps less than in the top's own run. The layout's 50 ps allowance covers only the L1 inputs.

First run
---------

``signoff run signoff/lsq_top.toml -j 10 --record`` on the routed top of runs/top_route.rst (run 6) with the banks of
runs/bank_signoff.rst, started right after the bank's SIGNOFF PASS. The configuration then had no [[crossing]] entries.

Passed: lock, placement, size, design, structure, grid, macros, rtl, electrical, parasitics, slack (setup +7.3 ps at SS
in functional mode, hold +9.4 ps at FF in shift mode), corners, equiv, bench, coverage, routing, lvs, power,
exceptions, constrained, clocks, sdc.

Failed, each listed in signoff/pending:

* crossings: the ring node's 13 crossings were unlisted. The entries were added after the run.
* gatesim: 21 of 24. The routed netlist from random start seed 3 replays every forwarding hit for the first dozen
  cycles after reset, which points at the core side's copy of the forward-disable bit holding its start value until
  the first control word arrives from the ring. Not yet traced.
* ir: 2.02% on VDD and 3.38% on VSS against the top's 2% share, fed under bumps 50 um apart on each rail
  (signoff/lsq_top_bumps.toml, written by flow/top/bump_sources.tcl). The worst VSS drop sits at bank 0's supply pins,
  so the M7 straps and their vias down to the banks' M6 pins are the next fix.

Flat timing (make flat-timing, flow/checks/flat_timing.tcl): the top with all eight bank copies from their final
netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - -12.3 ps
     - +24.4 ps
   * - func
     - FF
     - +173.4 ps
     - +6.2 ps
   * - shift
     - SS
     - +7121.4 ps
     - +24.4 ps
   * - shift
     - FF
     - +7415.8 ps
     - +6.2 ps

The flat functional miss is ``drn_ready`` through seven levels into the enable of the drain sequencer's staging clock
gate. In the flat run the port budget counts from a mean clock arrival that includes the banks' registers, 455 ps
against the top's own 408 ps, which leaves the port paths 47 ps less than in the top's own run. The path also breaks
the rule that an input port goes straight into a register.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 75 s
           note: cells inside lsq_bank are not counted
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 92 s
           note: unread inputs that are listed: 8
   PASS  grid         7 of 7 items passed, 167 s
   FAIL  crossings    1 of 2 items passed, 179 s
           fail unlisted/func: 13 crossings with no [[crossing]] entry: u_ring_node.ring_in_ready (ring_clk) to scan_out[1] (core_clk), u_ring_node.u_control_crossing.acknowledge (core_clk) to u_ring_node.u_control_crossing.u_acknowledge_sync.meta (ring_clk), u_ring_node.u_control_crossing.held_data[2] (ring_clk) to u_ring_node.u_control_crossing.destination_data[2] (core_clk) and 4 more. Mend the design, or list them (drafts in /var/cache/inshore-lsq/build/signoff/lsq_top/crossings/unlisted.toml)
               scheme = "synchroniser"; from = ["u_ring_node.u_control_crossing.acknowledge", "u_ring_node.u_control_crossing.request", "u_ring_node.u_status_crossing.acknowledge", [...]
               scheme = "?"; from = ["u_ring_node.u_status_crossing.held_data"]; to = ["u_ring_node.u_status_crossing.destination_data"]
               scheme = "?"; from = ["u_ring_node.u_control_crossing.held_data"]; to = ["u_ring_node.u_control_crossing.destination_data"]
               scheme = "?"; from = ["u_ring_node.ring_in_ready"]; to = ["scan_out"]
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       7 of 7 items passed, 234 s
           note: fakeregfile_32x46 is not placed at this level, so its views were not compared
   PASS  rtl          6 of 6 items passed, 235 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 63 more
   PASS  electrical   13 of 13 items passed, 430 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 433 s
   PASS  slack        36 of 36 items passed, 435 s
           note: timed by the project's Liberty views as given, not flat: lsq_bank
   PASS  corners      11 of 11 items passed, 436 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        6 of 6 items passed, 460 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 63 more
   PASS  bench        16 of 16 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 779 s
           note: 2 points in constant functions, or in code that constants switch off, are not counted
   FAIL  gatesim      21 of 24 items passed, 978 s
           fail final/test=workload: fails from seed3: BENCH FAIL cycle 28: res0 rob 5 replay (data 0000000000000000), expected hit 00000000b258cbeb; see /var/cache/inshore-lsq/build/signoff/lsq_top/gatesim/final/run.test=workload.seed3.log
           fail final/test=forwarding: fails from seed3: BENCH FAIL cycle 31: res0 rob 1 replay (data 0000000000000000), expected hit 000000000000006d; see /var/cache/inshore-lsq/build/signoff/lsq_top/gatesim/final/run.test=forwarding.seed3.log
           fail final/test=core_reset: fails from seed3: BENCH FAIL cycle 36: res1 rob 4 replay (data 0000000000000000), expected hit 0000000000000067; see /var/cache/inshore-lsq/build/signoff/lsq_top/gatesim/final/run.test=core_reset.seed3.log
   PASS  routing      6 of 6 items passed, 1055 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          7 of 7 items passed, 1268 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: lsq_bank
   PASS  power        4 of 4 items passed, 1269 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each lsq_bank counts with the 14.45 mW of its own run
   PASS  exceptions   3 of 3 items passed, 1535 s
   PASS  constrained  19 of 19 items passed, 1536 s
   PASS  clocks       13 of 13 items passed, 1536 s
   PASS  sdc          23 of 23 items passed, 1538 s
   FAIL  ir           0 of 2 items passed, 1566 s
           fail drop/VDD: 2.0201 % (at most 2), 14.1 mV at clkbuf_0__06804_ (142.02, 123.39)
           fail drop/VSS: 3.3757 % (at most 2), 23.6 mV at u_bank0 (49.356, 50.376)
           note: static, with ideal supplies: VDD at the 225 points of power.sources; VSS at the 160 points of power.sources
   PASS  mutants      2 of 2 items passed, 2245 s

The run's DRC check (the kit's deck on the merged GDS) had not finished when the session's results were recorded, so
drc, levels and the run's verdict are not in this record; the next whole run of the top gives them.
