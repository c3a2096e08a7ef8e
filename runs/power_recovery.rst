Power recovery after routing
============================

Stage 7 of each level (``7_power``, flow/common/power_swap.tcl) takes the ECO's routed database and moves cells that
have setup slack to spare to a higher threshold voltage: SLVT cells to LVT in the first step, then LVT cells to RVT in
the second. Every kit cell has a twin of the same outline and pins in each flavour, so a swap moves no cell and no
wire. On the 1.2 bank and top the final DEF's pins, nets and special nets equal the ECO's line for line. The stage then
places fill again, because the fill beside a swapped cell was chosen for its old implant, and the final database and
DEF are copied from it. Its settings stand under "power recovery" at the end of each level's settings file, and
``make bank-power`` and ``make top-power`` run it alone.

We did not downsize. Among the cells the design may use, the kit has no smaller drive with the same outline and pin
shapes (the only such pairs are the barred ``xp`` sizes and clock cells), so any downsizing would need placement and
routing again.

How a swap is decided
---------------------

The stage times both corners on sign-off's extraction of the ECO's layout, which a rule before it writes with
flow/common/extract.tcl into ``6_eco.spef``. On the 1.2 layouts that file equals sign-off's ``SS.spef`` but for its
date line. A first trial took the router's own extraction, as the ECO stage does. After its swaps it read the path
from ``u_steer.snoop_addr[31]`` into ``u_bank0/snp_line[22]`` at +31.4 ps, where sign-off's timer read +17.6 ps on
sign-off's extraction and the top's setup fell from +29.2 to +17.6 ps. The router's extraction has no via resistance,
and weaker drivers on the long spine wires make that error larger.

The candidates of a step are tried one at a time, from the most slack down. A swap stays only if the worst setup slack
at the outputs of the cell, of the cells it drives and of the drivers of its inputs stays at or above the level's
margin. The neighbours count because a slower driver's slew reaches the output of every cell it drives, whichever
input a path takes. In an early trial that swapped whole slack bands at once, a bank path whose own cells were all
still SLVT fell from above the margin to -44 ps through its side inputs. After each step every path under the margin
is walked again, and its swapped cells, or failing those the swapped cells on its cells' nets, take their old master
back. Endpoints that were under the margin before the stage may not lose more than 0.1 ps, hold at FF may not fall,
and at the top neither may hold in the shift mode. The stage fails on any of these.

What the stage leaves alone
---------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Why
     - Bank
     - Top
   * - every cell with a pin on a clock: tree buffers and inverters, clock gates, delay buffers, the ring clock mux and
       the registers
     - the trees were balanced with these cells, and the registers are the LVT scan flops that every register uses
       (the other flavours are barred)
     - 5,950
     - 6,040
   * - the paths to a bank's outputs: at the bank the fan-in of its output ports back to the registers, at the top the
       cells from the banks' output pins to the next register or port
     - neither level's own timing sees these paths as the flat run does (see the bank's output budgets below)
     - 520
     - 8,130
   * - spare cells (``spare_``) and dont_touch cells
     - a metal-only ECO needs the spares as placed, and the spare check holds them to their cells
     - 270
     - 304

Margins
-------

Every path through a swapped cell keeps a setup slack at SS, in the stage's own timing, of 30 ps at the bank and
50 ps at the top. The bank's margin lies above release 1.1's +23.1 ps. At the top a trial at 30 ps kept sign-off's
setup at +29.2 ps, but flat setup fell to +6.9 ps from ``u_steer.retire_pointer[4]`` into ``u_bank3/retire_ptr_q[4]``,
a path that the top read at +33.6 ps on the bank's view. The flat run counts the bank's own registers against the
mean clock arrival over all registers, and reads such a path up to 27 ps worse than the top does. With 50 ps the
worst flat path into a bank is +25.3 ps.

The top's margin is in the layout's terms, whose port budgets are 12 ps tighter than sign-off's. The flow's timer
also reads every bank port about 27 ps worse than sign-off's timer does. In their reports of ``scan_out[3]`` the flow's
timer captures at a reference register's early arrival, 186.4 ps with 8.2 ps of reconvergence credit, and sign-off's
at 221.5 ps with none. Port paths are therefore timed more strictly in the stage than at sign-off.

Results on the 1.2 layouts
--------------------------

The stage ran by its own make rules on copies of the 1.2 ECO databases in build/power/, with the 1.2 build's macros
and bank views::

    R=/var/cache/inshore-lsq/rel12b_build
    make targets-lsq_bank spares-lsq_bank BANK_DIR=build/power/lsq_bank MACRO_DIR=$R/macros THREADS=4 \
        -o build/power/lsq_bank/6_eco.odb
    make targets-lsq_top spares-lsq_top TOP_DIR=build/power/lsq_top BANK_VIEW_DIR=$R/lsq_bank/views \
        MACRO_DIR=$R/macros THREADS=4 -o build/power/lsq_top/6_eco.odb

