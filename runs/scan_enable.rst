Scan enable in the shift mode
=============================

Release 1.0 held scan_en at 1 in the shift mode and at 0 in the functional mode, so no path from the scan_en port to
the scan-mux selects was timed at either level. A stuck-at pattern switches scan_en between shift and capture within
one shift cycle, so those paths matter. We now leave scan_en free in both shift SDCs. It keeps the tester budget of
every other input in the shift mode (2,000 ps max and 0 min against the mean clock arrival), and test_mode stays held
at 1 at the top. The layouts are those of release 1.0, unchanged.

Sign-off's own timing
---------------------

``signoff run signoff/LEVEL.toml --only timing -j 4`` on both levels (``--out build/signoff/bank_shift`` and
``build/signoff/top_shift``) passed every timing check, sdc, exceptions and constrained included. The bank took
14 min 0 s and the top 23 min 8 s, most of it in the constraint audit. The flat figures come from
``make flat-timing-shift-SS flat-timing-shift-FF THREADS=4`` on the release's sign-off netlists and parasitics with the
new top shift SDC, which passed at both corners in 56 s.

.. list-table:: Shift mode, worst slack in ps (setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - Setup, 1.0
     - Setup, scan_en free
     - Hold, 1.0
     - Hold, scan_en free
   * - lsq_bank
     - 7,459.4
     - 6,774.8
     - 9.9
     - 9.9
   * - lsq_top
     - 7,216.5
     - 5,647.6
     - 7.2
     - 7.2
   * - flat, 8 banks
     - 7,211.1
     - 5,668.7
     - 3.0
     - 3.0

The worst setup path now starts at scan_en and ends on a clock gate's SE pin in the bank
(``u_load_queue.g_entry[30].u_entry_clock_gate.u_icg``), or on a bank's scan_en pin at the top. Hold did not move.
Its worst paths are scan paths into SI pins (bank ``u_load_queue.g_entry[27].entry_mask_q[1]``, 9.9 ps, and the ring
node's ``u_status_crossing.acknowledge``, 7.2 ps) and, flat, the ring input ``ring_in_data[3]`` into
``u_ring_node.in_command[3]`` (3.0 ps).

We expected the capture paths into the D pins to appear as new paths at the shift clock. They did not, because they
were already timed in 1.0. The scan flop's D checks in the kit's Liberty carry no condition on SE, so the case
analysis on scan_en never switched them off. The worst D-pin slacks are the same in both releases:

.. code-block:: text

   lsq_bank shift FF  hold   10.9 ps  snoop_line_q[28]$_DFF_P_/D  from snp_line[28]
   lsq_top  shift FF  hold    8.4 ps  u_ring_node.in_command[3]$_DFFE_PP_/D  from ring_in_data[3]
   lsq_top  shift SS  hold   42.6 ps  u_steer.shadow_rob_id[13]$_DFF_P_/D  from u_steer.shadow_c_rob_id[13]

The top's ring node runs on core_clk in test mode, and its paths to and from the core registers pass at both corners.
What is new is only the SE pins. The bank's timed endpoints rose from 22,468 to 27,911, by its 5,443 SE pins, and the
top's from 27,032 to 32,088, by its 5,048 SE pins and the 8 banks' scan_en pins.

The scan-enable tree
--------------------

``make scan-enable-lsq_bank``, ``scan-enable-lsq_top`` and ``scan-enable-flat`` trace the tree from the scan_en port
through buffers and inverters to the SE pins (scan flops and clock gates), and time every path from scan_en in the
shift mode on sign-off's netlist and parasitics. Each fails if scan_en reaches no SE pin, if a path from it can't be
timed, or if a slack is negative. The figures below are from the netlists and parasitics of our two runs
(``SCAN_ENABLE_BANK_RUN=build/signoff/bank_shift SCAN_ENABLE_TOP_RUN=build/signoff/top_shift``), and the worst setup
is within 1.1 ps of sign-off's own (6,774.8 and 5,647.6 ps). All six runs take 56 s.

.. list-table:: Scan-enable tree, shift mode (insertion from the port to the SE pins, ps)
   :header-rows: 1

   * - Level
     - Buffers
     - Inverters
     - Depth
     - Largest fanout
     - SE pins
     - Insertion SS
     - Insertion FF
     - Setup SS
     - Hold FF
   * - lsq_bank
     - 162
     - 158
     - 9
     - 45
     - 5,443
     - 164 to 767
     - 80 to 389
     - 6,775.9
     - 50.5
   * - lsq_top alone
     - 320
     - 0
     - 19
     - 41
     - 5,048 and 8 bank pins
     - 322 to 1,757
     - 167 to 840
     - 5,647.7
     - 122.4
   * - flat, 8 banks
     - 1,616
     - 1,264
     - 20
     - 45
     - 48,592
     - 322 to 1,838
     - 167 to 905
     - 5,668.7
     - 117.9

The tree was built by repair in the layout, not by a tree builder. At the top it is a string of up to 19 rebuffered
stages (``rebuffer9899`` to ``rebuffer9698`` on the way to ``u_bank2``), which takes 1.76 ns at SS. That is well
inside the shift period, and the setup slack is still 5.6 ns. Hold from scan_en is at least 50.5 ps at FF, because
the layout SDCs already time scan_en's hold against core_clk, which is the same relation as in the shift mode.

With the first release's shift SDC (scan_en held at 1 again), ``make scan-enable-fails`` sees the check fail as it
must:

.. code-block:: text

   scan enable: FAIL lsq_bank shift SS setup: no timed path from scan_en
   scan enable: FAIL lsq_bank shift SS hold: no timed path from scan_en
   scan enable: FAIL lsq_bank shift SS: 5443 SE pins have no arrival from scan_en

Nothing failed, so no change to the layout flow was needed. Note that the top's tree and ECO stages read the shift
SDC for their shift-mode hold repair, so from now on that repair also sees scan_en. Its hold slack is 122 ps at FF, so
we expect no change there, and the ``unset_case_analysis`` on scan_en after it finds nothing to undo and raises no
error.

Not checked
-----------

* The tree was not checked for polarity. The bank has 158 inverters on it, and the scan shift simulation is what shows
  that every SE pin sees scan_en with the right sense.
* The TT corner is timed by sign-off, but the check looks only at SS and FF.
* The top's scan-enable tree is the repair's string of up to 19 buffers, not a balanced tree. It meets the shift
  timing with 5.6 ns to spare, so we left it as it is.

Release 1.1
-----------

The figures above are from the 1.0 layouts. The release 1.1 run (runs/release.rst) timed the layouts with spares,
where the repair built a different tree, and its ``make signoff`` ran the same check on its own sign-off runs:

.. list-table:: Scan-enable tree in the release 1.1 run (insertion in ps)
   :header-rows: 1

   * - Level
     - Buffers
     - Inverters
     - Depth
     - Largest fanout
     - Insertion SS
     - Insertion FF
     - Setup SS
     - Hold FF
   * - lsq_bank
     - 167
     - 150
     - 9
     - 45
     - 165.6 to 772.4
     - 79.9 to 392.1
     - 6,787.5
     - 49.0
   * - lsq_top alone
     - 359
     - 0
     - 15
     - 39
     - 179.0 to 1,328.2
     - 92.3 to 623.1
     - 5,988.4
     - 51.8
   * - flat, 8 banks
     - 1,695
     - 1,200
     - 18
     - 45
     - 179.0 to 1,534.0
     - 92.3 to 759.9
     - 5,990.5
     - 49.1

Each reaches all 5,443 SE pins of a bank and the 8 bank pins and own SE pins of the top; the spare flops' SE pins
are on their clusters' tie cells and are not part of the tree.
