Bank, first placement
=====================

The full bank at ``LQ_ENTRIES`` = 32 was floorplanned, scan-swapped, stitched and placed with the flow in flow/bank/.

* Core 96.12 x 96.12 um, sized from the scan netlist plus 15% at 60% utilization. Placed utilization 55%.
* Three macros in a column against the east edge from the spine corner, pins facing west; 680 signal pins on M5 along
  the south (spine) edge, ``core_clk`` in the middle.
* 5,368 scan flops in 8 chains of 671. ``scan_en`` tree of 331 buffers, 11 levels.
* SLVT 15.0% of cells.

.. code-block:: text

   stage        2_place
   setup_wns_ps 46.3
   setup_tns_ps 0.0
   hold_wns_ps  3.6
   cells        29919
   buffers      1703
   Design area 4846 um^2 55% utilization.

The worst path is stage 3, from the registered load-port select through the forwarding search into a load-queue valid
bit, 768 ps of an 815 ps budget with ideal clocks. A trial global route gave no overflow at 34% use and +19.5 ps.

An earlier layout-only setting matters here: with the 560 ps input budget on ``scan_en`` the placer built a 1,144-buffer
tree for it. ``flow/bank/scan_enable.sdc`` lifts setup timing from ``scan_en`` in the layout only (functional mode holds it
at 0, shift mode gives it about 8 ns), which brought the tree to 331 buffers. Hold from ``scan_en`` stays timed.

Not run: clock tree, routing, fast-corner hold.
