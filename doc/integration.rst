Integration notes
=================

``cfr_engine`` is placed sixteen times on the SoC, once per transmit path,
between the path's digital up-converter on the west and its DPD on the east.
Neighbouring transmit paths abut it on the north and south, so it has no pins
there. This page gives what you need to place, connect and time it from the
hand-off views alone. Port behaviour is given in the Juneau-CFR engine
interface, and the block's function in the Juneau-CFR engine specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 322.65 x 64.53 um (5:1), frozen at RTL freeze (commit dd6d858) and kept by the recut of commit 3478285
   * - Signal pins
     - M4, west and east edges only
   * - Supply pins
     - VDD and VSS on M9 straps along the whole strip
   * - Routing inside the block
     - M1 to M7 for signals, M8 and M9 for power

The west edge carries every input and the east edge every output. The table
below lists every signal pin. A position is the centre of the pin's
shape in um from the die's south edge. A bus is given as one row when its bits
follow each other on one edge and layer, with the position of every bit from
the first bit named to the last, or the first, the last and the pitch when
the pitch is even. The table is written by ``scripts/pin_table`` from the
routed database of run 2026-12-27-release-1.1 (release 1.1). Release 1.0.1's
pins are the same.

.. include:: pins.rst

Clocks, resets and budgets
--------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and period
     - Left to the abutting block
     - Left inside the block
   * - ``s_axis_*`` in, ``m_axis_*`` out
     - ``clk_cfr``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - ``frame_*`` in
     - ``clk_cfr``, 904.2 ps
     - 500 ps
     - 404.2 ps
   * - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``clk_cfr``, 904.2 ps
     - 360 ps
     - 544.2 ps
   * - ``ring_in_*`` and ``scan_in[7]`` in, ``ring_out_*`` and ``scan_out[7]``
       out
     - ``ring_clk``, 8 ns
     - 3.6 ns
     - 4.4 ns

The ``frame_*`` ports leave more to the abutting block because the radio timer
that drives them is across the die. The budgets count from the mean clock
arrival at the block's registers, and every port is registered next to its
pin. The block is timed with a BUFx4_ASAP7_75t_L driving every input and a
5 fF load on every port.

``ring_clk`` is asynchronous to ``clk_cfr``. Each reset is synchronized inside
the block by two flops on its own clock, so it may come from any source. Its
assertion and release both take effect through the synchronizer, and it must
be held low for the minimum length below, which the Juneau-CFR engine
specification gives in its section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_cfr_n``
     - ``clk_cfr``
     - 64 cycles (57.9 ns)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 cycles (64 ns)

Chaining the ring
-----------------

Connect ``ring_out_*`` of each instance to ``ring_in_*`` of the next, and the
last instance back to the host. Each instance adds two ``ring_clk`` cycles.
The first instance answers hop count 0, the second hop count 1, and so on, so
the instances need no identity pins. Program each instance as the interface
specification's programming sequence says.

Release 1.1
-----------

Release 1.1 adds two read-only registers, DROPS_BUSY (0x012) and
DROPS_PROTECTED (0x013), and the revision field of INFO (bits 23:16, 1 in
release 1.1), and changes how status bit 3 is set and cleared (interface
specification, Status byte). The interface specification describes both
releases and marks what release 1.1 changes. Release 1.1 is a new layout from
synthesis to GDS. Its outline, pins, port budgets, clocks, SRAMs and L = 90
are those of release 1.0.1, so nothing changes at the pins, but the cells, the
clock trees and the scan chains are placed anew.

.. list-table::
   :header-rows: 1

   * - Item
     - Change in release 1.1
   * - Registers
     - the two 32-bit counters ``u_regs.u_busy_count`` and
       ``u_regs.u_protected_count``, their read selects, the scheduler's
       protected-peak pulse ``u_sched.peak_protected``, and the drop handshake
       (``u_regs.drops_gathered``, ``u_regs.drop_req``, ``u_ring.drop_ack``,
       ``u_ring.flag_peaks``) in place of the dropped-peaks level and its clear
       handshake
   * - Crossings
     - the drop request (``clk_cfr`` to ``ring_clk``) and the drop acknowledge
       (``ring_clk`` to ``clk_cfr``), each through a two-flop synchronizer,
       replace the level, the clear request and the clear acknowledge
   * - Host software
     - status bit 3 now reports every dropped peak since the status read that
       last reported it; DROPS_BUSY and DROPS_PROTECTED count them
   * - Views
     - regenerate every view from the release 1.1 database (``make views``);
       release 1.0.1's views build at its own commit

