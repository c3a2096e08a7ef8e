Bank power and static IR drop
=============================

The bank's share of the 3% rail budget is 1%. Sign-off computes power from the workload run on the final netlist, adds
the 1.5 mW a register file that the specification's limits assume, and solves the grid fed at the bank's M6 pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Bank power
     - Register files
     - Drop VDD
     - Drop VSS
   * - full sign-off on the first routed bank
     - none
     - 29.8 mW
     - 23.5 mW
     - 2.87%
     - 3.00%
   * - ``--only power,ir`` after the clock gates
     - each register-file port clocked only when used
     - 14.3 mW
     - 7.9 mW
     - passed
     - 1.06%
   * - ``--only power,ir`` after the grid change
     - M6 straps 0.288 to 0.576 um, M5 straps over the macros 0.12 to 0.216 um
     - 14.4 mW
     - 7.9 mW
     - 0.68% (worst rail)
     - passed

The first run showed the three register files drawing 6.3 mW each from their Liberty view: 1.345 pJ on every edge of
both clock pins at 1.15 GHz, plus the specification's 1.5 mW. Their current entered the grid at the east edge, and the
worst drop sat on the macros (20 to 21 mV). Clocking each macro port through a clock gate that opens only in cycles
that read or write (RTL commit 246df5d) halved the bank's power. The remaining 7.4 mV on VSS at the lowest store-data
macro was cured by doubling the M6 straps, which carry the current from the bank's pins across the reserve bands, and
the M5 straps that join the macros' M4 supply pins. Timing after the grid change: +28.5 ps setup at SS, +7.0 ps hold
at FF in the flow's own report, no router violation.

The register files' power rests on their typical view and on the assumed 1.5 mW, so these figures are estimates.
