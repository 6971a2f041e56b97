Uvite-CTC hand-off views
========================

Uvite-CTC is handed to the chip as a hard block. Its views are built from the
routed database ``build/layout/final.odb`` (the pin order from
``build/layout/final.def``, the layout from ``build/layout/final.gds``) by
``make views``, into ``build/views/``. Each view is written in a tool session of
its own, with four threads, and is written again only when the content of its
inputs changes. The layout files are read as they stand and are not rebuilt by
``make views``, so CI runs ``make layout views``.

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
   * - ``uvite_ctc_MODE_CORNER.lib``
     - timing model of the block for each mode (``func_hi``, ``func_lo``,
       ``scan_shift``) and corner (``slow``, ``fast``), six files, one mode
       and one corner a session, with that corner's SPEF read
     - timing of the chip with the block as one cell
   * - ``uvite_ctc.v``
     - netlist of the routed block, fill cells left out
     - gate-level simulation, equivalence checking, flat timing of the chip
   * - ``uvite_ctc_slow.spef``, ``uvite_ctc_fast.spef``
     - extraction of the routed block at each corner
     - flat timing of the chip with the netlist
   * - ``uvite_ctc_slow.sdf``, ``uvite_ctc_fast.sdf``
     - cell and wire delays of the netlist at each corner, from that corner's
       SPEF, with no constraints read, so every arc of every cell is kept.
       Tie, antenna, decap and fill cells have no arcs and are left out.
     - gate-level simulation with the routed delays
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
the views time as sign-off does. The Liberty models and the SDF files of a
corner read exactly that corner's SPEF file, and the model comparison reads it
again. The kit's magic-derived maximum and minimum sets read about twice the
nominal capacitance on this design and were not used, since they do not match
what sign-off times. Neither the SPEF files nor
sign-off see the metal fill, which is drawn in the GDS alone (see Fill).

The kit has no fast view of the SRAM at -40 C, so the fast corner pairs the
cells at -40 C with the SRAM at -55 C.

Timing model
------------

A Liberty model is written for each of the three modes at each corner. The
library is named ``uvite_ctc_MODE_CORNER`` and the cell ``uvite_ctc``, and every
model has one pin for each signal port, 353 in all. Each model is written in a
session that has only its own corner's Liberty and SPEF loaded. With both
corners in one session, the fast model would take the slow corner's
clock-to-output delays and hide hold misses at the chip.

Each model is written from ``build/views/work/MODE_model.sdc``, a copy of the
committed constraints of its mode without their ``set_driving_cell`` lines. A
driving cell on a port goes into the delay of every arc that starts there,
clock ports included, and the chip times its own drivers into the block, so
the model would count them twice. The copy is made by the build and is
rejected if any ``set_driving_cell`` is left in it.

.. list-table::
   :header-rows: 1

   * - mode
     - clock pins
     - arcs
   * - ``func_hi``
     - ``clk_core``, ``clk_mem``, ``hclk``
     - setup and hold on every input that a register reads and clock-to-output
       on every output, the west and east ports against ``clk_core``, the
       SDRAM and PHY ports against ``clk_mem`` and the AHB ports against
       ``hclk``
   * - ``func_lo``
     - ``clk_core``, ``clk_mem``, ``hclk``
     - as in ``func_hi``, with the divided clocks' latency in the tables
   * - ``scan_shift``
     - ``scan_clk``
     - setup and hold on every input but the clocks and ``test_mode``, and
       clock-to-output on every output, all against ``scan_clk``

The divided clocks are generated inside the block, so in ``func_lo`` the arcs
of the divided domains stay on the pad clock pins. Their clocks pass the
divider register and its mux ahead of the trees, and that longer front end
shows as a larger input hold. At the slow corner the hold of the west, east
and SDRAM inputs is 502 ps (core) and 658 ps (memory) larger than in
``func_hi``, and at the fast corner 212 ps and 258 ps. The AHB inputs keep the
same hold in both modes.

