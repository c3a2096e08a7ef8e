Hand-off views and parasitics against sign-off
==============================================

``make handoff`` writes the hand-off folders of both levels from their final databases (doc/integration.rst lists
what each holds). For release 1.1 each level's Liberty views were made to agree with that level's sign-off at every
port, and the delivered parasitics are now sign-off's own extraction. Both were worked out on the 1.0 layouts and
are checked again on the release's layouts by ``make signoff`` (the views) and ``make handoff-parasitics`` (the
parasitics); runs/release.rst has those runs.

Liberty views
-------------

Each level's Liberty view stands in for it at the level above: the bank's views at the top, and the top's views at
the chip.

How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's session writes each view, one corner a session, as before. Three things changed.

* The session reads the final level's parasitics from ``build/LEVEL/final/LEVEL.spef`` instead of extracting its
  own. That file is sign-off's extraction of the same DEF (the same bytes as sign-off's ``parasitics/SS.spef`` but for
  the date line). The router's own extraction had 4 to 6% more capacitance at the median net, up to 44% on single nets, and no via
  resistance (below).
* After ``write_timing_model``, each port's setup and hold tables are set from the level's own derated timing: with an
  input delay of 0 and no uncertainty, the setup constraint is the period less the port's setup slack, and the hold
  constraint is the negative hold slack, for a rising and a falling edge each. The clock-to-output tables are set to
  the late and early port arrival divided by the parent's derates (1.05 and 0.95), since the parent applies those
  again. The timer's own input tables already matched at zero slew, within 0.05 ps, so this step moves only the
  clock-to-output tables, by less than 1.2 ps.
* The parent drives the view's pins through its own cells, and sees the whole pin capacitance at once, where the
  level saw a resistive net. So a second session (OpenSTA, with the view as the one cell of a harness netlist) times
  every port with the level's own drivers (``BUFx4`` on every input, clocks included) and shifts each table once more
  by the difference to the level's own times under the same drivers, which the first session wrote beside the view
  (``uncorrected/LEVEL_CORNER.ports``). At the bank this moved the tables by up to 1.0 ps, and at the top by up to
  4.5 ps at SS (a setup table) and 2.3 ps on the clock-to-output tables.

Every shift is per port, per edge and per check. The timer's own output stays beside each view in
``uncorrected/``. The top's views are written from the top's final database with the bank's corrected view of the
same corner, as ``make handoff`` does.

The view check
~~~~~~~~~~~~~~

``make view-check-lsq_bank`` and ``make view-check-lsq_top`` compare each view with its level's sign-off at SS and FF
in the functional mode. For each level and corner the check

1. opens a session set up exactly as sign-off's timing (the libraries, layout, parasitics and SDC named in
   ``timing/func/CORNER/sta.tcl``), records the arrival at the reference pin that ``at_mean_arrival`` chose for each
   clock, and each port's worst setup and hold slack;
2. times the view in a harness under the same SDC, with each budget moved by the reference pin's arrival, which the
   harness lacks: the late arrival for ``-max`` budgets and the early one for ``-min`` budgets, at inputs and outputs
   alike. That is how the timer applies ``-reference_pin``, as a path report in the sign-off session showed (the
   bank's ``ld_sel[1]`` has its input external delay at 775.78 ps, 560 ps plus the late arrival of 215.78 ps, and
   ``drs_tag[15]`` its output setup requirement from the same late arrival);
3. compares the two per port and check, and holds the session to sign-off's own figures: at every output it must
   give the slack that ``sta.tsv`` lists, and at every input no more than the least listed slack of the endpoints
   that start there.

The last step matters because sign-off keeps one path for each endpoint. An input whose worst endpoint has a worse
path from elsewhere is listed only at a lesser endpoint, or not at all (the top's ``snp_valid`` is listed at 253.3 ps
while its own worst path has 181.7 ps, and ``ring_in_data`` has no setup line at all). Compared with those lines alone,
the top's view looked 71.6 ps pessimistic at ``snp_valid``.

