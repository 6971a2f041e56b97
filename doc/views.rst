Uvite-CTC hand-off views
========================

Uvite-CTC is handed to the chip as a hard block. Its views are built from the
routed database ``build/layout/final.odb`` (the pin order from
``build/layout/final.def``) by ``make views``, into ``build/views/``. Each view
is written in a tool session of its own, with four threads, and is written
again only when the content of its inputs changes.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - built by
     - used for
   * - ``uvite_ctc.gds``
     - copied from the GDS stage of the layout flow, with the block's metal and
       Activ fill in its top cell
     - the chip's GDS merge
   * - ``uvite_ctc.lef``
     - abstract of the routed block, every layer in use blocked over the die
     - placement and routing of the chip
   * - ``uvite_ctc_slow.lib``, ``uvite_ctc_fast.lib``
     - timing model of the block in ``func_hi``, one corner a session, with
       that corner's SPEF read
     - timing of the chip with the block as one cell
   * - ``uvite_ctc.v``
     - netlist of the routed block, fill cells left out
     - gate-level simulation, equivalence checking, flat timing of the chip
   * - ``uvite_ctc_slow.spef``, ``uvite_ctc_fast.spef``
     - extraction of the routed block at each corner
     - flat timing of the chip with the netlist
   * - ``func_hi.sdc``, ``func_lo.sdc``, ``scan_shift.sdc``
     - the constraints of each mode as the layout tool holds them after the
       clock tree, written back out
     - timing of the block from the netlist and SPEF
   * - ``uvite_ctc.pins``
     - the signal pins of the DEF, by edge
     - the chip's floorplan and the neighbours' pin order

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM
     - extraction rules
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``
     - ``IHP_rcx_patterns.rules``, capacitance times 1.12
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C``
     - ``IHP_rcx_patterns.rules``, capacitance times 0.88

Both corners are extracted with the kit's ``IHP_rcx_patterns.rules``, the
rules that the flow platform and sign-off use, which hold a single nominal
model. Sign-off takes maximum and minimum RC as that capacitance times 1.12 and
0.88, and each SPEF file carries the same factor in its capacitance unit, so
the views time as sign-off does. The kit's magic-derived maximum and minimum
sets read about twice the nominal capacitance on this design and were not
used, since they do not match what sign-off times. Neither the SPEF files nor
sign-off see the metal fill, which is drawn in the GDS alone (see Fill).

The kit has no fast view of the SRAM at -40 C, so the fast corner pairs the
cells at -40 C with the SRAM at -55 C.

Timing model
------------

Each Liberty file is written in a session that has only its own corner's
Liberty and SPEF loaded. With both corners in one session, the fast model would
take the slow corner's clock-to-output delays and hide hold misses at the chip.

The model represents ``func_hi``. That mode runs the datapath at the pad
clocks and gives the neighbours the tightest port budgets, and at half rate
(``func_lo``) each neighbour has twice the time, so the chip's timing at the
block's ports is decided in ``func_hi``. In this mode ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0, so the model has no shift arcs.

The model is written from ``build/views/work/func_hi_model.sdc``, a copy of
the committed ``func_hi`` constraints without their ``set_driving_cell``
lines. A driving cell on a port goes into the delay of every arc that starts
there, clock ports included, and the chip times its own drivers into the
block, so the model would count them twice. The copy is made by the build and
is rejected if any ``set_driving_cell`` is left in it.

Abstract
--------

The LEF blocks every layer that the block uses, Metal1 to TopMetal1, over the
whole die, rather than growing the block's own shapes. The block routes
signals up to TopMetal1, and its timing was closed with nothing above it but
the chip's TopMetal2 grid, so a chip route through gaps between grown shapes
would add coupling that the block's timing does not include. The outline also
stays the same from one routing of the block to the next.

The signal pins are on Metal2 (top and bottom edges) and Metal3 (left and
right edges) at the die edge, and the supply pins ``VDD`` and ``VSS`` are the
TopMetal1 stripes. The chip joins them from TopMetal2 with a macro grid on
this instance that connects TopMetal1 to TopMetal2 and draws no stripes of
its own. The pins carry the antenna areas of the routed nets behind them.

Fill
----

