r19: hclk's front end in scan_shift, the scan_shift model arcs, and density on release 1.2
==========================================================================================

Release 1.2 (run r18) missed two project checks. The ``hclk`` front-end stage
in ``scan_shift`` at the slow corner was 1.601 ns against DR-12's 1.4 ns, and
six ``ahb_hrdata`` output arcs of the ``scan_shift`` slow model lay 5.2 to
6.6 ps above the routed value, against a 5 ps tolerance. This record holds the
attempt that closed the first, the diagnosis of the second, and the density
decks on release 1.2's GDS.

hclk front end (commit 0b3446e)
-------------------------------

Arrivals along the ``scan_clk`` branch to the ``hclk`` test mux on release
1.2's routed database, ``scan_shift``, slow corner, extracted parasitics:

.. list-table::
   :header-rows: 1

   * - point
     - arrival
   * - ``clkbuf_0_scan_clk`` (root, sg13g2_buf_16)
     - 0.112 ns
   * - ``clkbuf_leaf_0_scan_clk`` (sg13g2_buf_2; drives the core and memory
       test muxes and the chain)
     - 0.291 ns
   * - eight single buffers of the chain, 0.10 to 0.15 ns each
     - 1.373 ns
   * - ``u_clock/u_ahb_test_mux`` output
     - 1.601 ns

The builder's root and first buffer add a stage to every ``scan_shift``
insertion and balance nothing, since the three test muxes stand a few microns
apart. The existing bypass of such buffers in ``flow/cts.tcl`` did not take
them because they also drive the chain. The bypass now takes any buffer on a
clock port whose loads all end in the clock unit, except one that heads a
chain of two or more single buffers, which is the ``hclk`` balancing delay.
A second step cuts the chain back from the test mux while the mux output lies
beyond 1.3 ns at placement; on this database it needs no cut (1.215 ns at
placement). With the target at 1.0 ns in a scratch copy of the stage, it cut
two buffers and reached 0.950 ns.

Each attempt below was routed and filled, then went through the clock-tree
check on extracted parasitics (``make clock-tree``, every mode at both
corners), the fill-effect run (``make fill-effect``, the same check with the
fill extracted), sign-off's power check in each configuration (``signoff run
<config> --only power``), the model comparison and the exit runs. Attempt 2
added the constraints' ungated ``hclk`` reference (commit 1c7ce54), which
moves the tree builder's and the repair's inputs; attempt 3 added the global
route change described below (commit 00b484e). The trial between them is not
an attempt: it only reordered the legalization in the tree stage and was
judged on the clock-tree check alone.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - limit
     - release 1.2 (r18)
     - attempt 1 (0b3446e)
     - attempt 2 (+1c7ce54)
     - trial (legalize first)
     - attempt 3 (00b484e)
   * - ``final.odb`` MD5
     -
     - fd645b18…
     - f28616f5…
     - 67691335…
     - 59911b41…
     - 49e1e673…
   * - ``hclk`` front end, ``scan_shift``
     - 1.4 ns
     - 1.601 ns
     - 1.278 (fill 1.284) ns
     - 1.283 (fill 1.290) ns
     - 1.289 ns
     - 1.287 (fill 1.293) ns
   * - core and memory front end, ``scan_shift``
     - 1.4 ns
     - 1.094 / 1.096 ns
     - 0.760 / 0.762 ns
     - 0.775 / 0.778 ns
     - 0.768 / 0.770 ns
     - 0.771 / 0.784 ns
   * - worst tree stage (core)
     - 1.6 ns
     - 1.463 ns
     - 1.515 (fill 1.589) ns
     - 1.531 (fill **1.614**) ns
     - 1.551 ns
     - 1.476 (fill 1.563) ns
   * - ``scan_clk`` insertion, skew
     - 3.0 ns, 0.6 ns
     - 2.557, 0.239 ns
     - 2.275, 0.299 ns
     - 2.306, 0.315 ns
     - 2.320, 0.332 ns
     - 2.247, 0.245 ns (fill 2.339, 0.265)
   * - worst insertion (``clk_core_d2``, ``func_lo``)
     - 3.0 ns
     - 2.820 ns
     - 2.844 (fill 2.924) ns
     - 2.840 (fill 2.926) ns
     - 2.893 ns
     - 2.791 (fill 2.883) ns
   * - ``func_hi`` / ``func_lo`` power
     - 33.865 / 16.932 mW
     - 31.205 / 16.392 mW
     - 31.126 / 16.326 mW
     - 31.138 / 16.342 mW
     - not run
     - 31.122 / 16.320 mW
   * - largest ``scan_shift`` slow output arc difference
     - 5 ps
     - +6.6 ps
     - +4.6 ps
     - +3.5 ps
     - not run
     - +3.5 ps