The tables and figures below come from release 1.1's release run,
2026-12-27-release-1.1, unless they name another run. The pins and port
budgets are the same in both releases.

Latency
-------

Every sample leaves exactly 90 ``clk_cfr`` cycles after it enters, in bypass
and in every configuration. Align the up-converter and the DPD to that figure.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6
hold the ``clk_cfr`` flops and chain 7 the ``ring_clk`` flops. Hold
``scan_en`` at 0 in functional mode and at 1 to shift. The table is written by
``scripts/scan_table`` from the scan chain list of the build of run
2026-12-27-release-1.1.

.. include:: scan_chains.rst

Power and IR drop
-----------------

The figures below are those of run 2026-12-27-release-1.1. Power is taken
at TT in the functional mode over the testbench's sustained workload, with
both clocks at their sign-off periods. Its activity comes from a simulation
without cell delays, so glitch power is left out. IR drop is the block's own static drop
at 0.7 V, with ideal supplies at its 15 VDD and 15 VSS pin shapes on M9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power
     - 39.1 mW, of which 27.9 mW in the SRAMs
   * - IR drop on VDD, worst
     - 15.0 mV (2.14%)
   * - IR drop on VSS, worst
     - 14.6 mV (2.09%)
   * - IR drop on VDD and VSS, average
     - 0.97 mV and 0.75 mV

The SoC's limit on static IR drop is 3% per rail (21 mV). The drop of the top
grid up to the block's M9 pins and the block's own drop add, so the limit is
shared between them. With the figures above, the top grid may drop at most
6.0 mV (0.86%) on VDD and 6.4 mV (0.91%) on VSS at this block's pins.

The kit's SRAMs have typical-only views. The power, the IR drop and the timing
of every path into or out of an SRAM rest on them, so these figures and
those arcs of the Liberty views are estimates.

Hand-off views
--------------

``make views`` writes the hand-off into ``build/cfr_engine/views/`` from the
routed database and parasitics of the final stage. The same run reads every
view back with ``scripts/check_views``, which fails when a file is missing or
empty, the LEF's macro does not have the die's size, a Liberty view does not
parse, lacks a pin of the LEF or has an output without a clock-to-output arc,
a clock-to-output delay or clock latency is not longer at SS than at FF, the
netlist does not link, a mode's SDC reads another file or does not hold
``scan_en`` as its mode needs, a SPEF leaves a driver partly unannotated, or
a table does not name its commit and run. ``scripts/ring_hold`` then times
two instances chained on the ring from the Liberty views, as described
below.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``cfr_engine.gds``
     - layout of the block
     - the final stage, copied
   * - ``cfr_engine.lef``
     - abstract with the pins, and an obstruction over the block on every
       layer that it uses
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``cfr_engine.v``
     - netlist without well taps, fill and decaps
     - ``write_verilog``
   * - ``cfr_engine_ss.spef``, ``cfr_engine_ff.spef``
     - parasitics of the routed block for SS and FF. The kit has one
       extraction rule set and no slow or fast RC variant, so both files hold
       the same extraction, as each file's header comment says.
     - the final stage's extraction, copied under a header
   * - ``cfr_engine_func.sdc``, ``cfr_engine_shift.sdc``
     - constraints of the functional mode (``scan_en`` at 0) and the shift
       mode (``scan_en`` at 1) as the block is timed, with clocks propagated,
       the BUFx4_ASAP7_75t_L drivers and 5 fF loads, and the port budgets tied
       to the mean clock arrival. Each file stands alone and reads no other.
     - ``write_sdc``, one session a mode
   * - ``cfr_engine_ss.lib``, ``cfr_engine_ff.lib``
     - timing models of the functional mode at SS and FF (libraries
       ``cfr_engine_ss`` and ``cfr_engine_ff``, cell ``cfr_engine``), see
       below
     - ``write_timing_model``, one session a corner
   * - ``cfr_engine_stages.csv``
     - worst setup slack into each pipeline stage at SS, with the spread and
       the excepted SRAM paths
     - ``scripts/stage_balance.tcl`` on the final database
   * - ``cloned_registers.csv``
     - the scheduler's per-generator start and error registers
     - a query of the final database

Liberty views
~~~~~~~~~~~~~

Each Liberty view holds, at its corner and with the clocks propagated:

* a setup and a hold arc from its clock to every data input, and a setup arc
  alone on ``rst_cfr_n`` and ``ring_rst_n``, whose hold check is dropped
  because their synchronizers sample them as asynchronous inputs,
* a clock-to-output arc on every output, against the output load,
* the capacitance of every pin,
* ``clk_cfr`` and ``ring_clk`` as clock pins, with the minimum and maximum
  latency of their trees.