The setup and hold tables include the block's 5% derates. The clock-to-output
tables do not, and the chip's own cell-delay derate is applied to them, so
the chip must time the models with a cell-delay derate of 0.95 early and 1.05
late and must not derate the checks of the model. Each output has two
clock-to-output groups, and the one marked ``sdf_cond : "1'b1"`` holds the
early delays.

Every model is checked for its arcs before it is kept. The check is part of
``scripts/model_compare.py``.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func_hi``, ``func_lo``
     - ``scan_shift``
   * - west and east inputs
     - setup and hold against ``clk_core``
     - setup and hold against ``scan_clk``
   * - SDRAM and PHY inputs
     - setup and hold against ``clk_mem``
     - setup and hold against ``scan_clk``
   * - AHB inputs
     - setup and hold against ``hclk``
     - setup and hold against ``scan_clk``
   * - ``scan_in``, ``rst_core_n``, ``rst_mem_n``, ``hresetn``
     - none required, and none on ``scan_in``
     - setup and hold against ``scan_clk``
   * - outputs
     - early and late clock-to-output against the clock of their interface,
       none required on ``scan_out``
     - early and late clock-to-output against ``scan_clk``
   * - clock pins
     - period and pulse width on ``clk_core``, ``clk_mem`` and ``hclk``, no
       arc on ``scan_clk``
     - period and pulse width on ``scan_clk``, no arc on the other clocks
   * - ``scan_en``
     - no arc
     - setup and hold against ``scan_clk``
   * - ``test_mode``
     - no arc
     - no arc

Every mode must also have no arc against a clock that it does not time.
Nothing in the block reads ``ahb_htrans[0]`` and ``ahb_hwdata[31:29]`` (the
AHB slave's ``unused_inputs``), so they carry no arc and none is required.
The functional models hold 648 required arcs and the ``scan_shift`` models 688.

The ``scan_shift`` constraints hold ``scan_en`` at 1, which would leave it
without an arc. The ``scan_shift`` model's constraint copy therefore drops that
case analysis and gives ``scan_en`` the tester's input budget against
``scan_clk`` (10 ns and 0 ns), so that its arcs cover the capture cycle as well
as the shift, and the chip can time the switch of ``scan_en``. ``test_mode``
stays at 1, since it is static for a whole test.

Model comparison
----------------

``make model-compare`` compares each model with the port timing of the routed
database in the same mode and corner. For the routed side,
``scripts/model_compare.tcl`` loads the final database in one layout-tool
session for each mode and corner, with that corner's Liberty and SPEF and the
same constraint copy that the model was written from. For the model side,
``scripts/model_compare.py`` reads the Liberty tables at the operating point
of the constraints. Table lookup was chosen over timing the model as a cell in
a wrapper, because it reads the file that the chip receives, and because the
committed constraints place their port budgets with a sign-off procedure that
needs the block's registers.

Both sides give the same four quantities for every signal port, each against
the clock port of its clock, generated clocks against their source port.

.. list-table::
   :header-rows: 1

   * - arc
     - routed database
     - model
   * - setup
     - data delay from the port to the register, minus the clock latency from
       the clock port to that register, plus the library setup time, the
       largest over every register that the port reaches
     - the larger of the rising and falling setup tables at zero data and
       clock slew
   * - hold
     - clock latency plus the library hold time, minus the data delay, the
       largest over every register
     - the larger of the rising and falling hold tables at zero slew
   * - clock-to-output, late
     - latest arrival at the port after the launching clock edge
     - the larger of the rising and falling late delay at zero clock slew,
       times 1.05
   * - clock-to-output, early
     - earliest arrival at the port
     - the smaller of the early delays, times 0.95

The port slews are zero, since the constraint copy sets no driving cell and
no input transition. The model's load axis counts the pin's own capacitance,
so the tables are read at the constraint's 0.02 pF plus that capacitance.
Clock uncertainty and reconvergence credit are left out on both sides, because
the model leaves them to the chip.

The model's tables hold the timer's own results at their index points, to
0.01 ps, and zero slew is an index point, so two effects remain. The
clock-to-output tables are interpolated along their load axis, whose points
around the constraint's load lie as far apart as the pin's own capacitance and
0.18 pF, and this bend gave at most 3.9 ps. The model's setup pairs the latest
arrival at a register's data pin with the larger of the register's setup
times for rising and falling data, and its hold pairs the earliest arrival
with the larger of the two hold times. On the kit's scan flip-flops at the
slow corner, read from the Liberty tables over the slews found at the
registers of release 1.7's layout in ``scan_shift`` (clock slews up to
0.122 ns, data slews up to 1.49 ns), the two hold times differ by up to
24 ps, and the two setup times by up to 24.5 ps for data slews up to 0.5 ns
and 31 ps at the largest. The model's setup and hold therefore lie above the
routed values by up to these amounts, and never below them. The tolerance is
5 ps either way, with setup and hold allowed up to 25 ps above the routed
value, which a setup arc at a data slew beyond 0.5 ns could exceed. On
release 1.7's layout the largest differences are +18.6 ps for hold
(``ahb_hwdata[17]`` in ``scan_shift`` at the slow corner, whose earliest
arrival meets the smaller hold time) and +10.0 ps for setup. A wrong
corner's parasitics move clock-to-output by 76 ps and more, so the tolerance
separates the two by a wide margin.

