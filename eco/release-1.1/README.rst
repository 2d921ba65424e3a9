Release 1.1 patch
=================

Release 1.1 adds the drop counters DROPS_BUSY and DROPS_PROTECTED and the
revision field of INFO (Juneau-CFR engine interface, Drop counters). It is made
as a functional ECO on release 1.0.1's final database, so release 1.0.1's RTL,
bench, model, cases, constraints and flow scripts stay as they are, and
``make`` still rebuilds release 1.0.1 byte for byte.

Patches
-------

``scripts/eco_tree`` copies the project's tracked files to
``build/cfr_engine_eco/src``, applies these patches in name order with
``patch -p1`` (a patch that needs an offset or fuzz fails the tree), regenerates
the cases with the patched generator and writes a ``design.json`` whose paths
start at the project's root.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``10-rtl.patch``
     - ``rtl/cfr_drop_counter.sv`` (new), ``rtl/cfr_regs.sv``,
       ``rtl/cfr_sched.sv``, ``rtl/cfr_engine.sv``, ``rtl/files.f``,
       ``design.json``, ``flow/stages.tcl``
     - the two counters (``u_regs.u_busy_count``, ``u_regs.u_protected_count``)
       and their read selects in ``cfr_regs``, INFO's revision, the
       scheduler's registered protected-peak pulse ``u_sched.peak_protected``,
       which the stage list names in the schedule stage (cycle 17)
   * - ``20-model.patch``
     - ``model/``
     - the counters in the reference model, the wrap check, the new cases
   * - ``30-bench.patch``
     - ``tb/cfr_engine_tb.sv``, ``design.json``
     - the case folder from ``+cases=``, counter read-backs, the new cases in
       the bench runs

``changed_registers.txt`` names the registers of release 1.0.1 whose next
state the patch changes (the read data register ``u_regs.cfr_rdata``). The new
registers are found by name: they are the registers of the patched synthesis
that the start database lacks. Sign-off's equivalence check proves the final
netlist against the patched synthesis, so a changed register left off the list
fails there.

ECO stage
---------

``flow/eco_cones.py`` reads the patched synthesis and walks back from the D
input of every new and changed register to register outputs, SRAM outputs and
ports. Three OpenROAD sessions follow, each from the database that the one
before writes. ``flow/eco_functional.tcl`` works on release 1.0.1's
``6_final.odb`` and writes ``eco_edited.odb``:

1. removes every fill and decap cell, since the final database has no free site;
2. copies the cones with new cell and net names, adds the new registers as scan
   flops under their RTL names, and moves the changed registers' D inputs to
   their new cones;
3. removes the cells left dead, by a worklist from the old D nets, and lists
   them in ``eco_removed.tsv`` and in ``frozen_removed.toml``, which the
   sign-off configuration includes as the frozen check's exceptions;
4. places each new cell at the mean of its neighbours, moves it to the nearest
   bin of 16 rows square that stays under 70% with it, legalizes with every
   start cell locked and the new cells padded two sites, then stops if any
   start cell moved;
5. hangs each new register on the nearest ungated ``clk_cfr`` leaf (buffers
   alone between it and the clock port), at most two a leaf and never past the
   largest leaf of the tree;
6. stitches each new register into the clk_cfr chain after its nearest chain
   member and writes the chain table again, and lists the new cells and the
   changed nets.

``flow/eco_repair.tcl`` writes ``eco_repaired.odb``:

7. times the edited layout on release 1.0.1's extracted parasitics for every
   net that the edits left alone and for the clock nets, and on placement
   estimates for the other changed nets (the copy of the parasitics fails if a
   changed net is not found in it);
8. repairs setup under 20 ps with every start cell marked dont_touch, and hold
   under 8 ps with buffers (the hold repair must reconnect start registers'
   pins, which a dont_touch cell refuses); both margins lie below release
   1.0.1's signed-off slack, so only paths through the change are repaired;
   the session runs no global route, since the resizer's buffer trees built
   from an edited block's global routes failed (RSZ-0074);
9. legalizes the new cells with every start cell locked, and stops if any
   start cell moved or was resized.

``flow/eco_route.tcl`` writes ``5_3_eco.odb``:

10. routes the changed nets, the repair's nets and the nets whose M1, V1 or
    M2 wires cross a new cell (they ran over fill; the router holds old wires
    in its first iterations and could not move them off the new cells later).
    The global router in incremental mode routes only nets made while that
    mode is open, so each of these nets is made again under its own name, with
    its pins and signal type, and gets guides that reach every pin it now has;
    the stage fails if any has none. Every pass runs the detailed router's
    first two iterations alone, in which it routes only nets without wires
    and holds the rest, and writes the result (its third iteration moves its
    windows and stopped with DRT-1231). A pass that stops with DRT-1231 (a pin whose access points
    all lie outside one of the router's windows) adds the nets of that pin's
    cell and of the cells beside it and the nets that the last iteration's
    violations name, and a pass that leaves violations routes again every net
    that they name, around the others (nets that join route on their old
    guides, since making a net again after the detailed router has read the
    design crashed it); the stage fails after eight passes. In the
    development runs these passes did not converge
    (``runs/2026-12-25-eco-counters``);
11. fills the rows again and stops on a router violation or a clock pin over
    55 ps at TT.

Frozen figures
--------------

The bounds in ``signoff/cfr_engine_eco.toml`` come from the patch's own
synthesis (the patched RTL through ``flow/synth.tcl``, and release 1.0.1's
synthesis for the old cones), not from an ECO run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Maximum
     - Derivation
   * - cells_added
     - 1,100
     - 811 cone cells, 67 registers and one scan-enable buffer (879), and up
       to one repair buffer for every four of them (220)
   * - cells_removed
     - 700
     - the old cones of ``u_regs.cfr_rdata`` hold 548 cells in release 1.0.1's
       synthesis; the buffers that its layout flow put on those nets are
       allowed a quarter more
   * - cells_moved
     - 0
     - every start cell is locked while the new cells are legalized
   * - nets_rerouted
     - 2,700
     - 878 nets of the copied cones, 580 cone inputs that gain a load (324
       register outputs and 256 SRAM outputs), 3 nets for each new register
       (clock leaf, scan input, scan enable: 201) and the 548 inputs of the old
       cones that lose a load (2,207), with two nets for each repair buffer
       (440)
