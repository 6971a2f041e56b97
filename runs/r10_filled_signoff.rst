r10: the filled layout signed off, with its margins
====================================================

A fresh clone of commit d2f0c32 with an empty ``build/``, the locked limits
beside it, and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the
environment: ``SIGNOFF_RECORD=1 make signoff``, 34 min 45 s from synthesis to
the verdict and the reports after it. The GDS that sign-off read carries the
block's metal and Activ fill, and the die area is held to the goal of the
locked limits (3,081,776.5 um2, between 3,081,700 and 3,081,900). The record
of 51 figures went to ``runs/signoff.csv`` (commit 242b2f0), and r11 repeats
the run on that commit with the record compared.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    7 of 7 items passed, 16 s
  PASS  placement    3 of 3 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 54 s
  PASS  crossings    15 of 15 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  grid         7 of 7 items passed, 90 s
  PASS  parasitics   3 of 3 items passed, 109 s
  PASS  electrical   28 of 28 items passed, 110 s
  PASS  corners      15 of 15 items passed, 111 s
  PASS  slack        63 of 63 items passed, 111 s
  PASS  macros       7 of 7 items passed, 236 s
  PASS  power        6 of 6 items passed, 420 s
  PASS  lvs          10 of 10 items passed, 521 s
  PASS  constrained  26 of 26 items passed, 728 s
  PASS  clocks       33 of 33 items passed, 729 s
  PASS  exceptions   3 of 3 items passed, 729 s
  PASS  sdc          35 of 35 items passed, 729 s
  PASS  coverage     3 of 3 items passed, 838 s
  PASS  bench        18 of 18 items passed, 842 s
  PASS  rtl          7 of 7 items passed, 885 s
  PASS  ir           2 of 2 items passed, 930 s
  PASS  routing      6 of 6 items passed, 1112 s
  PASS  gatesim      24 of 24 items passed, 1194 s
  PASS  mutants      2 of 2 items passed, 1411 s
  PASS  drc          3 of 3 items passed, 1716 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       51 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS uvite_ctc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same run (``build/signoff/project/summary.txt``)::

  scan_shift: pass (4 s)
  fourstate_reset: pass (4 s)
  clock_tree: pass (61 s)
  floorplan_and_chains: pass (3 s)
  clock_mux: pass (0 s)

``signoff/pending`` is empty.

What changed since r08
----------------------

The clock unit's cells had settled 240 um south of the clock pins, at the end
of a 0.065 pF test-mux net, with a buffer of the tree builder on each clock
port and a buf_8 ahead of each divider. They are now held under the pins; the
dividers and the fast legs' clock gates take their clock straight from the
test muxes, the divider's data loads sit behind a buf_2, and the mux behind
each divider is a mux2_2. Free row sites take decap cells ahead of fill cells
(90,160 ``decap_8``, 5,523 ``decap_4``), the GDS gets metal and Activ fill
(``scripts/fill.py``), the ECO stage and the views scale the extracted
capacitance as sign-off does, each mode gets a last ECO pass with the fast
corner alone (31 delay cells in ``scan_shift``, on reset and tester inputs),
and hold repair on the routed wires keeps 0.06 ns (0.03 before).

Insertion figures of r08 were measured with nominal wires. With sign-off's
capacitance scaling (slow 1.12), r08's layout reads 3.045 ns for
``clk_mem_d2``, over the 3.0 ns limit; the figures below all use the scaling.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - r08 layout
     - r10
     - r10 with the fill extracted
   * - insertion, ``clk_mem_d2``, ``func_lo`` (limit 3.0 ns)
     - 3.045 ns
     - 2.741 ns
     - 2.862 ns
   * - insertion, ``clk_core_d2``, ``func_lo``
     - 2.941 ns
     - 2.555 ns
     - 2.633 ns
   * - front end, divided legs (budget 1.4 ns)
     - 1.647 / 1.640 ns
     - 1.318 / 1.300 ns
     - 1.321 / 1.307 ns
   * - tree, worst (budget 1.6 ns)
     - 1.405 ns
     - 1.441 ns
     - 1.554 ns
   * - skew, ``scan_clk`` in ``scan_shift`` (limit 0.6 ns)
     - 0.430 ns
     - 0.411 ns
     - 0.510 ns
   * - spread of the tree means, ``scan_shift``
     - 0.242 ns
     - 0.153 ns
     - 0.180 ns
   * - setup, worst of every mode
     - +0.691 ns
     - +0.734 ns (``func_hi``)
     - +0.708 ns
   * - hold, worst of every mode and corner
     - +0.041 ns
     - +0.051 ns (``func_lo``, fast)
     - +0.049 ns (``scan_shift``, fast)
   * - hold cells
     - 1,336
     - 1,319
     -
   * - placed cells, utilization
     - 27,037, 55.4%
     - 27,132, 55.4%
     -
   * - power on the workload, IR drop
     - 21.34 mW, 0.056%
     - 21.14 mW, 0.050%
     -