It took 2 min 20 s at the bank and 1 min 30 s at the top, and the target and spare checks passed on the final DEFs.
The top is the 1.1 top that 1.2 rebuilt, since its 6_eco database is the stage's input. The stage also ran on the ECO'd
top's final database (``TOP_DIR=build/power/lsq_top_eco1``) for its flat figures. Its special nets then list every
cell's supply pins in place of the ECO's wildcard, with the same wires.

Power is sign-off's figure at TT, computed in our own session on sign-off's inputs (TT Liberty, TT parasitics, port
loads and activity of the 1.2 sign-off runs), with sign-off's 1.5 mW added for each register file. On the 1.2
databases the session gives sign-off's 14.4329 and 16.8151 mW to the digit. Each step was measured by applying the
stage's list of swaps (``reports/7_power_swaps.tsv``) up to that step to the ECO's DEF. Timing is sign-off's timer,
OpenROAD, on sign-off's SPEF and the current SDC, so the bank's setup is set by ``scan_out[3]`` under its new budget.

.. list-table:: Bank (lsq_bank)
   :header-rows: 1

   * - Step
     - Cells swapped
     - Power at TT (mW)
     - Leakage (mW)
     - Setup at SS (ps)
     - Endpoints under 50 / 100 ps
     - Hold at FF, func and shift (ps)
     - SLVT share
   * - 1.2 ECO
     -
     - 14.4329
     - 0.4533
     - +18.4 (internal +23.1)
     - 26 / 649
     - +11.1, +11.1
     - 9.1%
   * - 1, SLVT to LVT
     - 2,307 of 2,959
     - 14.3815 (-0.0514)
     - 0.4272
     - +18.4 (internal +23.1)
     - 248 / 755
     - +11.1, +11.1
     -
   * - 2, LVT to RVT
     - 3,689 of 7,799
     - 14.3601 (-0.0214)
     - 0.4238
     - +18.4 (internal +23.1)
     - 400 / 1,229
     - +11.1, +11.1
     - 2.0%

.. list-table:: Top (lsq_top, its own cells)
   :header-rows: 1

   * - Step
     - Cells swapped
     - Power at TT (mW)
     - Leakage (mW)
     - Setup at SS (ps)
     - Endpoints under 50 / 100 ps
     - Hold at FF, func and shift (ps)
     - SLVT share
   * - 1.2 ECO
     -
     - 16.8151
     - 0.1373
     - +29.2
     - 9 / 316
     - +7.3, +6.8
     - 18.2%
   * - 1, SLVT to LVT
     - 2,744 of 4,612
     - 16.6835 (-0.1316)
     - 0.1063
     - +29.2
     - 9 / 1,091
     - +7.3, +6.8
     -
   * - 2, LVT to RVT
     - 3,029 of 4,920
     - 16.6279 (-0.0556)
     - 0.1030
     - +29.2
     - 12 / 2,280
     - +7.3, +6.8
     - 9.4%

The whole block, as sign-off composes it from the top's cells and eight times the bank's sign-off power, goes from
132.2782 to 131.5087 mW, 0.77 mW or 0.58% less. Most of it is internal power (the bank's 7.0390 mW falls to
7.0032 mW) rather than leakage, since standard-cell leakage is only 0.07 mW in a bank at TT. The stage spends slack,
not margin. No worst figure moved at either level in either mode, but the endpoints within 100 ps of failing nearly
double at the bank and grow sevenfold at the top. Hold at SS at the top fell from +27.6 to +27.5 ps, most likely
through the input capacitance of a swapped cell on a side branch. The binding hold corner, FF, did not move.

The ECO'd top's own cells go from 16.8202 to 16.6331 mW with the same settings (2,738 and 3,023 cells swapped).

Flat timing
-----------

Flat timing ran with flow/checks/flat_timing.tcl in the environment of the ``flat-timing-%`` rule, on netlists written
from the stage's DEFs as sign-off's export writes them, with sign-off's parasitics, since no wire changed. The
netlists written from the ECO DEFs equal sign-off's ``final.v``.

.. list-table:: Flat worst slack, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Layouts
     - Setup, func
     - Hold, func
     - Hold, shift
   * - 1.2 bank and 1.1 top, before the stage
     - +18.5
     - +4.9
     - +4.5
   * - the same after the stage at both levels
     - +18.5
     - +4.9
     - +4.5
   * - 1.2 bank and ECO'd top, before the stage
     - +5.7
     - +4.5
     - +4.5
   * - the same after the stage at both levels
     - +5.7
     - +4.5
     - +4.5