``scan_en`` has no arc, since the functional mode holds it at 0. Time the
shift mode from the netlist, the SPEF and ``cfr_engine_shift.sdc``.

Both views are built with no driving cell and no input transition on any
port, and with 5 fF on every input and 5 fF on every output. Each file's
``comment`` attribute records this. The inputs carry no driver so that your
top applies its own. Each view is written with only its own corner loaded,
because with both loaded the fast view would take the slow clock-to-output
and hide hold misses at your top.

The views carry neither the block's 5% timing derates nor its clock
uncertainty, so apply your own at the top. ``scripts/view_margins`` shows
this on the setup arcs of ``s_axis_tvalid`` in the SS view of run
2026-12-27-release-1.1. Other arcs were not compared.

.. list-table::
   :header-rows: 1

   * - Setup requirement at ``s_axis_tvalid``, SS
     - Rise
     - Fall
   * - Liberty view
     - -240.9 ps
     - -235.3 ps
   * - Block, with derates and uncertainty, as signed off
     - -192.0 ps
     - -185.9 ps
   * - Block, with the uncertainty only
     - -213.9 ps
     - -208.3 ps
   * - Block, with neither
     - -240.9 ps
     - -235.3 ps

A hold arc in a view is the requirement at the pin itself. At your top the
delay of the cell and wire that drive the pin is part of the data arrival, so
it adds to the hold slack. The FF view timed without drivers reads a worst
hold slack of +6.3 ps inside the block (run 2026-12-27-release-1.1). The
block's sign-off, with a BUFx4_ASAP7_75t_L driver on each input, passes it.

Ring timing with the real drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the ring each ``ring_in_*`` pin is driven by the ``ring_out_*`` register
of the previous instance, whose clock-to-output arc is in the same view.
``scripts/ring_hold`` chains two instances from each corner's view, with no
wire between them and ``ring_clk`` reaching both ``ring_clk`` pins at the
same time, and times the second instance's ``ring_in_*`` pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold slack at ``ring_in_*``
     - Setup slack at ``ring_in_*``
   * - FF
     - +188.4 ps (``ring_in_data[3]``)
     - +7,763.0 ps
   * - SS
     - +327.6 ps (``ring_in_data[3]``)
     - +7,559.5 ps

The hold slack is the skew of ``ring_clk`` that your top may allow between
neighbouring instances, with the receiving instance's clock late. The wire
between them adds to it. The table is from run 2026-12-27-release-1.1, and
the rest of this paragraph from the views of release 1.0, not measured
again. Time the views with propagated clocks. With an ideal clock, OpenSTA
takes each view's own clock tree delay (its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, 52 to 64 ps on
``ring_clk`` at FF) off the launch and the check, which reads +207.7 ps on
the same chain at FF. The first instance's ``ring_in_*`` pins are driven by
the host, whose driver is not known here. Time that path against the FF
view's hold arcs, which require up to 36.5 ps at ``ring_in_*``.

Stage slack and cloned registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfr_engine_stages.csv`` has one row per pipeline stage from cycle 1 to the
output registers: its cycle, its kind, its register count, the worst setup
slack into it at SS in the functional mode, and the endpoint and startpoint
of that path. Paths into the SRAMs and out of them are excepted. The last
column marks each stage that has such paths (the pulse SRAMs' inputs in
cycle 17, their reads into cycle 18). Scan inputs are left out, because
shift paths belong to the shift mode. Stages of kind ``wire`` only copy the
stage before through buffers. They carry their path delay and longest
register-to-register distance, and are not part of the spread between
stages. The first two lines give the database, commit and run the table
comes from, and the spread over the logic stages.

``cloned_registers.csv`` lists the scheduler's per-generator start and error
registers (``u_sched.gen_start_q`` and ``u_sched.gen_error_q``). Each row
gives the cell and its position, the generator and the ``gen_slice`` that it
serves, the register that it copies, the span of the cells that it drives,
and its worst setup slack at SS in the functional mode. The first line names
the database, commit and run. The second says where the start registers sit
and why. Since the recut each start register only enables its generator's
error copies, so the placer puts it among them beside its slice, at x = 138
to 225 um with at least 290.4 ps of setup slack in run
2026-12-27-release-1.1. Before the recut they drove the generators' start
logic from the scheduler and sat together at x = 85 to 115 um, with 48.3 ps
at worst (run 2026-12-24-signoff-pass).

The SRAM cells in the GDS are empty, because the kit's SRAM abstracts have no
layout.
