Clock-pin slew and hold margin
==============================

This run rebuilt the back half of release 1.0 with the flow of commit
15c5275, from the clock tree to GDS. Synthesis, floorplan, placement and scan
stitching were taken from the release 1.0 build, whose flow and RTL are the
same up to the scan stage. The stages were run one by one at 8 threads, outside
make's stamps, because the settings file that every stage hashes had changed.

.. image:: layout.png

Cause of the slow clock pins
----------------------------

A new user's ``make signoff`` of release 1.0 failed sign-off's clocks check on
one pin, 61.2 ps at TT against 60 ps. The release run's own final layout,
read at TT one corner at a time, gave the same picture with less margin::

    u_sched.gen_error_q[146]$_DFFE_PP_/CLK    58.3 ps  (76.3 ps at SS)
    u_sched.gen_error_q[149]$_DFFE_PP_/CLK    53.2 ps
    u_delay.u_line.u_macro/wclk               48.3 ps
    u_delay.u_line.u_macro/rclk               47.4 ps
    u_error.newton_c6[0][78]$_DFF_P_/CLK      44.0 ps
    ... 4,818 of 5,991 clock pins lie between 10 and 15 ps

The failing leaf, ``clknet_4_9__leaf_clk_cfr_tap_7``, is a BUFx12f whose input
slew is 12.7 ps and whose routed wire is 9.2 um on M2 to M5. Its load is
52.5 fF, of which 50 fF are the delay-line SRAM's ``rclk`` and ``wclk``
(25 fF each) and 2.5 fF the five registers. The clock-tree stage takes the
SRAM clock pins off the tree and hangs each on the nearest leaf after the tree
is built, so the tree builder sized that leaf for five registers. The seven
leaves that the ECO split in release 1.0 were the leaves of the eight SRAMs.

Fix
---

* Each SRAM clock pin gets a BUFx12f of its own, placed beside the pin and fed
  from the parent net of the nearest leaf under the same clock, so that the
  SRAM sits at the leaves' depth. The tree builder's clustering (at most 15
  sinks a leaf, by buffer load) is unchanged.
* The clock-tree and ECO stages load TT beside SS and FF and report the
  slowest clock pins there. The ECO no longer splits leaves. It stops when a
  register or SRAM clock pin is over 55 ps at TT after its last route. Loaded
  with the release 1.0 layout, that check stops with "1 clock pins over 55 ps
  at TT".
* The ECO repairs limits, tie fanout and setup first and routes every signal
  net again, as before. It then repairs hold to 10 ps on the extracted result
  and routes again only the nets of the cells that this repair added or
  resized (91 hold buffers, 274 cells, 543 nets here).
* ``scripts/hold_margin`` times hold at FF in both modes and fails under
  6 ps. On the release 1.0 layout it fails: +0.3 ps in ``func``, on a pulse
  SRAM address pin, with 6 endpoints under 6 ps.

Results
-------

From the flow's reports (SS unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold at FF
     - Clock-pin slew at TT
   * - Clock tree (placement estimate)
     - +22.0 ps (release 1.0: +2.4)
     - +9.1 ps
     - 37.8 ps
   * - Global route
     - -29.3 ps, 4 endpoints (release 1.0: -51.5 ps, 122 endpoints)
     - -5.8 ps
     - not timed
   * - Detailed route
     - +7.1 ps
     - -4.6 ps
     - 47.7 ps
   * - ECO after the full reroute
     - +43.7 ps
     - -4.8 ps
     - not timed
   * - ECO after the hold round
     - +44.8 ps
     - +9.2 ps
     - 46.2 ps (50.7 ps at SS)

Against release 1.0 on the final layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Worst clock-pin slew at TT (sign-off)
     - 58.3 ps
     - 46.2 ps
   * - Hold at FF, both modes (``scripts/hold_margin``)
     - +0.3 ps
     - +9.2 ps (``func``), +10.0 ps (``shift``)
   * - Setup at SS (sign-off)
     - +28.0 ps
     - +44.8 ps
   * - SRAM pins over the uncertainty (estimate)
     - +198.9 ps setup, +10.3 ps hold
     - +222.2 ps setup, +19.8 ps hold
   * - Stage balance
     - 123.5 ps (42.6 to 166.1 ps)
     - 123.9 ps (44.8 to 168.7 ps)
   * - Port-register skew (sign-off clocks)
     - 8.6 ps
     - 12.8 ps (``u_regs.data[15]``, the ``scan_in`` register)
   * - Clock skew, ``clk_cfr`` latency at SS
     - 66.9 ps, 376 ps
     - 55.8 ps, 376 ps
   * - Cells, SLVT share
     - 57,848, 12.25%
     - 57,562, 12.36%

``signoff run`` on this build (own output folder, 4 jobs) passed::

    SIGNOFF PASS cfr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read hold at FF +9.2 ps and at TT +14.0 ps (release 1.0: +0.3 and
+6.4 ps). ``scripts/hold_margin``, ``sram_margin``, ``port_skew``,
``stage_balance.tcl`` and ``check_vt`` passed on it. The port-register skew
moved from 8.6 to 12.8 ps, inside the 30 ps limit. Which change of the tree
moved that register's arrival was not traced.

Not run here: ``scan_shift_sim``, ``four_state_sim`` and ``check_floorplan``,
whose inputs this run did not change. The release runs run them.
