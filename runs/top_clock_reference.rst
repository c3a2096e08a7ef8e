Top, port reference of the top alone and of the whole block
===========================================================

Sign-off references every core_clk port to the register nearest the mean clock arrival of the layout it reads. For
the top alone that mean is taken over the top's 4,600 registers. The flat run of the whole block (``make
flat-timing``) takes it over about 47,600 registers, 43,000 of them inside the banks. If the banks' registers are
clocked later or earlier than the top's, every port budget moves by that much between the two runs.

Before
------

On the layout of the second whole top run (run 10), a probe in the flat session at SS gave these late arrivals::

   top registers    4637 mean 460.6 min 430.9 max 483.0
   bank registers  42968 mean 478.8 min 456.6 max 503.2

The banks' registers came 18.2 ps after the top's. The tree meant to align them, but it had two errors. It took the
bank's insertion delay as the midpoint of the view's shortest and longest tree path, and the shortest path (167.5 ps
at zero slew) lies 15 ps ahead of the earliest register, so the midpoint sat 6.9 ps under the mean of the bank's
5,371 register clock pins (187.1 ps at SS). It also compared that underated figure with derated arrivals at the
bank pins, which put the banks another 5% of their insertion delay late. Only the L1 inputs had an allowance for the
difference in the layout constraints (50 ps).

Fix
---

Commit b8da71b. The view session writes the mean over the bank's register clock pins, without derates, beside each
view (``build/lsq_bank/views/lsq_bank_CORNER.clock``). The top's tree compares nominal arrivals with the view's
midpoint moved to that mean. A tap whose banks' registers come late now gets delay buffers in front of its own register
trees, then the taps are aligned with each other, then a bank pin that comes early gets delay buffers, all to a
tolerance of 12 ps. The layout constraints give every core_clk port 12 ps less than its budget, the tolerance, in
place of the 50 ps on the L1 inputs (doc/plan.rst, Clock tree).

On the first layout with it (run 12 in runs/top_route.rst) every tap lay within 6.9 ps of its banks at SS and no
delay buffer was needed; setup after the tree rose from -39.2 to +6.3 ps.

Both figures for each port group
--------------------------------

``make port-groups`` times the same netlist and parasitics twice at each corner: flat, with every bank copy, and the
top alone on the bank's timing views (``flow/checks/flat_timing.tcl``). Worst slack in ps at SS, functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 11, flat
     - Run 11, top alone
     - Run 17, flat
     - Run 17, top alone
   * - West inputs
     - 62.3
     - 69.1
     - 171.4
     - 165.2
   * - North inputs
     - 44.5
     - 51.3
     - 41.4
     - 35.2
   * - East inputs
     - 43.4
     - 50.2
     - 47.0
     - 40.7
   * - ring inputs
     - 2,393.8
     - 2,393.8
     - 2,470.9
     - 2,470.9
   * - West outputs
     - 38.5
     - 19.8
     - 138.0
     - 135.9
   * - North outputs
     - 59.0
     - 46.8
     - 66.1
     - 85.6
   * - East outputs
     - 88.8
     - 92.1
     - 163.0
     - 171.1
   * - ring outputs
     - 2,674.9
     - 2,674.9
     - 2,674.1
     - 2,674.1

The inputs move together, by the difference of the two references. On run 11 the flat run gave 6.8 ps less; on run
17 it gives 6.2 to 6.4 ps more, within the tree's tolerance, so the banks' registers now sit about 6 ps ahead of the
top's. The ring group runs on ring_clk, whose registers are all in the top, and agrees exactly. The outputs differ
by more than the reference for another reason: their worst paths start in a bank, which the top alone times through
the bank's Liberty view. The North outputs differ most (66.1 against 85.6 ps), where the view is 19.5 ps optimistic;
runs/handoff.rst compares the views with sign-off in full. Hold at FF moves the same way, by 5.7 to 8.0 ps on the
inputs.

Run 11 was timed with the bank views of this pass, so its top-alone figures are close to, not equal to, its own
sign-off run.

What is open
------------

The references agree within the 12 ps tolerance, not to a few ps. A tighter alignment needs a smaller delay step than
one BUFx4 (about 24 ps), which was not tried. The difference in the outputs comes from the bank's views and stays
until they carry the registers' own arrivals.