A port fails when the view is more than 1 ps optimistic. A port that only one side times fails unless sign-off holds
it by case analysis or finds nothing behind it (the top's six unread annotations and two unread fence bits). A missing
file or report line, an unparsed line, or a disagreement between the session and ``sta.tsv`` fails too. Each run
prints one line for each check with the worst optimistic and pessimistic port, and writes every port to
``build/checks/views/LEVEL_func_CORNER.tsv``.

Results on the 1.0 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference is the slack through the view less sign-off's, in ps, so a positive figure is optimistic. "Before" is
the 1.0 views against the 1.0 sign-off runs, with the same check. "After" is the new views against the bank's 1.0
sign-off (its layout is unchanged) and against a sign-off timing of the top that reads the new bank views
(``signoff run signoff/lsq_top.toml --only timing``, ``build/signoff/top_timing_views2``).

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Check
     - Before: most optimistic, most pessimistic
     - After: most optimistic, most pessimistic
   * - lsq_bank
     - SS
     - input setup
     - +3.2 (``snp_line[9]``), -2.0
     - +0.0, -0.1
   * - lsq_bank
     - SS
     - input hold
     - +0.6, -3.3
     - +0.2, +0.0
   * - lsq_bank
     - SS
     - output setup
     - -3.0, -10.9 (``drs_tag[25]``)
     - +0.2, -0.2
   * - lsq_bank
     - SS
     - output hold
     - +9.2 (``drs_tag[25]``), +2.2
     - +0.1, -0.1
   * - lsq_bank
     - FF
     - input setup
     - +1.7 (``snp_line[9]``), -0.7
     - +0.1, -0.1
   * - lsq_bank
     - FF
     - input hold
     - +0.2, -1.9
     - +0.0, -0.1
   * - lsq_bank
     - FF
     - output setup
     - -0.3, -5.3
     - +0.1, -0.1
   * - lsq_bank
     - FF
     - output hold
     - +4.7 (``drs_tag[25]``), +0.6
     - +0.1, -0.1
   * - lsq_top
     - SS
     - input setup
     - +10.5 (``scan_in[23]``), -16.6 (``ring_out_ready``)
     - +0.2, -11.6 (``ring_out_ready``)
   * - lsq_top
     - SS
     - input hold
     - +7.6 (``scan_in[2]``), -9.8
     - +0.2, -5.9 (``ring_in_valid``)
   * - lsq_top
     - SS
     - output setup
     - +7.4 (``flush_rob_id[1]``), -12.5
     - +0.2, -0.2
   * - lsq_top
     - SS
     - output hold
     - +11.9 (``res0_data[25]``), -8.2
     - +0.3, -0.1
   * - lsq_top
     - FF
     - input setup
     - +6.1 (``scan_in[19]``), -7.6
     - +0.1, -5.5 (``ring_out_ready``)
   * - lsq_top
     - FF
     - input hold
     - +4.9 (``scan_in[2]``), -6.0
     - +0.1, -2.5 (``ring_in_valid``)
   * - lsq_top
     - FF
     - output setup
     - +6.1 (``flush_rob_id[1]``), -6.9
     - +0.1, -0.2
   * - lsq_top
     - FF
     - output hold
     - +5.6 (``res0_data[25]``), -5.1
     - +0.1, -0.1

The top's sign-off timing on the new bank views passed its slack check with the worst slacks of the 1.0 run: 34.8 ps
setup and 35.3 ps hold at SS, 12.4 ps hold at FF. Its worst paths do not touch the banks' pins.

Some of the check's lines of the final run:

.. code-block:: text

   view check: lsq_bank func SS output hold  PASS  261 ports, optimistic +0.1 ps at drs_tag[9], pessimistic -0.1 ps at cmt_mask[2], ...
   view check: lsq_top func SS input setup  PASS  498 ports, optimistic +0.2 ps at scan_in[51], pessimistic -11.6 ps at ring_out_ready, 0 over 15 ps pessimistic, 10 without slack (with reason), 3 worse than sign-off lists them
   view check: lsq_top func SS output hold  PASS  406 ports, optimistic +0.3 ps at scan_out[44], pessimistic -0.1 ps at flush_pc_hash[24], ...

No port is more than 15 ps pessimistic. The largest gaps are on the ring ports (``ring_out_ready`` 11.6 ps at SS,
``ring_in_valid`` 5.9 ps). They are in the level's own timing, not in the view: the router's session times the
``OA332x1`` cell ``_25129_`` on the worst path from ``ring_out_ready`` at 91.9 ps, where sign-off has 80.7 ps, at the
same input slew, so the view takes a setup constraint 11.3 ps too long. We did not find why the two timers differ at
that cell. With the first step alone, the top's views were systematically about 2 ps optimistic at every output
hold and most input setups (up to 3.5 ps at ``rob_squash_id[6]``), which the second step removed.

The 1.0 comparison (Release 1.0 hand-off, below) reported the inputs 29 to 34 ps optimistic at the bank and up to 81 ps at the
top. With the reference arrival applied as above, the same 1.0 bank views are at most 3.2 ps optimistic at the inputs,
so most of that gap lay in the comparison, not in the views. The 1.0 harness is not in the repository, and we did not
reproduce its figures. The timer's own input constraints already carry the derated clock insertion and input wire:
the first correction step moved none of the 834 input tables of the bank, nor any of the 996 of the top, by more
than 0.05 ps. What the 1.0 views did get wrong came from the router's extraction (``drs_tag[25]`` 9.2 ps optimistic
at output hold) and, at the top, from the parent's lumped view of the pins, which the second step removes.