The r08 column of the clock rows is ``scripts/clock_tree.sh`` on r08's DEF
with its views' SPEF scaled by 1.12 and 0.88; the sign-off rows of r08 are
from its own record. The last column is ``make fill-effect`` on r10's build.

Divided front ends, cell by cell
--------------------------------

From ``build/clock_tree/paths_func_lo_slow.txt`` (``make clock-tree``,
``func_lo``, slow corner; each cell line gives fanout, load in pF, slew,
delay and arrival in ns, each input-pin line the wire's delay)::

  memory tree to u_wbuf/u_ram0/u_macro/B_CLK
       1    0.007    0.026    0.005    0.005 ^ clk_mem (in)
       5    0.031    0.121    0.234    0.238 ^ u_clock/u_mem_test_mux/u_cell/X (sg13g2_mux2_2)
                     0.121    0.001    0.239 ^ u_clock/mem_div_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       2    0.009    0.087    0.388    0.627 ^ u_clock/mem_div_q$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2    0.010    0.061    0.210    0.837 ^ u_clock/u_mem_d2_mux/u_cell/X (sg13g2_mux2_2)
       1    0.014    0.104    0.205    1.042 ^ u_clock/u_mem_slow_gate/u_cell/GCLK (sg13g2_slgcp_1)
       1    0.024    0.101    0.258    1.300 ^ u_clock/u_mem_rate_mux/u_cell/X (sg13g2_mux2_2)
       1    0.108    0.063    0.167    1.468 ^ clkbuf_0__00569_/X (sg13g2_buf_16)
       4    0.188    0.092    0.172    1.646 ^ clkbuf_2_0__f__00569_/X (sg13g2_buf_16)
                     0.092    0.006    1.652 ^ clkbuf_leaf_0__00569_/A (sg13g2_buf_16)
       7    0.361    0.162    0.231    1.883 ^ clkbuf_leaf_0__00569_/X (sg13g2_buf_16)
                     0.167    0.022    1.905 ^ clkbuf_4_0_0__00569_/A (sg13g2_buf_8)
       7    0.214    0.179    0.299    2.204 ^ clkbuf_4_0_0__00569_/X (sg13g2_buf_8)
       5    0.037    0.133    0.264    2.475 ^ clkbuf_5_1__f__00569_/X (sg13g2_buf_2)
       1    0.013    0.060    0.181    2.657 ^ clkbuf_leaf_19__00569_/X (sg13g2_buf_2)
                     0.079    0.000    2.657 ^ u_wbuf/u_ram0/u_macro/B_CLK

  core tree to u_wbuf/u_ram0/u_macro/A_CLK
       2    0.013    0.030    0.008    0.008 ^ clk_core (in)
       5    0.030    0.202    0.277    0.285 ^ u_clock/u_core_test_mux/u_cell/X (sg13g2_mux2_1)
       2    0.012    0.104    0.440    0.725 ^ u_clock/core_div_q$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2    0.010    0.064    0.219    0.945 ^ u_clock/u_core_d2_mux/u_cell/X (sg13g2_mux2_2)
       1    0.003    0.043    0.152    1.097 ^ u_clock/u_core_slow_gate/u_cell/GCLK (sg13g2_slgcp_1)
       1    0.023    0.098    0.221    1.318 ^ u_clock/u_core_rate_mux/u_cell/X (sg13g2_mux2_2)

Wires in the front end now cost 1 ps or less. Each divided leg is five cells
of 0.15 to 0.44 ns, the divider's clock-to-output the largest. The core test
mux stayed a mux2_1 with a 0.2 ns slew into the divider, 43 ps slower than the
memory side's mux2_2; sizing it up is the next step for the core leg.

The memory trunk reaches the SRAM columns at (``func_lo``, slow, from the
root ``clkbuf_0__00569_`` at 1.468 ns)::

  west column (u_wbuf, B_CLK)  ram0 2.657  ram1 2.636  ram2 2.625  ram3 2.644 ns
  east column (u_rbuf, A_CLK)  ram0 2.600  ram1 2.602  ram2 2.573  ram3 2.570 ns

and the core trunk (root ``clkbuf_0__00620_`` at 1.482 ns)::

  west column (u_wbuf, A_CLK)  ram0 2.505  ram1 2.489  ram2 2.535  ram3 2.533 ns
  east column (u_rbuf, B_CLK)  ram0 2.512  ram1 2.500  ram2 2.477  ram3 2.462 ns

Both trees have six buffers from the root to an SRAM clock pin, as to a
register. The heaviest trunk net is ``clkbuf_leaf_0__00569_`` (0.361 pF,
seven loads), and the buf_8 after it is the slowest stage of the memory trunk
(0.299 ns).

Worst paths
-----------

From ``make closure-report`` (``build/closure/closure.txt``) on this run's
reports. Setup at the slow corner, hold at the fast one.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack
     - start, end
     - dominant stage
     - next step
   * - ``func_hi`` setup
     - +0.734, +1.750, +1.823 ns
     - SRAM ``u_rbuf/u_ram0`` B_DOUT to ``u_rbuf/capture[0][9]``;
       ``scan_lockup_7_3`` to ``mem_div_q`` SCD; ``u_sched/cmd_addr[5]`` to
       ``cmd_addr[2]``
     - SRAM clock-to-output 6.93 ns (89%); clock skew 1.76 ns (the divider
       is clocked ahead of the tree); scheduler logic 7.0 ns in 24 stages
     - capture registers on a later clock branch (useful skew) or nearer the
       SRAM pins; none needed for the lockup path; restructure the
       address-compare logic
   * - ``func_hi`` hold
     - +0.103, +0.103, +0.112 ns
     - ``u_mem_src_rstsync/sync_stage2`` to ``mem_slow_sync_stage1`` and
       ``mem_slow_enable`` RESET_B (removal); ``phy_rdata[2]`` to
       ``u_phy_if/read_word[2]``
     - clock skew 0.22 ns (the rate registers sit on the divided leg); skew
       0.08 ns
     - none needed
   * - ``func_lo`` setup
     - +2.486, +2.833, +2.834 ns
     - ``ahb_hwdata[1]`` to ``u_ahb/geometry_legal_q``; ``out_clk_en`` and
       ``in_clk_en`` outputs
     - input delay 9.2 ns (65%); output delays 3.8 and 3.3 ns
     - none needed (port budgets of the specification)
   * - ``func_lo`` hold
     - +0.051, +0.071, +0.075 ns
     - ``core_fast_sync_stage1`` to ``u_ingress/core_run`` SCD;
       ``core_fast_enable`` to ``u_egress/underrun_gray[3]`` SCD;
       ``phy_clk_en`` to ``u_phy_if/phy_wdata[56]`` SCD
     - clock skew 0.30, 0.27, 0.39 ns: scan paths from registers clocked at
       the front end into the divided tree
     - a delay cell at each SCD, or chain order that keeps the front-end
       registers apart from the tree's registers
   * - ``scan_shift`` setup
     - +15.84, +16.09, +17.80 ns
     - lockups into ``mem_div_q`` and ``core_div_q`` SCD; ``scan_lockup_1_2``
       to ``corrected_count[5]``
     - clock skew 1.78 and 1.66 ns; clock uncertainty
     - none needed
   * - ``scan_shift`` hold
     - +0.062, +0.067, +0.097 ns
     - ``scan_in[1]`` to ``u_ingress/segment[4]`` SCD; ``in_tdata[29]`` to
       ``wb_wr_data[29]``; ``hresetn`` to ``u_ahb_rstsync`` RESET_B (removal)
     - clock skew 0.15, 0.16, 0.07 ns against the tester's reference register
     - none needed; a later port reference would shift all three

Hold cells by endpoint
----------------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - pins behind them
   * - SRAM inputs (data in 709, address 301, controls 26)
     - 1,036
     - 411
   * - crossings (reset synchronizers 9, synchronizer first stages 7)
     - 16
     - 16
   * - scan data inputs
     - 7
     - 14
   * - other (``u_phy_if/read_word`` 111, PHY output ports 96,
       ``u_ingress/wb_wr_data`` 31, gates and single registers 22)
     - 260
     - 232
   * - total (838 ``dlygate4sd3``, 211 other delay cells, 270 buffers)
     - 1,319
     -

DR-5 foresaw about 900, two per active SRAM input. The SRAM inputs take
1,036, three or more per pin at 410 of 411 pins, because the SRAM inputs'
hold of about 1 ns at the slow corner is repaired with 0.4 ns of extra hold
uncertainty on the SRAM clock pins, which takes three ``dlygate4sd3`` where
two were foreseen. 260 more sit on port paths (``phy_rdata`` into
``read_word``, the PHY outputs, ``in_tdata`` into ``wb_wr_data``) that the
port budgets make tight at the fast corner.

Fill and density
----------------

``scripts/fill.py`` drew, in 125 s (``build/layout/fill.log``)::

  fill: Activ     drawn  38.47%  fill   2.36%  total  40.83%     5001 shapes
  fill: Metal1    drawn  38.49%  fill   3.26%  total  41.75%    21740 shapes
  fill: Metal2    drawn  18.64%  fill  20.61%  total  39.25%   101770 shapes
  fill: Metal3    drawn  21.54%  fill  20.37%  total  41.91%    90447 shapes
  fill: Metal4    drawn  20.82%  fill  21.84%  total  42.66%   100241 shapes
  fill: Metal5    drawn  10.44%  fill  32.03%  total  42.47%   116414 shapes
  fill: TopMetal1 drawn  13.71%  fill  21.33%  total  35.05%    13675 shapes

The kit's density deck, run by hand on this run's GDS (``klayout -b -r
density.drc``, 3 threads), gives one marker, TM2.c, and these global
densities::

  Activ      40.87%  [35 to 55]       Metal4     42.66%  [35 to 60]
  GatPoly    25.46%  [15 or more]     Metal5     42.47%  [35 to 60]
  Metal1     41.78%  [35 to 60]       TopMetal1  35.05%  [25 to 70]
  Metal2     39.25%  [35 to 60]       TopMetal2   0.00%  [25 to 70]  fail, the chip's layer
  Metal3     41.91%  [35 to 60]

No 800 um window misses (AFil.g2/g3, M1Fil.h/k to M5Fil.h/k). The only rule
that fails is TopMetal2's, which the block may not draw, so density stays out
of the main sign-off configuration. ``make density`` runs sign-off's DRC with the density rules
(``signoff/density.toml``) on this build: it fails on TM2.c alone
(``r11_clean_checkout.rst``).

The fill's effect
-----------------

Sign-off extracts the database, which holds no fill, so neither its timing
nor the views see the fill. ``make fill-effect`` reads the fill back as one
grounded net, the worst case for floating fill, into a copy of the routed
database and extracts it with sign-off's rules and scaling: wire capacitance
+11.1% over every net, +17.2% over the 1,258 clock nets. The three worst
paths of each mode, compared by rank (``build/fill_effect/summary.txt``)::

  mode       corner kind    without       with   change  endpoint
  func_hi    slow  setup      0.721      0.708   -0.014  u_rbuf/capture[0][1]$_DFF_P_/D
  func_hi    fast  hold      0.104      0.092   -0.012  u_clock/out_clk_en$_DFF_PP0_/SCD
  func_lo    slow  setup      2.436      2.411   -0.025  u_ahb/geometry_legal_q$_DFFE_PP0P_/D
  func_lo    slow  setup      2.807      2.539   -0.268  in_clk_en
  func_lo    fast  hold      0.092      0.108   +0.016  u_phy_if/read_word[16]$_DFF_P_/D
  scan_shift slow  setup     15.875     15.765   -0.110  u_clock/mem_div_q$_DFF_P_/SCD
  scan_shift fast  hold      0.057      0.049   -0.008  u_ingress/wb_wr_data[29]$_DFFE_PP_/D

These sessions time each corner alone from the views' SPEF, so their
figures differ from sign-off's by a few picoseconds. With the grounded fill
every limit still holds: insertion 2.862 ns, skew 0.510 ns, tree stage
1.554 ns against 1.6, setup +0.708 ns, hold +0.049 ns. A floating fill
couples less; that was not measured.

What was not checked
--------------------

Sign-off's DRC and LVS ran on the filled GDS; its parasitics and timing did
not see the fill. The fill's effect is an estimate with grounded fill, by
rank of path. The clock-tree check does not measure early-arrival skew, fall
edges or clock-gate loads. The fill on TopMetal2 and the chip's own grid
drop are left to the chip.

.. image:: r10_filled.png
   :width: 800

The filled GDS of r10 (``scripts/gds_picture.py``).
