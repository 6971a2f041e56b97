r23: spare flip-flops among their own registers, trial layout
=============================================================

In release 1.4 each group carried a spare flip-flop of every domain with a
register near it, and the flip-flops were held off the tree builder and
joined to a leaf once the trees stood. The core tree's latest sink was then a
spare flip-flop 313 um from a pin of its leaf (run r22). This trial layout
takes the flip-flops out of the groups and puts each among registers of its
own domain in the spare stage, where the builder takes it as an ordinary
sink, and it puts each group's cells in a FIRM box (Uvite-CTC specification,
Spare cells). It is the working checkout on top of commit a220d15, not a
release.

The build folder was seeded with run r22's stages up to global placement.
The settings changed, so the floorplan, scan swap, power grid and global
placement ran again and gave a global placement equal byte for byte to
r22's. ``make layout`` then ran from the spare stage, and the group sites
came out equal to r22's 33 sites.

Spare cells
-----------

``make spare-check`` on the routed database::

  spare_check: 33 groups, 33 complete, 34 spare flops, 564 spare cells, 7382.8 um2
  spare_check: largest group 12.96 x 11.34 um (box 14.40 x 11.34 um)
  spare_check: cell area 452409.8 um2 (design 445027.0, spare 7382.8), spare share 1.63%
  spare_check: design cell to a complete group: at most 286.1 um (pitch 300), _21518_ at (869.8, 678.5)
  spare_check: clk_mem register to a spare flop of its domain: at most 290.6 um (2860 registers, 18 spare flops), ...
  spare_check: clk_mem spare flops: nearest register at most 20.6 um away, at least 6 registers within 60 um
  spare_check: hclk register to a spare flop of its domain: at most 294.5 um (286 registers, 2 spare flops), ...
  spare_check: hclk spare flops: nearest register at most 5.2 um away, at least 38 registers within 60 um
  spare_check: clk_core register to a spare flop of its domain: at most 289.0 um (660 registers, 14 spare flops), ...
  spare_check: clk_core spare flops: nearest register at most 26.6 um away, at least 6 registers within 60 um
  spare_check: pass

``make spare-check-bad`` failed each bad database on its own measure::

  spare_check: bad database, group g26 taken out (14 cells)
  spare_check: FAIL design cell input30 at (1130.6, 1234.2) lies 522.0 um from the nearest complete group
  spare_check: bad database, spare_g00_mux2_1_0 moved 200 um east
  spare_check: FAIL group g00 spreads over 204.80 x 11.34 um, past the box of 14.40 x 11.34 um
  spare_check: bad database, spare_f00_flop_clk_core moved into u_rbuf\/u_ram0\/u_macro
  spare_check: FAIL spare_f00_flop_clk_core at (2025.9, 172.3) has 0 registers of clk_core within 60 um, fewer than 4
  spare_check: FAIL clk_core register ... lies 447.6 um from the nearest spare flop of its domain

The first choice put the centre's core flip-flop beside the core reset
synchronizers, the only core registers on the trees near the clock unit.
Repair after the trees moved both pairs by about 75 um towards the clock
unit, and the check failed the flip-flop with no core register within
60 um (108.1 um to the nearest). The flip-flop now stands beside the clock
unit among the clock unit's and reset unit's core registers, which stay in
place, on the core trunk.

``make scan-shift`` passed, with the spare flip-flops on the chains.

Clock trees
-----------

``scripts/clock_tree.sh`` on the routed database, with the views' SPEF and
with the fill extracted as ``make fill-effect`` extracts it (its own timing
part was not run). Slow corner, ``func_lo``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3 (r20)
     - release 1.4 (r22)
     - r23
     - r23 with the fill
   * - core front end / tree
     - 1.4 / 1.6 ns
     - 1.315 / 1.476 ns
     - 1.378 / 1.592 ns
     - 1.341 / 1.569 ns
     - 1.354 / **1.722** ns
   * - memory front end / tree
     - 1.4 / 1.6 ns
     - 1.293 / 1.422 ns
     - 1.388 / 1.470 ns
     - 1.362 / 1.575 ns
     - 1.372 / **1.680** ns
   * - ``clk_core_d2`` insertion
     - 3.0 ns
     - 2.791 ns
     - 2.969 ns
     - 2.910 ns
     - **3.075** ns
   * - ``clk_mem_d2`` insertion
     - 3.0 ns
     - not read
     - not read
     - 2.937 ns
     - **3.052** ns
   * - ``scan_clk`` skew
     - 0.6 ns
     - 0.245 ns
     - 0.410 ns
     - 0.266 ns
     - 0.370 ns

