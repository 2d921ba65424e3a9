First placement of the full design
==================================

Run of 24 December 2026 on the RTL of commit f2a3ef3 with the flow of commit
2d70d3f (before ``repair_timing`` was added to placement), NUM_GEN = 6, at the
SS corner in ``func`` mode.

.. image:: layout.png
   :width: 100%

Result
------

The full design synthesized to 46,462 cells (15.7% SLVT) and placed on the
derived floorplan, a 306.45 x 61.29 um die at 53.9% starting utilization.
Timing-driven global placement and ``repair_design`` added 12,867 buffers,
mostly on the long east-west nets.

From ``3_detail.rpt``::

    worst setup slack            -254.5 ps
    total negative slack         -69955.0 ps
    setup violations             767
    cells                        56941
    buffers                      12867
    utilization                  59.2%
    Vt mix                       LVT 52631  RVT 0  SLVT 4310 (7.6%)

Diagnosis
---------

The same netlist timed before placement (ideal clocks, no wire load, SS
libraries, 5% derate, 27 ps uncertainty) already misses by 139 ps. Every
pipeline stage of the peak path and the generators lands between -140 and
-50 ps:

.. list-table::
   :header-rows: 1

   * - Register group
     - Worst slack, no wire (ps)
   * - ``u_error.scaled_i_c11`` (x times k, rounding)
     - -139.0
   * - ``u_error.inverse_root_c7`` (y0 times c)
     - -124.3
   * - ``u_error.correction_c5`` (c = 3 - f a)
     - -124.2
   * - ``u_peak.power_c2`` (I² + Q²)
     - -107.6
   * - ``gen_slice[*].u_gen.product_ii_c16`` (16 x 12 product)
     - -98.5
   * - ``u_sched.gen_error_q`` (weighting, allocation)
     - -97.8
   * - ``gen_slice[*].u_gen.out_i`` (round by 10)
     - -87.6
   * - ``m_axis_tdata`` (subtract, saturate)
     - -52.4

At SS one gate level costs 25 to 40 ps, and a 16 x 12 product with its final
adder alone took 813 ps of the 861 ps available. The stages hold one
multiplier and an adder each, which does not fit, and placement on the strip
adds 100 to 150 ps more. ``repair_timing`` on the placed netlist stopped near
-150 ps after 2,200 passes, so the flow cannot recover this.

Fix
---

The datapath is re-cut with six more stages, so that each stage holds at most
one multiplier or one wide adder. The latency grows from 84 to 90 cycles,
within the plan's 80 to 92 and the requirements' 96.