Every arc of every signal port is compared. The output, also kept in
``build/model_compare/compare.txt``, gives one line with both values and their
difference for a few ports of every interface (the west and east streams, the
AHB, the SDRAM and PHY ports, the clock enables, and in ``scan_shift`` the scan
ports and resets), a line for each arc beyond the tolerance, the range of the
differences by arc, and a verdict line. ``scripts/model_compare.py compare
--all`` lists every arc.

The comparison fails on any line of either side that it does not read, on a
port or arc found on one side only, on a model whose library name does not
name its mode and corner, and on an interface without a compared arc. It also
fails if the hold of a listed ``func_lo`` input on a divided clock is not
larger than in ``func_hi`` by more than 5 ps, or if a listed AHB input's hold
changes between the two modes. Two groups of ports are not compared, and each is named in the
output with its reason.

- ``scan_out`` in ``func_hi`` and ``func_lo``. The model keeps clock-to-output
  arcs on these ports, which the modes' false path takes out of timing.
- ``rst_core_n``, ``rst_mem_n`` and ``hresetn`` in ``func_hi`` and ``func_lo``.
  These are bounded by ``set_max_delay`` and have no clocked check in the
  routed timing. They are compared in ``scan_shift``.

The figures below come from ``make model-compare`` in the release run r13
(``make signoff`` on a clean checkout of commit fa40868, whose ``final.odb``
has the MD5 ``40c2387c88947aff8b8a02e516fdb20a``; ``runs/r13_release.rst``),
equal line for line to those of r12, and from ``make model-compare-bad`` on
r12's build, whose models equal r13's byte for byte (``runs/r12_release.rst``).
Each entry is the range of the model's value minus the routed value, in ps,
over every compared arc.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - arcs
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - ``func_hi``
     - slow
     - 648
     - 0.0 to +8.7
     - 0.0
     - -0.2 to +3.6
     - -2.5 to 0.0
   * - ``func_hi``
     - fast
     - 648
     - 0.0 to +7.4
     - 0.0
     - -0.9 to +0.7
     - -1.0 to 0.0
   * - ``func_lo``
     - slow
     - 648
     - 0.0 to +8.7
     - 0.0
     - -0.2 to +3.9
     - -3.0 to 0.0
   * - ``func_lo``
     - fast
     - 648
     - 0.0 to +7.4
     - 0.0
     - -0.9 to +0.5
     - -1.1 to 0.0
   * - ``scan_shift``
     - slow
     - 688
     - 0.0 to +8.7
     - 0.0
     - -1.0 to +1.7
     - -2.5 to +0.1
   * - ``scan_shift``
     - fast
     - 688
     - 0.0 to +7.4
     - 0.0
     - -0.8 to +0.7
     - -1.0 to 0.0

