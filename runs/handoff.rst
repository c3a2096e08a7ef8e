Hand-off views and their Liberty against sign-off
=================================================

``make handoff`` writes the hand-off folders of both levels from their ECO databases (doc/integration.rst lists
what each holds). We ran it with ``THREADS=4`` on a copy of the run-11 databases: the top of runs/top_route.rst (run
11) and a bank rebuilt after it. That bank differs from the one now in its whole sign-off only in the enclosure of
one via type onto the register files' supply pins (four DEF lines). The ECO stages were held with ``make -o`` on both
``6_eco.odb`` files, because the working tree no longer matched the sums of that copy and make would otherwise have
rebuilt both levels.

The first call took 2 min 21 s. It streamed the bank's GDS and the top's GDS again and rewrote the bank's views,
since the copied bank was newer than both. A second call found everything up to date, ran no step and took 0.8 s.
After the top's final DEF was touched, a dry run listed only the top's copies, LEF, Liberty, netlist and parasitics
and its manifest. A stray file in a hand-off folder stopped the manifest step, as it must:

.. code-block:: text

   manifest: build/handoff/lsq_top/stale.lib is in the folder but not in the manifest
   make: *** [flow/handoff/handoff.mk:139: build/handoff/lsq_top/manifest.txt] Error 1

The top's abstract came out as intended:

.. code-block:: text

   abstract: lsq_top 422.712 x 238.680 um, signal pins on M4 east/west, M6 east/west, M7 north/south, 72 M6 bands open, 38 M8 shapes

Liberty against sign-off
------------------------

Each level's Liberty was timed alone in a harness, a netlist with the level as its one cell, under the level's own
functional SDC, and the slack at every port was compared with the sign-off timing of the same level, mode and corner
(``timing/func/SS`` and ``timing/func/FF``, its per-endpoint slack lines). For the bank that is the whole sign-off
run started on the rebuilt bank, whose timing step had finished when we compared. For the top it is the third whole
run of runs/top_signoff.rst. Both use budgets from the mean clock
arrival at the registers, which the views give as their arcs' reference, so the slacks compare directly. The
difference is the Liberty's slack less sign-off's, in ps: positive means the view is optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Check
     - SS difference
     - FF difference
   * - lsq_bank
     - inputs
     - setup
     - +28.8 to +34.0
     - +17.0 to +19.4
   * - lsq_bank
     - inputs
     - hold
     - +32.7 to +36.6
     - +17.6 to +19.8
   * - lsq_bank
     - outputs
     - clock to output, setup
     - -13.0 to -5.0
     - -4.9 to +0.1
   * - lsq_bank
     - outputs
     - clock to output, hold
     - -5.1 to +1.8
     - -0.9 to +3.1
   * - lsq_top
     - core_clk inputs
     - setup
     - +29.5 to +81.0
     - -1.1 to +47.2
   * - lsq_top
     - core_clk inputs
     - hold
     - +57.8 to +71.1
     - +31.3 to +40.2
   * - lsq_top
     - core_clk outputs
     - clock to output, setup
     - -5.0 to +15.4
     - -5.3 to +7.1
   * - lsq_top
     - core_clk outputs
     - clock to output, hold
     - +8.4 to +27.3
     - +2.6 to +13.6
   * - lsq_top
     - ring ports
     - setup and hold
     - -5.9 to +14.8
     - -7.2 to +8.1

Some of the report lines behind the table (sign-off first, then the harness):

.. code-block:: text

   lsq_top FF  slack min hold   0 0.010622  u_steer.data_word[42]$_DFF_P_/D  sd_data[42]
               harness: sd_data[42] hold 44.6 ps
   lsq_top SS  slack max setup  0 0.086716  u_steer.load0_addr[10]$_DFF_P_/D  ld0_addr[10]
               harness: ld0_addr[10] setup 158.3 ps
   lsq_top SS  slack max output setup 1 0.070174  res1_data[43]  u_return.res1_data[43]$_SDFF_PP0_/QN
               harness: res1_data[43] setup 68.4 ps
   lsq_bank FF slack min hold   0 0.010862  snoop_line_q[28]$_DFF_P_/D  snp_line[28]
               harness: snp_line[28] hold 29.0 ps
   lsq_bank SS slack max output setup 1 0.078077  drs_tag[15]  u_drain.drs_tag_q[15]$_DFF_P_/QN
               harness: drs_tag[15] setup 71.0 ps

The outputs agree within 15 ps, because a view's clock-to-output arcs are cell delays and take the parent's 5%
derates just as the paths behind them do at sign-off. The inputs do not. A view gives them as setup and hold
constraints, which no derate reaches, while sign-off derates the clock insertion on both sides of the input register
and the wire to it. The gap therefore grows with the insertion delay: about 30 ps at the bank (197 ps at SS) and 60
to 80 ps at the top (425 ps), roughly half of that at FF. It makes both setup and hold look better, so the
input-side hold is the one to watch: the top's worst input hold at FF is 10.6 ps at sign-off and 44.6 ps on its view.

We made no change to the views for this. doc/integration.rst tells the integrator to take these figures as margin at
the block's inputs, or to time the top flat with the delivered netlists and parasitics.

Not checked
-----------

* The delivered parasitics are the router's extraction with the kit's rules and the technology LEF's via
  resistance. Sign-off extracts again with its own via resistances, and we did not compare the two files.
* The typical views and the shift mode were not compared with sign-off, and neither were the ports that sign-off
  records no slack for (``scan_en`` and ``test_mode``, held by case analysis, and the unread annotations).
* The hand-off was not run on the real build folders while both levels were being rebuilt. Its GDS, LEF and
  Liberty of that run are of the run-11 copy, and a run on the next signed-off databases is still to be made.
