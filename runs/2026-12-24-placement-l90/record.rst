Placement at L = 90
===================

Run of 24 December 2026 on the RTL of commit 2c6abe3 with the flow of the same
commit (synthesis target 580 ps, ``repair_timing`` at placement), NUM_GEN = 6,
at the SS corner in ``func`` mode. This is the milestone's placed database.

.. image:: layout.png
   :width: 100%

Result
------

From ``synth_vt.txt`` and ``3_detail.rpt``::

    cells 52642  LVT 43228  RVT 0  SLVT 9414  SLVT share 17.9%
    worst setup slack            61.2 ps
    total negative slack         0.0 ps
    setup violations             0
    cells                        51739
    flops                        5579
    buffers                      1558
    utilization                  54.1%
    Vt mix                       LVT 44666  RVT 0  SLVT 7073 (13.7%)

The floorplan derived from this netlist is a 322.65 x 64.53 um die (5:1) with a
318.33 x 60.21 um core at 53.9% starting utilization. Each generator slice is
34.49 um wide.

.. list-table:: Before and after the re-cut
   :header-rows: 1

   * - Figure
     - First placement (L = 84)
     - This run (L = 90)
   * - Worst setup slack at SS
     - -254.5 ps
     - +61.2 ps
   * - Total negative slack
     - -69,956 ps
     - 0
   * - Placed cells (taps aside)
     - 56,941
     - 51,739
   * - Buffers
     - 12,867
     - 1,558
   * - Flops
     - 3,767
     - 5,579
   * - Synthesized cells
     - 46,462
     - 52,642

With every stage short enough, timing-driven placement no longer buffers the
long nets to chase a lost cause, so the placed count fell below the
synthesized one and lies within 4% of the planned 50,000. NUM_GEN stays at 6,
the value nearest the plan.

Stage balance
-------------

``scripts/stage_balance.tcl`` on this database (ideal clocks, placement
parasitics, SRAM output pins cut):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Worst slack (ps)
   * - 1 to 2
     - power products, power
     - 88.1, 136.9
   * - 3
     - threshold select, leading zeros
     - 345.9
   * - 4 to 11
     - normalize to ratio
     - 88.5 to 173.3
   * - 12 to 13
     - ratio shift, gain
     - 356.5, 359.2
   * - 14 to 17
     - scale product to scheduler
     - 82.6 to 193.6
   * - 18 to 19
     - tap address, tap read
     - 292.3, 350.9
   * - 20 to 26
     - pulse products to output
     - 61.2 to 173.3

The spread is 298 ps against 136 ps. Cycles 3, 12 and 13 each hold one light
operation, so the next step moves logic into them from their neighbours
without changing L. The miss is listed in ``signoff/pending``.

Not run
-------

Clock tree, routing and the sign-off timing checks were not run on this
database. Hold was not analysed.