Attempt 1 closed the front end with every figure within its limit, with and
without the fill. ``hclk``'s functional insertion stays within 0.01 ns of
release 1.2's (1.178 ns in attempt 1 and 1.194 ns in attempt 3, against
1.187 ns at the slow corner), so the chip's balance of ``hclk`` is as in
release 1.2.

Attempt 2 kept the front end but took the core tree stage to 1.614 ns with the
fill, over the 1.6 ns that DR-12 gives the tree with the fill's reserve. The
tree builder's own result is the same in every attempt and in r18 (latency
726.9 to 2212.7 ps). The growth sat on one trunk net of the core tree,
``clknet_leaf_0__00620_``, from a buffer in the channel above write-buffer
SRAM 1 to a buffer and a clock gate in the channel below it. In r18 it
crossed the SRAM on TopMetal1 at x = 395 um, 481 um of wire; in attempt 2 it
crossed at the SRAM's west end, x = 120 um, 716 um of wire, and in the trial
928 um. Global routing reported vertical congestion of one or two tracks per
cell on TopMetal1 over the SRAM columns, with the trunk nets among the
sources, so the crossing depended on which nets won those few tracks.
The 0.15 capacity adjustment on TopMetal1 takes one of two tracks there.
Attempt 3 routes with the full TopMetal1 capacity; the same net takes 482 um,
the detailed route ends with no violation, and the core tree stage is
1.476 ns, 1.563 ns with the fill. Attempt 3 is release 1.3's layout.

scan_shift model arcs
---------------------

The comparison evaluates the model at the port's own capacitance plus the
SDC's 0.02 pF, and the model's tables hold the timer's values exactly at their
index points. The model generator keeps only some of the load points for
each arc, so the value at the SDC's load is interpolated between the port's
own capacitance and the next kept point. For ``ahb_hrdata[1]`` on release
1.2's database the fall table of the ``scan_clk`` arc keeps 0.0092, 0.039,
0.18 and 0.3 pF; the model gives 5.0713 ns at 0.0292 pF (5.3249 ns with the
late derate) against the timer's 5.3184 ns, 6.6 ps apart. The same path on
attempt 1's database is 0.40 ns shorter in its clock path, the port net
carries 0.0114 pF, and the difference is 1.9 ps. The six arcs of r18 all fall
within 0.3 to 1.9 ps on attempt 1's database. The largest output difference of
the ``scan_shift`` slow model is now +4.6 ps (``in_clk_en``), and
``make model-compare`` passes on all six models.

The cause lies in the model generator's reduced load axis, which the flow
does not control: the generator has no option for its index points. The
difference therefore depends on each port net's capacitance and each arc's
curve, and a later layout can take an arc past 5 ps again with no error in
the model's values at its index points. This is listed as a weakness of the
comparison's margin, not fixed.

Density decks on release 1.2
----------------------------

Release 1.2's filled GDS (``final.odb`` fd645b18…) through sign-off's DRC
with the density rules (``signoff/density.toml``, ``--only drc -j 4``,
2,340 s)::

  FAIL  drc          3 of 4 items passed, 2340 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1235.28, 623.70) in uvite_ctc

Every rule but TM2.c passes, as in releases 1.0 and 1.1; the block draws no
TopMetal2, which the chip fills over it. Global densities from the deck's log:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1 (r17)
     - release 1.2 (r19)
     - rule
   * - Activ
     - 40.87%
     - 40.90%
     - 35 to 55%
   * - GatPoly
     - 25.46%
     - 25.55%
     - at least 15%
   * - Metal1
     - 41.78%
     - 41.83%
     - 35 to 60%
   * - Metal2
     - 39.25%
     - 39.55%
     - 35 to 60%
   * - Metal3
     - 41.92%
     - 41.81%
     - 35 to 60%
   * - Metal4
     - 42.65%
     - 43.02%
     - 35 to 60%
   * - Metal5
     - 42.47%
     - 42.62%
     - 35 to 60%
   * - TopMetal1
     - 35.05%
     - 34.82%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70% (TM2.c, left to the chip)
