Release 1.1 ECO
===============

Release 1.1 changes one behaviour of the north port: ``ahb_hreadyout`` is high
and ``ahb_hresp`` OKAY while ``hresetn`` is low, as AHB-Lite asks of every
slave in reset, and a transfer that the master starts before the register file
has left reset is held with wait states instead of waiting in its address
phase. The Uvite-CTC interface document (Resets) gives the behaviour cycle by
cycle, and the specification (Release 1.1 ECO) the limits of the change.

Release 1.0 stays as it is. Its RTL, testbench, constraints and flow are
unchanged, and ``make layout`` still builds its routed database. Release 1.1
is made from three patches that ``make`` applies to a copy of the sources,
and from a scripted ECO on release 1.0's routed database.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rtl.patch``
     - ``ctc_ahb`` and ``uvite_ctc``: the held transfer and ``hresetn`` into
       ``ctc_ahb``
   * - ``tb.patch``
     - the testbench's checks of the port around ``hresetn``, and the run
       ``bus_reset``
   * - ``constraints.patch``
     - ``func_hi`` and ``func_lo``: ``hresetn`` timed against ``hclk`` with
       the north budget
   * - ``copy.sh``
     - the patched copy under ``build/eco11/src``, with its own
       ``design.json`` and bench file list
   * - ``eco_netlist.py``
     - compares the patched netlist with release 1.0's routed one and writes
       the edit
   * - ``eco_edit.tcl``, ``eco_place.tcl``
     - the edit on the routed database, legalization of the new cells beside
       locked start cells, clock and scan hook-up
   * - ``eco_route.tcl``, ``eco_repair.tcl``
     - detailed routing of the changed nets, and hold in every mode and
       corner
   * - ``eco_chains.py``
     - the chain list of release 1.1
   * - ``eco.mk``, ``signoff.sh``
     - the make targets and the sign-off of release 1.1
   * - ``faults/``
     - the two faults of the change, planted in ``rtl.patch``

Stages
------

.. list-table::
   :header-rows: 1

   * - make target
     - step
     - output under ``build/eco11``
   * - ``eco-copy``
     - sources of release 1.0 with the three patches
     - ``src/``
   * - ``eco-synth``
     - the patched RTL, synthesized by release 1.0's script: the reference
       that sign-off proves the ECO netlist against
     - ``synth/uvite_ctc.v``
   * - ``eco-patch``
     - every register input and output port of the reference compared with
       release 1.0's routed netlist by random simulation over the registers
       and ports that both hold; the changed ones get their fan-in cones
     - ``patch/patch.tcl``, ``patch/report.txt``
   * - ``eco-layout``
     - edit, legalization, incremental global and detailed routing, hold in
       each mode with both corners and then with the fast corner alone, the
       final database, GDS and fill
     - ``edit/``, ``repair/``, ``final/``, ``chains.txt``
   * - ``eco-views``, ``eco-model-compare``
     - the hand-off views of the ECO database and their comparison with its
       port timing
     - ``views/``, ``model_compare/``
   * - ``eco-bench``, ``eco-bench-fourstate``
     - the patched testbench on the patched RTL
     - ``bench/``, ``bench_fourstate/``
   * - ``eco-exit-run``, ``eco-exit-run-sdf``, ``eco-scan-shift``,
       ``eco-clock-tree``, ``eco-check-floorplan``
     - the project's checks on the ECO database
     - ``exit/``, ``scan_shift/``, ``clock_tree/``
   * - ``eco-signoff``
     - all of the above, then ``signoff run signoff/uvite_ctc_eco11.toml``
     - ``build/signoff/eco11``

The edit
--------

A register input or output port counts as changed where its values differ
from release 1.0's over 4,096 random values of the registers and ports that
both netlists hold, or where it reads a register that release 1.0 lacks. A
difference that random values rarely reach would be missed there, and the
sign-off equivalence check, which proves the ECO netlist equal to the
reference register by register, would then fail. The changed cones are copied
from the reference with new names. Their inputs are release 1.0's register
outputs and its buffered input pins, and hold and buffer cells ahead of a
changed register input stay, with the new cone at their input. The cells that
are then left without a load are removed. A net that the new cones load past
the fanout limit of 8 gives its new loads a buffer of their own.

New cells start at the mean position of the cells that they connect to. The
fill and decap cells within 40 um of them are lifted, every start cell is
locked, and legalization places only the new cells. Fill cells that no new
cell covers go back under their own names, and the gaps left get fill cells
named ``ECO11_FILL_*``. Each new register takes the nearest leaf of the
``hclk`` tree with fewer than 8 sinks. The new registers are scan flip-flops:
they join the end of chain 7, which ends on an ``hclk`` register, so no lockup
latch is needed, and take scan enable from the nearest leaf of its tree with
room. Hold repair in the ECO adds delay cells only where the ECO changed the
paths, or where hold is missed.

Metal-only ECO
--------------

A metal-only ECO was not possible. Release 1.0 placed no spare cells, and
the change needs seven new flip-flops with an asynchronous reset (the held
transfer: valid, write, fault and a four-bit index) besides its logic. A
metal-only change would have needed spare reset flip-flops near the register
file, at least seven with a scan twin or a way onto a chain, and a pool of
spare gates for about 90 cells of logic as synthesized (fewer if mapped by
hand), with their inputs tied, placed after global placement in release 1.0.
The ECO therefore moves the base layers where its new cells stand. Every start
cell keeps its place, and the fill and decap cells that the new cells replace
are listed in the edit's log.