Every arc lay within the tolerance. The largest setup difference is on
``ahb_hwdata[2]`` in every model, whose longest path ends on a rising data pin
of a register whose setup for falling data is about 12 ps larger.

``make model-compare-bad`` writes the slow ``func_hi`` model from the fast
corner's SPEF and runs the same comparison on it, which must fail on values
alone, with every port and arc found. In the run above, 629 of the 648 arcs
were beyond the tolerance.

.. list-table::
   :header-rows: 1

   * - arc
     - model minus routed, ps
   * - setup
     - -112.6 to +114.5
   * - hold
     - -131.3 to +40.8
   * - clock-to-output, late
     - -412.1 to -89.4
   * - clock-to-output, early
     - -365.1 to -76.3

The same target also removes the timing groups of ``scan_in[0]`` from the slow
``scan_shift`` model (``tests/cases/model_without_scan_in.awk``), and the arc
check must refuse the copy.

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

Each ``-reference_pin`` of a written file names the register that the views'
session chose for that clock. The session reads the constraints before the
SPEF, so the choice is made at the slow corner before the extracted
parasitics are annotated. Sign-off chooses again in each mode and at each
corner, from its own extraction, and the written files are delivered as they
are. The table below gives, for every clock with a reference register, the
register that the written file names, sign-off's register at each corner, and
the clock's arrival at the written file's register minus its arrival at
sign-off's, in ps. Both arrivals are sign-off's own, midway between early and
late, from the ``sink`` and ``reference`` lines of its timing table
(``sta.tsv``) of that mode and corner, so no timing session of the project is
involved. A positive difference means that the written file counts that
clock's port budgets from a later clock arrival than sign-off does, so its
inputs arrive later and its outputs are required later by that amount. In
``func_lo``, ``clk_core`` and ``clk_mem`` time only the clock enables
(``in_clk_en``, ``out_clk_en``, ``phy_clk_en``), and the other ports of the
west, east and south interfaces count from the divided clocks.

The table is written by ``scripts/reference_table.py`` (``make
reference-table``) into ``build/reference_table/references.rst`` and copied
from there unchanged. The script reads the written files in ``build/views/``
and the timing folder of a sign-off run (``build/signoff/full/timing`` unless
``REFERENCE_TIMING`` names another), and rebuilds neither. ``make signoff``
writes the table after its sign-off run. The script stops without a table on
a missing file, corner or line, on a line that it cannot read, on a clock
with more than one reference register, and on a written register that
sign-off does not time as a register of that clock. ``make
reference-table-bad`` shows it failing.

The table below is copied unchanged from the table that release 1.7's run r29
wrote (``build/reference_table/references.rst``). The largest difference is
62.7 ps (``clk_core`` in ``func_hi``, slow, where the written file names
``u_egress/fifo_write[3]`` and sign-off ``u_ingress/pulse_groups[8]``).
Release 1.6's run r28 had 21.1 ps (``clk_mem_d2`` in ``func_lo``, typical),
release 1.5's run r25 76.5 ps (``clk_core_d2`` in ``func_lo``, slow), and release 1.4's run r22
190.2 ps (``clk_mem`` in ``func_lo``, slow), where the written file named
``phy_clk_en`` and sign-off ``mem_fast_enable``.

Generated by ``scripts/reference_table.py`` (``make reference-table``) from the written constraints in ``build/views`` and sign-off's timing in ``build/signoff/full/timing``, views and sign-off run full at commit 0893922. Each difference is the clock's arrival at the written SDC's reference register minus its arrival at sign-off's, both as sign-off times them at that corner, in ps.