The block carries its own fill, because the abstract keeps the chip's fill
out of the die. ``scripts/fill.py`` draws it into the top cell of the merged
GDS on datatype 22 of Activ, Metal1 to Metal5 and TopMetal1, in boxes sized
and spaced by the kit's fill rules, at least 0.42 um (Metal1), 0.6 um (Metal2,
Metal3), 1.0 um (Metal4, Metal5) and 3.0 um (TopMetal1) from every drawn
shape. No fill is drawn on TopMetal2, which belongs to the chip's grid, on
GatPoly, inside the SRAMs on Metal1 to Metal4, or over a logic cell on
Metal1 and Activ. Decap cells fill the free row sites ahead of the fill cells
and give most of the Activ and Metal1 density. The chip must fill TopMetal2
over the block to the kit's 25% (rule TM2.c), since the block leaves that
layer empty.

Netlist
-------

The netlist keeps every cell of the layout except the fill cells
(``sg13g2_fill_*``), which have neither pins nor devices. Decap cells and
antenna diodes stay, because they hold devices that LVS counts, and the kit's
Verilog models of them are empty or input-only, so they simulate as nothing.
The netlist has no supply connections, because the kit's Verilog models have
no supply ports and a netlist with them does not elaborate in a simulator. An
LVS netlist must add ``VDD`` and ``VSS`` to every cell.

Constraints
-----------

The SDC of each mode is the committed constraint file as the layout tool reads
it on the final database after the tree, with the slow corner's SPEF loaded,
and written back out. The committed files set their port budgets through a
procedure of the sign-off installation, against the register nearest the mean
clock arrival. The written files name that register in each ``-reference_pin``,
hold ``set_propagated_clock`` for every clock, and source nothing. They list
every port by name and carry none of the committed files' comments, so the
reasons for each constraint stand in the committed files under
``constraints/``.

Pin order
---------

``uvite_ctc.pins`` lists every signal pin with its edge, its index along the
edge, its layer and the centre of its shape in micrometres. The left and right
edges are counted from the bottom and the top and bottom edges from the left.
The edges come in the order left, top, right, bottom. The supply pins are not
listed, since they are stripes across the die and not on an edge. A signal pin
that lies inside the die stops the build.

Building
--------

.. list-table::
   :header-rows: 1

   * - target
     - builds
   * - ``views``
     - every view
   * - ``views-gds``, ``views-lef``, ``views-netlist``, ``views-pins``
     - one view each
   * - ``views-lib``, ``views-spef``
     - both corners
   * - ``views-sdc``
     - the three modes

Each view is also a target under its own path, for example
``build/views/uvite_ctc_fast.lib``. Every run prints ``views: NAME written``.
A view is written beside its target and renamed only once its check has
passed, and an old view is removed before each run, so a failed run leaves no
view behind.

.. list-table::
   :header-rows: 1

   * - view
     - check before the view is kept
   * - LEF
     - one pin for every signal port
   * - Liberty
     - one pin for every signal port, every driver that has a load annotated
       from the SPEF
   * - netlist
     - every instance of the layout but the fill cells
   * - SPEF
     - every signal net with a driver and a load routed, and an entry for each
   * - SDC
     - every clock of the mode written, every port, pin and clock that the file
       names found in the design
   * - pin order
     - every signal pin on an edge

The input is set by ``VIEWS_IN`` (default ``build/layout/final.odb``), with
``VIEWS_DEF`` and ``VIEWS_GDS`` beside it. The SPEF views stop on a database
without routing, and the Liberty and SDC views, which read the SPEF, stop with
them. A run that stops can leave views of an earlier input in
``build/views/``, so only a run of ``make views`` that ends without an error
gives a consistent set.

Before routing, ``VIEWS_PARASITICS=placement`` builds an early set into
``build/views_early/``, with placement estimates in place of the SPEF and with
neither GDS nor SPEF, so that the chip can start on an early model. The early
set is never a hand-off.

Known limits
------------

- No flow stage writes ``build/layout/final.odb``, its DEF and its GDS yet, so
  the views have not been built as a hand-off.
- The model covers ``func_hi`` only. ``func_lo`` and ``scan_shift`` are timed
  at the chip from the netlist, the SPEF and their SDC.
- The timing model leaves out path exceptions that have ``-through`` or
  ``-to``. In ``func_hi`` these are the false path to ``scan_out`` and the
  bounds between clocks. The model therefore has clock-to-output arcs on
  ``scan_out``, which the block's own ``func_hi`` timing leaves out, and the
  bounds lie inside the block, where the model has no arc.
- Each written SDC names the reference register chosen at the slow corner.
  Sign-off chooses it at each corner, so a fast-corner run of the written SDC
  can differ from sign-off by the spread of the registers around the mean.
- The netlist has no supply connections.
- The fast corner pairs cells at -40 C with the SRAM at -55 C.
