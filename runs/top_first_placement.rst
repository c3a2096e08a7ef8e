Top, first placement
====================

The top was floorplanned from the placed bank's size and placed with the flow in flow/top/, using the bank's Liberty
views written from its placed database (no clock tree in the bank yet).

* Die 422.28 x 238.68 um: 1.08 um margin, 11.88 um channels, 44.28 um spine. Lower row of banks mirrored (MX), upper
  row R0, so every bank's south-edge pins face the spine.
* West and East ports on M4 and M6 at the spine's ends, North and South pins on M7 over the middle of the die.
* Power: M7 straps every 10.8 um joined to the banks' M6 pins, an M8 and M9 mesh of 1.6 um straps at 25 um.
* 4 top chains of 1177 to 1178 flops; the 64 bank chains wired port to bank to port.

.. list-table::
   :header-rows: 1

   * - Placement
     - Functional WNS
     - TNS
     - Cells
   * - without setup repair in placement
     - -311 ps
     -
     -
   * - with setup repair before legalizing
     - -4.2 ps
     - -7.3 ps
     - 29,490 (11,383 buffers, 4,709 flops)

The first placement missed by 311 ps on the load requests from the stage-2 logic in the spine to the far banks' pins.
Setup repair before legalizing buffered the spine crossings and brought the top to -4.2 ps. The worst path is now
inside the fence tracker (17 levels from the previous retire pointer to the load hold), and the next is a bank scan
chain's output in functional mode (-3.1 ps against its 435 ps budget). Load requests to the far bank reach the bank pin
at 626 ps, over the 560 ps budget the bank is built to, and close only because the bank's own input path is short.

The spine's rows are 23.7% used. The routing estimate ends with no overflow, its tightest spot at 136% at bank 1's
pin edge, and 3.9% of the die above 100%.

The flow timed this placement with the functional case analysis on top of the shared SDC, because without it the ring
ports were timed from ``core_clk`` through the test clock mux and the banks' ``scan_en`` pins at 869 ps. The layout stages
that follow use a layout-only constraint file for this instead.

``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc passing.
The target check (flow/checks/targets.tcl) passes every item.
