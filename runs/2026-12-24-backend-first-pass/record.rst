Back half, first pass
=====================

Run of 24 December 2026 of the first scan, clock-tree and routing scripts
(``flow/scan.tcl``, ``flow/cts.tcl``, ``flow/groute.tcl``, ``flow/droute.tcl``)
on a placed database of the L = 84 RTL (the netlist of the first placement,
3,767 flops), in its own build folder. It tried the scripts, not the design:
setup on that netlist was already missed by 254 ps at placement, so its
timing figures say nothing of the current L = 90 design.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Scan stitching
     - 8 chains, chains 0 to 6 on ``clk_cfr`` and chain 7 on ``ring_clk``,
       ordered by placement
   * - Clock tree
     - ``clk_cfr`` insertion 262 to 456 ps, setup skew 193 ps between gated
       and free branches; ``ring_clk`` 114 to 144 ps, skew 50 ps
   * - Global route
     - 0 congested edges; hold after repair +18.0 ps at SS and +1.6 ps at FF
   * - Detailed route
     - 0 violations after the router's iterations
   * - Fill
     - failed: ``DPL-0050 No fillers found for SLVTN``

From ``5_1_groute.rpt``::

    setup at SS                  WNS   -301.3 ps  TNS  -104634.7 ps
    hold at SS                   WNS     18.0 ps  TNS        0.0 ps
    setup at FF                  WNS    197.5 ps  TNS        0.0 ps
    hold at FF                   WNS      1.6 ps  TNS        0.0 ps
    congested edges              0

Diagnosis and next steps
------------------------

* The fill stage lists only LVT fillers, while rows also hold SLVT cells,
  whose implant needs SLVT fill: the filler list must cover both flavours.
* The clock tree's 193 ps between the clock gates' branches and the free
  registers is far over what the stage budgets allow (35 ps). The gated
  branches need balancing against the free ones before the tree is used on
  the L = 90 design.
* Port-register skew, IR drop, GDS, DRC, LVS and the sign-off run were not
  reached.
