Bank, whole sign-off
====================

Third run, with the register files' vias at 72 nm
-------------------------------------------------

``signoff run signoff/lsq_bank.toml -j 8`` on the bank of commit 39c151d, whose vias onto the register files' supply
pins take one row of cuts and a 72 nm M4 enclosure (runs/top_drc.rst). Verdict: SIGNOFF FAIL, 28 checks passed, and
gatesim failed 22 of 24:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1578 s
           fail final/test=forwarding: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 8756: bank 0: 9 forwarding loads replayed while a drain waited for the read port, expected one
           fail final/test=violation: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 9418: violation: expected flush rob 177 cause 0, got valid 1 rob 176 cause 1
   PASS  drc          3 of 3 items passed, 1650 s
   PASS  mutants      2 of 2 items passed, 1731 s
   SIGNOFF FAIL lsq_bank (not signed off): 28 passed; failed: gatesim

The bench was being edited while the run compiled it, and the routed-netlist simulation took a draft of the new tests
with two faults, which the committed tests do not have (runs/bench_findings.rst, Gate-level runs). The committed bench
passes gatesim at both levels (24 of 24 each). The layout was the same to the byte as the one the release run rebuilt
(runs/release.rst). Setup +37.5 ps at SS, hold +9.9 ps at FF, IR 0.65%, 14.26 mW, mutants 30 of 30 and 19 of 20
(survivor 98, argued in runs/bench_findings.rst). This run was not recorded into runs/signoff.csv.

Second run, on the rebuilt bank
-------------------------------

The bank was rebuilt from its unchanged sources on a new machine and signed off again with the bench of commit 60f8dfe (the
control word undefined until the first ring reset's word has crossed, traffic only after that). ``signoff run
signoff/lsq_bank.toml -j 6 --record``: **SIGNOFF PASS**, 27 checks passed, the same setup (+37.5 ps at SS) and hold
(+9.9 ps at FF), 14.26 mW. The run just before, with the bench that still started traffic inside that window, failed
mutants alone (25 of 30 against 85%): the STATUS reads that caught a parity mutant of the load payload fell in the window,
where the sticky error is not judged. With traffic held back, ``--only mutants`` caught 26 of 30 and 19 of 20; the
survivors are 1, 15, 16 and 20 below, and 98 of the control group.

First run
---------

``signoff run signoff/lsq_bank.toml -j 6 --record`` on the sources of commit f7fb154 (RTL frozen at 246df5d), the
routed bank of runs/bank_power_and_ir.rst, the bench with its gate-level start fixed. Verdict: **SIGNOFF PASS**, 27
checks passed, 7 not applicable (frozen, antenna, rebuilt, levels, goals, faults, record). The figures went to
runs/signoff.csv.

The previous whole run, on the first routed bank, failed structure (a constant commit-report bit, since removed from the
RTL), ir (2.87% and 3.00%, runs/bank_power_and_ir.rst), clocks (146 ps clock slew at 52 register files' and age-matrix
pins, runs/bank_route.rst), gatesim (contract assertions in the RTL tripped by the random start state; taken out of the
RTL), bench and coverage (a case file the bench could not read yet) and mutants (19 of 30, 13 of 20; the bench was
improved). The run before this one failed gatesim alone: the bench took a drain that the block presented from its random
start before reset had acted, and held the ring reset over too few ring edges. The bench now judges only what reset
defines.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  size         2 of 2 items passed, 70 s
           note: the design has 26949 of the 62000 cells planned
   PASS  structure    6 of 6 items passed, 76 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 209 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 229 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    2 of 2 items passed, 266 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  macros       7 of 7 items passed, 509 s
   PASS  electrical   13 of 13 items passed, 558 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 559 s
   PASS  slack        36 of 36 items passed, 561 s
           note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 561 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 695 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        15 of 15 items passed, 1474 s
           note: tested through a level above, as lsq_tb.dut.u_bank0, lsq_tb.dut.u_bank1, lsq_tb.dut.u_bank2, lsq_tb.dut.u_bank3, lsq_tb.dut.u_bank4 and 3 more
   PASS  exceptions   3 of 3 items passed, 1542 s
   PASS  constrained  19 of 19 items passed, 1543 s
   PASS  clocks       10 of 10 items passed, 1543 s
   PASS  sdc          20 of 20 items passed, 1544 s
   PASS  routing      6 of 6 items passed, 1589 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 1598 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_32x46 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 1620 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 1702 s
           note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1710 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_32x46
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
           note: 20315 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_forward_latency_cycles=7 bench_forwards_per_kcycle=1000 bench_load_searches_per_kcycle=2000 bench_store_searches_per_kcycle=1000 bench_snoops_per_kcycle=1000 bench_drains_per_kcycle=1000 synth_cells=26959 die_area_um2=9239.1 core_area_um2=8828.5 cell_area_um2=4789.8 wire_length_um=2.3371e+05 power_mw=14.448 period_ns=0.869 setup_slack_ns=0.03747 hold_slack_ns=0.009886 timed_endpoints=22468 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS lsq_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Main figures: setup slack +37.5 ps (func, SS), hold +9.9 ps (FF), clock latency 197 ps, skew 11.6 ps, port skew 6.0 ps,
clock slew 30.2 ps; 26,959 cells synthesized, 32,041 placed, 58.1% utilization; power 14.4 mW of which the register
files 7.9 mW; IR drop 0.67% (4.7 mV) of the 1% share; no router violation; coverage 100% of 301 lines and 82 branches;
mutants 26 of 30 and 18 of 20.

Paths through the register files and their power rest on the macro's typical-only view and are estimates.

Surviving mutants (within the bars, to be answered by better tests):

.. code-block:: text

   survivor 1 (all): rtl/lsq_load_queue.sv:177: the value after 'end else if (allocate_entry[entry]) begin' stuck at 1 in 'if (!reset_n) begin', in the logic of u_load_queue.performed_q
   survivor 15 (all): rtl/lsq_store_data.sv:67: u_drain.drain_request stuck at 0 in 'drain_request & ~drain_grant', in the logic of u_store_data.drain_wait_q
   survivor 16 (all): rtl/lsq_age_matrix.sv:31: u_load_queue.u_age_matrix.older[835] stuck at 0
   survivor 20 (all): rtl/lsq_load_queue.sv:173: u_load_queue.complete_entry[17] inverted in 'complete_entry[entry] & ~complete_replay', in the logic of u_load_queue.g_entry[17].complete_perform
   survivor 97 (control): rtl/lsq_bank_flush.sv:136: 'stage5_rob_id_q < retire_prev' stuck at 1, in the logic of u_flush.flush_valid
   survivor 98 (control): rtl/lsq_bank_result.sv:180: '~reset_n' stuck at 0 in 'stage5_valid_q | res_valid_q | ~reset_n', in the logic of u_result.u_result_clock_gate.enable