After the stage the four worst flat setup paths with the 1.1 top are ``scan_out[67]`` (+18.5), ``scan_in[2]`` into
``u_return`` (+22.7), ``scan_out[39]`` (+22.8) and ``u_steer.snoop_addr[7]`` into ``u_bank0``'s snoop clock gate
(+25.3), which the stage moved from above +27.6 ps. The North port group lost most: inputs +80.5 to +66.4 ps, outputs
+73.9 to +53.8 ps. On the ECO'd top the stage leaves the flat figures as they were, below release 1.1's +18.5 ps setup
and +4.9 ps functional hold. Those paths are the chain ends below, which the stage does not touch.

The bank's output budgets
-------------------------

In release 1.2 the worst flat path is a bank's last chain flop to the top's ``scan_out[47]`` in the functional mode.
The bank timed every output against 560 ps outside while the top gives ``scan_out`` 435 ps. A walk of the 1.2 tops'
netlists (both) from every bank output pin through combinational cells finds 64 pins that reach a top output port with
no register between. They are the banks' ``scan_out[7:0]``, each to its own ``scan_out[4+8k+j]``, through 130 buffers
and inverters. Every other bank output, results, drain, flush and commit reports among them, ends on a top register.

In the flat run at SS the longest delay from a bank's output buffer to its port is 176 ps (``u_bank5``'s
``scan_out[5]`` to ``scan_out[49]``), 91 to 176 ps over the 64. The bank's ``scan_out`` budget is now 435 + 176 + 10
= 621 ps in the functional mode. The 10 ps are for the flat run's port reference, which comes earlier against the
registers of a bank whose clock pin is late, up to the 10 ps that release 1.3's top tree allows between bank pins.
Against the flat reference the banks' registers launch 0.7 ps (``u_bank6``, whose registers hold the reference) to
55.8 ps (``u_bank4``, late at its tap) later than against their own mean on the ECO'd top. The other outputs keep
560 ps, and the shift mode keeps its 2,000 ps. Sign-off's port rule takes a larger budget, since
``output_ns = [0.0, 0.560]`` asks for a -max of at least 0.560 ns, and ``signoff run ... --only sdc`` on the
power-recovered bank passed with it.

On the 1.2 bank database, on sign-off's SS parasitics, the bank's worst chain end (``scan_out[3]``, from
``u_load_queue.g_entry[12].entry_tag_q[32]``) reads as follows.

.. list-table:: The 1.2 bank's worst path to scan_out, ps
   :header-rows: 1

   * - Timer
     - 560 ps outside
     - 621 ps outside
     - Flat, the same path through ``u_bank5``
   * - the router's, which the flat run and the layout stages use
     - +52.4
     - -8.7
     - +5.7
   * - sign-off's
     - +79.4
     - +18.4
     -

The two timers differ by 27 ps at the bank's ports, as said under Margins. In the timer of the flat run the bank now
reads this path 14 ps worse than the flat run does, because its budget covers the longest wire of any bit while bit 3's
own wire to ``scan_out[47]`` is 139 ps. A first budget of 636 ps had been derived from sign-off's timer against the
flat run's, and was replaced for that reason. The bank's layout stages now see these paths and will repair them in
release 1.3.

What was not run, and weaknesses
--------------------------------

* Sign-off ran on the stage's output only as ``signoff run --only slack,electrical`` and ``--only sdc`` on the
  power-recovered bank, through a copy of the bank's configuration with its files pointed at build/power/. Both
  passed, in 3 min 54 s and 8 min 41 s, with setup +18.4 ps and hold +11.1 ps. No whole sign-off, DRC, LVS, antenna or IR run was made on either level
  after the stage, so the refilled rows are unchecked by the kit's deck. The top had no sign-off run at all.
* ``make flat-timing`` itself was not run, because it reads build/signoff/, which holds no sign-off run of these
  layouts. The same script ran in the same environment on build/power/flat_inputs/.
* The power figures are our own session on sign-off's inputs, not sign-off's power check, and they rest on the 1.2
  activity. The register files' power is the specification's 1.5 mW, so they are estimates.
* The swap keeps the netlist's function, but no equivalence proof of the swapped netlists was run.
* The stage recovers 0.58% of the block's power. The 1.3 power target rests on the clock trees, not on this stage.
* The bank's input cones are swapped. The flat run passes, but its worst path into a bank now has 6.8 ps over
  release 1.1's flat +18.5 ps, and on the 1.3 layouts only flat timing will show whether that holds.
* The closure check (``make closure-lsq_bank``, ``closure-lsq_top``) reads the ECO stage's report, which no longer
  describes the final database. ``reports/7_power.rpt`` does.