.. list-table:: Reference registers (views and sign-off run full at commit 0893922)
   :header-rows: 1
   :widths: 10 10 22 18 7 18 7 18 7

   * - mode
     - clock
     - register in the written SDC
     - sign-off's register, slow
     - slow, ps
     - sign-off's register, typ
     - typ, ps
     - sign-off's register, fast
     - fast, ps
   * - ``func_hi``
     - ``clk_core``
     - ``u_egress/fifo_write[3]$_DFFE_PP0P_``
     - ``u_ingress/pulse_groups[8]$_DFFE_PP0P_``
     - +62.7
     - ``u_egress/read_index[6]$_DFFE_PP0P_``
     - +35.1
     - ``u_egress/credit[1]$_DFF_PP0_``
     - +24.0
   * - ``func_hi``
     - ``clk_mem``
     - ``u_sched/g_queue[1].g_entry[10].bank_stored[0]$_DFF_P_``
     - ``u_phy_if/write_busy$_DFFE_PP0P_``
     - -21.9
     - ``u_sched/g_queue[1].g_entry[19].row_stored[9]$_DFF_P_``
     - -10.0
     - ``u_addrgen/write_group[0]$_DFFE_PP0P_``
     - -7.7
   * - ``func_hi``
     - ``hclk``
     - ``u_ahb/g_gray_sync[0].u_line_err_sync/sync_stage1$_DFF_PP0_``
     - ``u_ahb/u_init_done_sync/sync_stage1$_DFF_PP0_``
     - -21.9
     - ``u_ahb/u_mem_ack_sync/sync_stage2$_DFF_P_``
     - -15.4
     - ``u_ahb/cfg_reset_due$_DFFE_PP1P_``
     - -9.1
   * - ``func_lo``
     - ``clk_core``
     - ``u_clock/in_clk_en$_DFF_PP0_``
     - same
     - 0.0
     - same
     - 0.0
     - same
     - 0.0
   * - ``func_lo``
     - ``clk_core_d2``
     - ``u_egress/fifo_write[3]$_DFFE_PP0P_``
     - ``u_egress/flight_slot[0]$_DFF_PP0_``
     - +57.4
     - ``u_egress/g_fifo_entry[2].last_stored$_DFF_P_``
     - +31.9
     - ``u_egress/read_index[6]$_DFFE_PP0P_``
     - +21.6
   * - ``func_lo``
     - ``clk_mem``
     - ``u_clock/phy_clk_en$_DFF_PP0_``
     - same
     - 0.0
     - same
     - 0.0
     - same
     - 0.0
   * - ``func_lo``
     - ``clk_mem_d2``
     - ``u_sched/g_queue[1].g_entry[10].bank_stored[0]$_DFF_P_``
     - ``u_sched/g_queue[0].g_entry[4].row_stored[1]$_DFF_P_``
     - -22.9
     - ``u_sched/g_queue[1].g_entry[19].row_stored[7]$_DFF_P_``
     - -10.6
     - ``u_sched/rc_count[1][1]$_DFF_PP0_``
     - -8.0
   * - ``func_lo``
     - ``hclk``
     - ``u_ahb/g_gray_sync[0].u_line_err_sync/sync_stage1$_DFF_PP0_``
     - ``u_ahb/u_init_done_sync/sync_stage1$_DFF_PP0_``
     - -21.9
     - ``u_ahb/u_mem_ack_sync/sync_stage2$_DFF_P_``
     - -15.4
     - ``u_ahb/cfg_reset_due$_DFFE_PP1P_``
     - -9.1
   * - ``scan_shift``
     - ``scan_clk``
     - ``u_rbuf/g_capture[2].captured[0]$_DFF_P_``
     - ``u_sched/g_queue[0].g_entry[23].tag_stored[4]$_DFF_P_``
     - +44.8
     - ``u_phy_if/edac_data[29]$_DFF_PP0_``
     - +33.6
     - ``u_sched/g_queue[1].g_entry[9].tag_stored[3]$_DFF_P_``
     - +24.3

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
   * - ``views-lib``
     - the six timing models
   * - ``views-spef``, ``views-sdf``
     - both corners
   * - ``views-sdc``
     - the three modes
   * - ``model-compare``
     - the comparison of every model with the routed timing, into
       ``build/model_compare/``
   * - ``model-compare-bad``
     - the comparison on a model from the wrong corner's SPEF and the arc
       check on a model without ``scan_in[0]`` arcs, both of which must fail
   * - ``reference-table``
     - the table of reference registers (see Constraints), into
       ``build/reference_table/``
   * - ``reference-table-bad``
     - the same table from sign-off timing without its reference lines, a
       written SDC with a reference pin cut off and a missing written SDC,
       each of which must stop it