Release 1.3 with the fill had a core tree of 1.563 ns and a ``clk_core_d2``
insertion of 2.883 ns; r23 misses both with the fill, as r22 did.

No spare flip-flop is the latest sink of a tree. The latest spare flip-flop
against the latest design register of each tree, from the front end's output
(a timing session written for this run, not kept):

.. list-table::
   :header-rows: 1

   * - tree, ``func_lo``, slow
     - latest design register
     - latest spare flip-flop
   * - core, routed
     - 1.569 ns, ``u_egress/out_tdata[23]``
     - 1.551 ns, ``spare_f07_flop_clk_core``
   * - memory, routed
     - 1.575 ns, ``u_wbuf/read_addr[0][6]``
     - 1.570 ns, ``spare_f20_flop_clk_mem``
   * - ``hclk``, routed
     - 0.876 ns, ``u_ahb/edac_capture[17]``
     - 0.854 ns, ``spare_f32_flop_hclk``
   * - core, routed with the fill
     - 1.722 ns
     - 1.701 ns
   * - core, tree stage, placement estimate
     - 2.337 ns, ``u_reset/u_core_rstsync/sync_stage1``
     - 2.331 ns, ``spare_f04_flop_clk_core``

At the tree stage with placement parasitics, r22's database gave a core tree
of 2.182 ns at ``spare_g14_flop_clk_core`` and a memory tree of 1.769 ns at
``spare_g11_flop_clk_mem``.

Layouts that differ only in the spare cells show how much of the rest is the
tree builder's scatter. Each was built from the same global placement with
the same flow; routed, without the fill, slow corner, ``func_lo``:

.. list-table::
   :header-rows: 1

   * - spare cells
     - core tree
     - memory tree
     - ``clk_core_d2`` / ``clk_mem_d2`` insertion
   * - none
     - 1.468 ns
     - 1.397 ns
     - 2.851 / 2.687 ns
   * - flip-flops only
     - 1.468 ns
     - 1.462 ns
     - 2.832 / 2.844 ns
   * - groups only, FIRM boxes
     - 1.636 ns
     - 1.534 ns
     - 2.984 / 2.921 ns
   * - groups only, left to the legalizer
     - 1.475 ns (front end 1.411 ns)
     - 1.465 ns
     - 2.886 / 2.793 ns
   * - r23 (FIRM boxes)
     - 1.569 ns
     - 1.575 ns
     - 2.910 / 2.937 ns
   * - r23, every box 4 sites east
     - 1.494 ns
     - 1.553 ns
     - 2.863 / 2.942 ns
   * - r23, every box 4 sites west
     - 1.628 ns
     - 1.404 ns
     - 3.023 / 2.765 ns
   * - r23, groups left to the legalizer
     - 1.604 ns (front end 1.454 ns)
     - 1.481 ns
     - 3.058 / 2.831 ns
   * - the same, every group 4 sites east
     - 1.642 ns
     - 1.529 ns
     - 3.015 / 2.909 ns

Moving every box by 1.9 um moves the core tree by up to 0.13 ns, so one
layout decides little. The flip-flops alone left the core tree as it was
without spare cells. The FIRM boxes and groups left to the legalizer gave
core trees within the same scatter (1.494 to 1.636 ns against 1.475 to
1.642 ns), and the latter took the core front end past 1.4 ns in two of
three layouts.

Sign-off
--------

Sign-off's ``placement``, ``electrical``, ``slack`` and ``clocks`` groups
(``--only``) on the routed database::

  PASS  placement    3 of 3 items passed, 15 s
  PASS  electrical   28 of 28 items passed, 99 s
  PASS  slack        63 of 63 items passed, 100 s
  FAIL  clocks       33 of 34 items passed, 209 s
        fail pending/port_skew/func_lo/slow_1p08V_125C/clk_mem: nothing fails under the pending row ...: remove the row
  figures: ... cell_area_um2=4.5241e+05 period_ns=8.333 setup_slack_ns=0.68512 hold_slack_ns=0.064517

``clk_mem``'s port skew in ``func_lo`` is 0.383 ns on this layout (0.506 ns
in r22), so the pending row of release 1.4 fails as stale. It was left in.

Not run
-------

The whole sign-off, the density decks, the timing part of ``make
fill-effect``, the views other than the SPEF, the exit runs and the
reference-register table were not run. The exit harness and
``tb/exit/references.txt`` still name ``spare_g11_flop_clk_mem``, which this
layout no longer has. ``doc/spare_cells.csv`` stays release 1.4's table.