The check on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~

``make view-check-fails`` shortens every hold constraint of the bank's first input (``cfg_forward_disable``) by 5 ps
in a copy of the slow view and runs the check on it. The check fails, as it must:

.. code-block:: text

   view check: lsq_bank func SS input hold   FAIL  416 ports, optimistic +5.1 ps at cfg_forward_disable, ...
   view check: lsq_bank func SS FAIL input hold: cfg_forward_disable is 5.1 ps optimistic

The 1.0 views fail it too, at both levels and corners (the table above).

View run times
~~~~~~~~~~~~~~

On this machine, shared with other runs at the time and with four threads a session:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - sign-off's extraction of each final level (``LEVEL.spef``)
     - 26 s bank, 41 s top
   * - bank views, three corners, both steps
     - 2 min 11 s (44 s a corner)
   * - top views, three corners, both steps
     - 2 min 40 s (52 to 56 s a corner)
   * - check, one level and corner (mostly the session set up as sign-off's)
     - 2 to 3 min; both levels and corners with four jobs, 3 min 4 s
   * - ``view-check-fails``
     - 2 min 28 s
   * - ``signoff run signoff/lsq_top.toml --only timing -j 4``
     - 22 min 35 s

Views not checked
~~~~~~~~~~~~~~~~~

* The typical views are written the same way but are not compared with anything, since sign-off times SS and FF.
* The shift mode was compared at the bank only (``make view-check-lsq_bank VIEW_CHECK_MODE=shift`` against the
  bank's 1.0 sign-off): every port is within 0.2 ps at SS and FF. The top's views are not meant for shift (below), and
  were not compared with the top's shift timing.
* The cause of the 11.3 ps difference at ``_25129_`` between the router's timer and sign-off's is not known.
* The table above is from the 1.0 layouts. The release 1.1 run repeats the check on the final layouts in
  ``make signoff`` (runs/release.rst).
* The check compares the views with each level's sign-off, not with a flat analysis of the chip. It holds the
  views to the ports' drivers and loads of the SDC (``BUFx4`` and 10 fF). Another driver or load moves the result by
  the tables' slopes, which the timer characterizes and we did not check.

Delivered parasitics
--------------------


The 1.0 hand-off delivered the router's own extraction as each level's SPEF. We compared it with sign-off's
extraction of the same layouts (``parasitics/SS.spef`` of the release's sign-off runs), per net and on the worst 100
setup paths of the functional mode at SS. flow/handoff/compare_parasitics.py reads both files by real net name
(through each file's name map and units) and sums each net's resistors. Differences are taken against the
larger of sign-off's value and a floor of 1 fF or 20 ohm, so that a net of a few tenths of a femtofarad can't fail on
rounding. flow/handoff/path_delays.tcl picks the worst 100 setup paths on sign-off's SPEF, one per endpoint, and times
the same start and end again on the other SPEF. A path's delay is taken from the launching clock pin (or the input) to
the endpoint, without the clock tree. A net or a path that differs by more than 5% fails.

.. list-table:: Router extraction against sign-off's, 1.0 layouts
   :header-rows: 1

   * - Level
     - Nets
     - C median
     - C 5% to 95%
     - C over 5%
     - R median
     - R over 5%
     - Path delay median
     - Paths over 5%
   * - lsq_bank
     - 32,615
     - +3.9%
     - +0.9% to +16.1%
     - 13,727
     - -1.9%
     - 54
     - +1.3% (max +4.0%)
     - 0
   * - lsq_top
     - 33,322
     - +5.5%
     - -0.1% to +20.1%
     - 18,248
     - -1.5%
     - 14
     - 0.0% (-8.4% to +1.2%)
     - 4

The router writes eight unread top inputs (``ld0_acquire``, ``st_release`` and six more) as nets of 0.01 fF that
sign-off leaves out. They are under the floor and pass. The worst nets and paths:

.. code-block:: text

   lsq_bank  net1952: 1.104 fF reference, 1.590 fF candidate, +44.1%
   lsq_bank  _06121_: 24.688 ohm reference, 22.877 ohm candidate, -7.3%
   lsq_top   _00956_: 1.542 fF reference, 2.170 fF candidate, +40.7%
   lsq_top   _18802_: 53.204 ohm reference, 49.966 ohm candidate, -6.1%
   lsq_top   scan_in[23] -> u_bank2/scan_in[3]: 109.7 ps reference, 100.4 ps candidate (-8.4%)
   lsq_top   drn_ready -> u_drain_seq.g_tag[9].u_tag_gate.u_icg/ENA: 173.2 ps reference, 161.8 ps candidate (-6.6%)
   lsq_bank  u_drain.drs_tag_q[25]$_DFF_P_/QN -> drs_tag[25]: 191.7 ps reference, 199.3 ps candidate (+4.0%)

The capacitance is the larger fault. The router's extraction gives short nets up to 44% more, and 42% of the bank's
nets and 55% of the top's are more than 5% off. Its resistance is 1.5 to 2% low at the median, where sign-off adds
the kit's via resistance. The two errors partly cancel on long paths, which is why the bank's paths agree within 4%,
while a few short paths from the top's inputs come out up to 8% fast.

We therefore deliver sign-off's extraction. Each level's ``LEVEL_slow.spef``, ``LEVEL_fast.spef`` and
``LEVEL_typical.spef`` is now a copy of the final DEF's extraction with the kit's via resistance (the same file for
each corner, since the kit has one RC set). The netlists are still written in the router's session. The manifest
names the DEF and the extraction script as the SPEFs' source. ``make handoff-parasitics`` compares each delivered
SPEF with ``parasitics/SS.spef`` of the level's sign-off run once that has run.

We ran ``make handoff THREADS=4`` on the 1.0 layouts, with ``make -o`` on both levels' ``6_eco.odb`` and
``6_eco.def``, because the working tree no longer matches their stage sums. It took 2 min 11 s and rewrote the views,
GDS and netlists as well. The netlists came out identical to the 1.0 hand-off's. Then ``make handoff-parasitics
SIGNOFF_OUT=...`` against the release's sign-off runs took 26 s:

.. list-table:: Delivered extraction against sign-off's, after the change
   :header-rows: 1

   * - Level
     - Nets
     - C over 5%
     - R over 5%
     - Paths over 5%
     - Verdict
   * - lsq_bank
     - 32,615
     - 0
     - 0
     - 0 (all +0.0%)
     - PASS
   * - lsq_top
     - 33,322
     - 0
     - 0
     - 0 (all +0.0%)
     - PASS

Apart from the date line, both delivered SPEFs are byte-identical to sign-off's ``parasitics/SS.spef`` of the same
level. ``make handoff-parasitics-fails`` raises the first bank net of 2 fF or more by 10% in a copy of the delivered
SPEF, and the comparison fails on it, as it must:

.. code-block:: text

   capacitance: 1 of 32615 nets differ by more than 5%
     core_clk: 3.554 fF reference, 3.909 fF candidate, +10.0%
   parasitics: FAIL build/checks/parasitics/bad/lsq_bank_one_net.spef against build/handoff/lsq_bank/lsq_bank_slow.spef
   the comparison failed on the changed net, as it must

The run for the 1.0 router files above is the comparison's other bad input. It fails on the nets of both levels and
on four top paths.

In the release 1.1 run
----------------------

On the release's clean checkout (runs/release.rst), after its ``make signoff``, ``make handoff handoff-parasitics
THREADS=4`` took 1 min 42 s. It wrote both folders (22 files for the bank, 14 for the top), and each manifest names
commit ace5b9a with the one local change the recording run made, runs/signoff.csv. The delivered parasitics equal
sign-off's at both levels:

.. code-block:: text

   nets: 33139 in the reference, 33139 in the candidate, 0 missing, 0 extra
   capacitance: 0 of 33139 nets differ by more than 5%
   resistance: 0 of 33139 nets differ by more than 5%
   paths: 0 differ by more than 5%
   parasitics: PASS build/handoff/lsq_bank/lsq_bank_slow.spef against build/signoff/lsq_bank/parasitics/SS.spef
   nets: 33703 in the reference, 33703 in the candidate, 0 missing, 0 extra
   paths: 0 differ by more than 5%
   parasitics: PASS build/handoff/lsq_top/lsq_top_slow.spef against build/signoff/lsq_top/parasitics/SS.spef

The view check ran in that ``make signoff`` on the release's layouts, the top's against the top's whole sign-off on
the corrected bank views. No port was more than 0.3 ps optimistic at either level or corner. The most pessimistic
ports were the top's ``ring_out_ready`` (11.1 ps at SS, 5.5 ps at FF) and, at the bank, 0.3 ps.


Release 1.0 hand-off
--------------------

What follows is the record of the 1.0 hand-off, kept as it was written but for this note. Its comparison of the
Liberty views with sign-off, and the diagnosis that the views' input constraints lacked the derates, did not hold up:
its harness did not apply the reference pin's arrival as the timer does (late for ``-max`` budgets, early for
``-min``), and with that applied the 1.0 bank views were at most 3.2 ps optimistic at the inputs (above). The items
under "Not checked in 1.0" on the parasitics and on scan_en are settled above and in runs/scan_enable.rst.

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
~~~~~~~~~~~~~~~~~~~~~~~~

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

Not checked in 1.0
~~~~~~~~~~~~~~~~~~

* The delivered parasitics are the router's extraction with the kit's rules and the technology LEF's via
  resistance. Sign-off extracts again with its own via resistances, and we did not compare the two files.
* The typical views and the shift mode were not compared with sign-off, and neither were the ports that sign-off
  records no slack for (``scan_en`` and ``test_mode``, held by case analysis, and the unread annotations).
* The hand-off was not run on the real build folders while both levels were being rebuilt. Its GDS, LEF and
  Liberty of that run are of the run-11 copy, and a run on the next signed-off databases is still to be made.