Each view is also a target under its own path, for example
``build/views/uvite_ctc_func_lo_fast.lib``. Every run prints ``views: NAME written``.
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
       from the SPEF, the arcs of its mode (see Timing model)
   * - SDF
     - a cell entry for every instance but tie, antenna, decap and fill cells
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

- The timing models leave out path exceptions that have ``-through`` or
  ``-to``. In ``func_hi`` and ``func_lo`` these are the false path to
  ``scan_out`` and the bounds between clocks. The functional models therefore
  have clock-to-output arcs on ``scan_out``, which the block's own timing
  leaves out, and the bounds lie inside the block, where a model has no arc.
- In ``func_hi`` and ``func_lo`` the resets have setup arcs made from their
  ``set_max_delay`` bounds, which the comparison does not check.
- ``test_mode`` has no arc in any model. It is held at 1 in ``scan_shift`` and
  at 0 in the functional modes, so the chip must hold it static over a test.
- The block's own sign-off times ``scan_en`` in no mode, since ``scan_shift``
  holds it at 1. Only the ``scan_shift`` model, written with ``scan_en`` free,
  gives its setup and hold.
- The models' setup is up to 20 ps pessimistic where a register's setup times
  for rising and falling data differ.
- A model's clock-to-output is right at the chip only with the block's 5%
  cell-delay derate applied to it (see Timing model).
- Each written SDC names one reference register for each clock, chosen at
  the slow corner before the parasitics are read. Its clock arrival differs
  from that of sign-off's register at each corner by the amounts given under
  Constraints, and port timing from the written SDC moves by the same amount.
- The netlist has no supply connections.
- The fast corner pairs cells at -40 C with the SRAM at -55 C.

Release 1.1
-----------

Release 1.1 is built from the ECO database ``build/eco11/final/final.odb``
by ``make eco-views`` at its design commit 13e3582, into ``build/eco11/views/``, by the same rules and
scripts as release 1.0, with the patched constraints of ``build/eco11/src``.
Its views differ from release 1.0's as the change implies (run r15):

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.0
   * - ``uvite_ctc.lef``
     - the same size, pins, pin shapes and obstructions; the antenna
       attributes of 12 north pins differ (``ahb_hrdata[3]``, ``[20]``,
       ``[23]``, ``[28]``, ``[30]``, ``ahb_hwdata[0]``, ``[4]``, ``[5]``,
       ``[8]``, ``[16]``, ``[21]``, ``[23]``), whose nets the ECO's detailed
       route took up and laid again beside its new pins
   * - ``uvite_ctc.pins``
     - equal
   * - ``uvite_ctc_func_hi_*.lib``, ``uvite_ctc_func_lo_*.lib``
     - ``hresetn`` has setup and hold arcs against ``hclk`` (the recovery and
       removal of the registers that it releases), in place of release 1.0's
       setup arc from the 8.0 ns maximum delay; the other arcs follow the new
       extraction
   * - ``uvite_ctc_scan_shift_*.lib``
     - the arcs follow the new extraction; ``scan_out[7]`` leaves the seven
       flip-flops added to chain 7
   * - netlist, SPEF, SDF, SDC, GDS
     - those of the ECO database

The model comparison (``make eco-model-compare``) compares ``hresetn``'s arcs
in ``func_hi`` and ``func_lo`` as well, since the patched constraints time it
against ``hclk``: 650 arcs in each functional model and 688 in each
``scan_shift`` model, every one within 5 ps, the largest difference +8.7 ps
(``ahb_hwdata[2]`` setup, slow corners).
