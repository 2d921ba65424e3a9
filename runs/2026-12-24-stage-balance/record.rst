Stage balance at L = 90
=======================

Run of 24 December 2026 on the RTL that moves logic between neighbouring
stages of the error unit (this record's commit), NUM_GEN = 6, at the SS corner
in ``func`` mode, ideal clocks, placement parasitics.

.. image:: layout.png
   :width: 100%

Cause
-----

On the first L = 90 placement the stage slacks spread 298 ps against 136 ps.
Cycles 3, 12 and 13 each held one light operation (leading-zero count, the
rounding shift, the gain subtraction) at +346 to +359 ps, while the stages
around them sat at +83 to +120 ps.

Fix
---

All changes are exact regroupings, and nothing moves at the ports:

* The normalizing shift joins the leading-zero count in cycle 3.
* Cycle 11 sums the slices of T times y1, and cycle 12 rounds and shifts.
* The gain subtraction is gone: cycle 13 forms x times the slices of k,
  cycle 14 adds them in pairs, and cycle 15 forms e' = round(x 2^16 - x k, 16),
  or 0 when k reaches 2^16.
* The weighting is three rows in cycle 16 and their sum with the rounding in
  cycle 17.

Result
------

From ``3_detail.rpt`` and ``scripts/stage_balance.tcl``::

    worst setup slack            72.7 ps
    total negative slack         0.0 ps
    cells                        51961
    utilization                  54.4%
    Vt mix                       LVT 45232  RVT 0  SLVT 6729 (13.0%)
    stage_balance: spread with the combine stages 215.7 ps, not judged
    stage_balance: worst slacks from 72.7 to 182.7 ps, spread 110.0 ps, limit 136 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack
     - +61.2 ps
     - +72.7 ps
   * - Spread, peak path and generators
     - 298.0 ps (with the combine)
     - 110.0 ps
   * - Lightest stage (cycle)
     - +359.2 ps (13)
     - +182.7 ps (14)
   * - Heaviest stage (cycle)
     - +61.2 ps (23)
     - +72.7 ps (20)
   * - Placed cells
     - 51,739
     - 51,961

The target covers the peak path and the generators, with the pulse SRAM read
(the tap address cycle 18 and the tap read cycle 19) excepted. The script
reports the combine's four stages too but leaves them out of the spread. With
them the spread is 215.7 ps, set by the output stage (cycle 26, +288 ps), which
only saturates and gates.

Not run
-------

The clock tree and routing were not run on this database, so the figure rests
on ideal clocks and placement parasitics. It must be measured again on the
routed database.
