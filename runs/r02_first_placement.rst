r02: first placement at QUEUE_DEPTH 24
======================================

``make place`` at commit 964e520: synthesis, floorplan, scan swap, power grid,
global placement, scan stitching and detailed placement, then timing of the
placed design in ``func_hi`` and ``func_lo`` (``build/timing/``).

Floorplan. The outline follows from the synthesized area at 53% utilization
with scan flip-flops in:

::

  floorplan: standard cells 385446 um2 (scan flops add 55042)
  floorplan: macros 1205201 um2
  floorplan: core needed (385446 + 1205201) / 0.53 = 3001220 um2
  floorplan: core 324 rows x 5105 sites = 2450.40 x 1224.72 um
  floorplan: utilization 53.00 %

The write-buffer SRAMs stand in the west column and the read-buffer SRAMs in
the east column, each pair facing a shared 90.19 um channel. Scan stitching
made eight chains of 474 flip-flops with four lockup latches, and a
``scan_en`` tree of 584 buffers in three levels.

Timing with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - ``func_hi`` WNS
     - ``func_lo`` WNS
   * - ``clk_core``
     - +0.841 ns
     - +2.758 ns
   * - ``clk_mem``
     - +2.438 ns
     - +4.117 ns
   * - ``hclk``
     - +2.220 ns
     - +2.220 ns
   * - ``clk_core_d2``
     - +2.247 ns
     - +5.393 ns
   * - ``clk_mem_d2``
     - +3.444 ns
     - +8.444 ns

The worst path in ``func_hi`` is the read-buffer SRAM's clock-to-output into
its capture register, which has no logic between them:

::

  u_rbuf/u_ram3/u_macro/B_DOUT[31]   6.91   data arrival time
  clock uncertainty                 -0.25
  library setup time                -0.33   (sg13g2_sdfrbpq_1)
                                     0.84   slack (MET)

This is the budget of the specification's SRAM path section. The clock tree
will spend part of the 0.84 ns as skew between the SRAM clock pin and the
capture register, so those two sinks must be balanced. In ``func_lo`` the
worst paths are the ``*_clk_en`` outputs, which keep the pad-clock budget.

What was not checked: hold (ideal clocks), routing and congestion, IR drop.
The target of this stage, no worse than -5% of each period, is met in both
modes.
