Uvite-CTC integration notes
===========================

Uvite-CTC is placed in the payload chip as a hard block of 2,470.56 x
1,247.40 um, between the range compressor (west), the azimuth processor
(east), the SDRAM PHY (south) and the AHB-Lite bus and clock pads (north).
These notes give what the chip must provide and what it can rely on. The ports
and registers are specified in the Uvite-CTC interface document, and the views
in the Uvite-CTC hand-off views document.

A table whose title names a database is copied unchanged from
``build/integration/figures.rst``, which ``make integration-figures`` writes
from the routed database, its views, the scan stitching and a sign-off report
(the target is defined in ``scripts/integration.mk``). The tables are refreshed
on a later database by running the target again and copying them over. The
tables below come from release 1.7's run r29, ``SIGNOFF_RECORD=1 make
signoff`` on a clean checkout of commit 0893922 (``runs/r29_release17.rst``).
Release 1.4 is not signed off (Release 1.4); release 1.3's tables are in that
release's commit e0ccbdc.
Every other figure names the run that made it.

Release 1.7
-----------

Release 1.7 mends a functional fault of release 1.6's run enable in the RTL
(Uvite-CTC design review, F-3) and is laid out anew with release 1.6's flow,
in which the spare flip-flops keep their places from detailed placement on.
The floorplan places the pins from the same list, so pins, pin order and
outline are release 1.6's. For the chip, against release 1.6, it changes the
following:

- ENABLE cleared, set and cleared again inside one frame stops the west port
  at that frame's end, and no sample of the next frame is taken (release 1.6
  took the whole next frame). ``hresetn`` in place of the last clear does the
  same. A set written while the core domain still holds such a start waits
  in the register file until the domain has taken it at the frame end, so
  the west port then restarts with the next line start.
- After ``hresetn`` the *cfg* registers take their reset values once the run
  enable and both domains' acknowledges are low, that is, once both domains
  have seen ENABLE fall and taken every start before it. STATUS.IDLE stays
  low until then, as in release 1.6.
- The insertion delays at the slow corner move with the new layout (run r29
  against r28): ``clk_core`` 2.177 and ``clk_mem`` 2.066 ns in ``func_hi``,
  the divided clocks 2.683 and 2.673 ns in ``func_lo``, ``hclk`` 1.181 ns
  and ``scan_clk`` 2.210 ns.

Release 1.6
-----------

Release 1.6 mends two functional faults of release 1.5 in the RTL (Uvite-CTC
design review, F-1 and F-2) and is laid out anew with the flow of release
1.5 and wider leaf clusters in the clock trees. The floorplan places the
pins from the same list, so pins, pin order and outline are release 1.5's.
For the chip, against release 1.5, it changes the following:

- Every SDRAM timing parameter holds at the pins across a switch from half
  to full rate. From a start that takes full rate until three full-rate
  cycles after the switch, about 140 ns, the block issues no command that
  those parameters guard, and the memory clock switches two memory-domain
  cycles later after such a start than before.
- ``hresetn`` no longer cuts a start short. A start under way when it falls
  is taken by both domains with the values written before it, and the
  datapath then stops at a frame end. The *cfg* registers take their reset
  values only once no start is under way, and STATUS.IDLE stays low until
  then.
- The insertion delays at the slow corner move with the new trees (run r28
  against r25): ``clk_core`` 2.223 and ``clk_mem`` 2.054 ns in ``func_hi``,
  the divided clocks 2.781 and 2.708 ns in ``func_lo``, ``hclk`` 1.100 ns
  and ``scan_clk`` 2.253 ns.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.3's design with spare cells in its
base layers, as release 1.4 has, placed anew (Spare cells and metal-only
fixes, below). The RTL is unchanged, so the behaviour at the ports is the
same cycle for cycle. For the chip, against release 1.3, it changes the
following:

- The abstract keeps the die, every pin's place, layer and shape, the pin
  order and the obstructions of release 1.3; only antenna attributes differ.
- The block holds 33 groups of spare gates and 34 spare flip-flops (564 cells
  with their ties, 7,383 um2), listed in ``doc/spare_cells.csv``. The
  flip-flops stand among registers of their own clock and are on the scan
  chains, which hold 480 flip-flops each.
- The clock-enable outputs ``in_clk_en``, ``out_clk_en`` and ``phy_clk_en``
  are launched on branches of their own. In ``func_hi`` their registers are
  clocked 0.18 to 0.33 ns ahead of the mean arrival of their clock's
  registers at the slow corner (run r25), where release 1.3 clocked them
  0.03 to 0.06 ns after the mean leaf arrival (run r20). Their output
  budgets still count from the block's reference register (interface
  document, Clocks and resets), so the chip's hold check on these ports sees
  up to 0.33 ns less delay.
- The insertion delays at the slow corner move by the new trees (run r25
  against r20): ``hclk`` 1.085 ns against 1.194 ns in the functional modes,
  ``clk_core`` 2.309 against 2.219 ns and ``clk_mem`` 2.245 against
  2.177 ns in ``func_hi``, the divided clocks 2.760 and 2.827 ns against
  2.791 and 2.715 ns in ``func_lo``, and ``scan_clk`` 2.327 against
  2.247 ns. The chip balances ``hclk`` and ``scan_clk`` against the new
  figures.
- The port constraints never take a spare flip-flop as a reference register.
  The hand-off views document lists each reference against sign-off's choice
  (Constraints).
- The metal fill keeps a wider space from the clock wires (Fill and density),
  and the trees keep a reserve of 35 ps below DR-12's stages and the
  insertion limit with the fill for a later metal-only fix.

Release 1.4
-----------

Release 1.4 is a new layout of release 1.3's design with spare cells in its
base layers (Spare cells and metal-only fixes, below). The RTL is unchanged,
so the behaviour at the ports is the same cycle for cycle. Release 1.4 is not
signed off (README, Status): one sign-off item and DR-12's core tree with the
fill counted miss their limits, so the chip keeps release 1.3 until a later
release closes them. For the chip it would change the following:

- The abstract keeps the die, every pin's place, layer and shape, the pin
  order and the obstructions of release 1.3; only antenna attributes differ.
- The block holds 33 groups of spare cells (539 cells, 7,940 um2), listed
  in ``doc/spare_cells.csv`` of commit 403ced6. The 47 spare flip-flops are on the scan
  chains, which hold 481 to 483 flip-flops each.
- The insertion delays at the slow corner move by the new trees (run r22
  against r20): ``hclk`` 1.208 ns against 1.194 ns in the functional modes,
  ``clk_core`` 2.269 against 2.219 ns and ``clk_mem`` 2.117 against 2.177 ns
  in ``func_hi``, the divided clocks 2.969 and 2.858 ns against 2.791 and
  2.715 ns in ``func_lo``, and ``scan_clk`` 2.294 against 2.247 ns. The chip
  balances ``hclk`` and ``scan_clk`` against the new figures.
- The port constraints name the registers that the new layout puts nearest
  the mean clock arrival; a spare flip-flop can be one of them. The hand-off
  views document lists each against sign-off's choice (Constraints).
- Power on the workload is 31.2 mW in ``func_hi`` and 16.3 mW in ``func_lo``
  (run r22), within the budgets of release 1.2.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's design, and the chip can take it
in place of release 1.2. The RTL is unchanged, so the behaviour at the ports
is the same cycle for cycle. For the chip it changes the following:

- The abstract keeps the die, every pin's place, layer and shape, the pin
  order and the obstructions of release 1.2; only antenna attributes differ.
- ``hclk``'s insertion in the functional modes stays within 0.01 ns of
  release 1.2's (1.194 ns against 1.187 ns, slow corner), and the other
  functional clocks move by the new routing only, within the limits of the
  tables below. The chip balances ``hclk`` against the block's reference
  register as before.
- The port constraints take ``hclk``'s reference among the registers whose
  clock passes no clock gate (``u_ahb/edac_capture[22]`` in the views),
  since a gated register may see no clock for long spells. The timing models
  are written from the new database.
- In ``scan_shift`` the builder's shared buffers ahead of the test muxes are
  gone, so ``scan_clk``'s insertion is about 0.3 ns shorter than in release
  1.2 (2.247 ns against 2.557 ns at the slow corner). The chip's scan clock
  must be balanced against the new figure.
- Power on the workload is 31.1 mW in ``func_hi`` and 16.3 mW in ``func_lo``
  (run r20), within the budgets of release 1.2.
- The scan chains are stitched anew, as in every layout, in the order that
  the chains file of the release gives.

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's design, and the chip can take it
in place of release 1.1. For the chip it changes the following:

- Power is given per mode, at the typical corner on the workload: 31.2 mW in
  ``func_hi`` on the full-rate frames and 16.4 mW in ``func_lo`` on the
  half-rate frames (run r18), against release 1.1's 33.9 and 17.7 mW
  (run r16). The chip's budget for the block in ``func_lo`` is half of
  ``func_hi``'s (Uvite-CTC specification, Power).
- Register banks that load on some cycles only are clock-gated, with
  ``scan_en`` as the gates' test enable, as the existing gates were. The
  behaviour at the ports is unchanged cycle for cycle.
- The six timing models are written from the new database, and the port
  constraints refer to the registers that the new layout puts nearest the
  mean clock arrival. Its run r18 regenerated the tables of these notes in
  its build, but they were not copied over, so the notes kept release 1.0's
  tables until release 1.3.
- The abstract keeps the die, every pin's place, layer and shape, the pin
  order and the obstructions of release 1.1; only antenna attributes differ.
  The scan chains are stitched anew: 475 or 476 flip-flops each, in an order
  that the chains file of the release gives.

Release 1.1
-----------

Release 1.1 is an ECO on the routed database of release 1.0, and is the
release that the chip takes from now on. For the chip it changes the
following, and nothing else:

- ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while ``hresetn`` is low,
  and a transfer started before the register file has left reset waits in its
  data phase (Resets, and the Uvite-CTC interface document, Resets).
- ``hresetn`` must be released synchronously to ``hclk``, within the north
  input budget (Resets). Release 1.0 takes any release.
- The timing models give ``hresetn`` setup and hold arcs against ``hclk``, and
  chain 7 holds 482 flip-flops (Scan test). The abstract keeps its size, pins
  and obstructions, and only the antenna attributes of 12 north pins differ
  (Uvite-CTC hand-off views document, Release 1.1).

The die, the pins and their order, the supply grid, the clock ports and the
port budgets are those of release 1.0. Release 1.1's sign-off run (r15, in
``runs/``) gives its own figures, each within the same limits.

Abstract and routing over the block
-----------------------------------

The abstract blocks every layer that the block uses, Metal1 to TopMetal1, over
the whole die. The chip routes nothing through the block on those layers, and
only TopMetal2 passes over it. The block's timing was closed with nothing above
TopMetal1 but the chip's TopMetal2 grid, so chip wires through gaps between
the block's own shapes would add coupling that its timing does not include.

The signal pins lie at the die edge, on Metal2 on the top and bottom edges and
on Metal3 on the left and right edges. Their order and positions are listed in
the pin-order view. The supply pins ``VDD`` and ``VSS`` are the TopMetal1
stripes described under Supply.

.. list-table:: Abstract (database at commit 0893922; views/uvite_ctc.lef)
   :header-rows: 1

   * - layer
     - kind
     - extent (um) or count
   * - Metal1
     - blockage
     - 0 0 2470.56 1247.4
   * - Metal2
     - blockage
     - 0 0 2470.56 1247.4
   * - Metal3
     - blockage
     - 0 0 2470.56 1247.4
   * - Metal4
     - blockage
     - 0 0 2470.56 1247.4
   * - Metal5
     - blockage
     - 0 0 2470.56 1247.4
   * - TopMetal1
     - blockage
     - 0 0 2470.56 1247.4
   * - TopMetal1
     - VDD pin
     - 32 rectangles
   * - TopMetal1
     - VSS pin
     - 33 rectangles



Supply
------

The block's supply pins are vertical TopMetal1 stripes across the whole core
height. Metal1 rails are tied straight to them, and the SRAMs' Metal4 supply
pins reach them through Metal5 straps of 2.0 um at a 20 um pitch.

.. list-table:: TopMetal1 supply stripes in um (database at commit 0893922; special nets of layout/final.def)
   :header-rows: 1

   * - net
     - stripes
     - width
     - pitch
     - first centre x
     - last centre x
     - y extent
   * - VDD
     - 32
     - 2.200
     - 75.600
     - 61.480
     - 2405.080
     - 11.120 to 1236.280
   * - VSS
     - 33
     - 2.200
     - 75.600
     - 23.680
     - 2442.880
     - 10.710 to 1236.690

.. list-table:: Centre x of each TopMetal1 stripe in um (database at commit 0893922; layout/final.def)
   :header-rows: 1
   :widths: 10 90

   * - net
     - centres
   * - VDD
     - 61.480, 137.080, 212.680, 288.280, 363.880, 439.480, 515.080, 590.680, 666.280, 741.880, 817.480, 893.080, 968.680, 1044.280, 1119.880, 1195.480, 1271.080, 1346.680, 1422.280, 1497.880, 1573.480, 1649.080, 1724.680, 1800.280, 1875.880, 1951.480, 2027.080, 2102.680, 2178.280, 2253.880, 2329.480, 2405.080
   * - VSS
     - 23.680, 99.280, 174.880, 250.480, 326.080, 401.680, 477.280, 552.880, 628.480, 704.080, 779.680, 855.280, 930.880, 1006.480, 1082.080, 1157.680, 1233.280, 1308.880, 1384.480, 1460.080, 1535.680, 1611.280, 1686.880, 1762.480, 1838.080, 1913.680, 1989.280, 2064.880, 2140.480, 2216.080, 2291.680, 2367.280, 2442.880

The chip's TopMetal2 grid crosses the block with horizontal ``VDD`` and
``VSS`` straps, and a macro grid on this instance, which draws no stripes of
its own, joins each strap to the TopMetal1 stripes of its net with TopVia2 at
every crossing. The
block draws nothing on TopMetal2, so the chip's straps and TopMetal2 fill
together must bring that layer to the kit's minimum density of 25% over the
block (rule TM2.c).

.. list-table:: TopMetal2 over the block (database at commit 0893922; layout/final.def)
   :header-rows: 1

   * - item
     - value
   * - TopMetal2 shapes of the block's supply nets
     - 0
   * - die
     - 2470.560 x 1247.400 um, 3,081,776.5 um2
   * - TopMetal2 the chip must draw over the die, 25% (TM2.c)
     - 770,444.1 um2 or more

The static IR drop below is the block's own share of the 3% limit per rail. It
is computed with the TopMetal1 stripes themselves as ideal sources, as the note
in the table says. The drop of the chip's grid down to TopVia2, and along each
TopMetal1 stripe between the chip's TopMetal2 crossings, is not included and
must be budgeted by the chip on top of the block's figure. The power is that of
the sign-off workload in ``func_hi`` at the typical corner (1.2 V, 25 C), from
the sign-off report of the release run r20, which passed every check.

.. list-table:: Static IR drop and power (database at commit 0893922; sign-off report signoff/full/report.json)
   :header-rows: 1
   :widths: 25 60 15

   * - figure
     - value
     - check
   * - ``ir_drop_pct``
     - 0.0995
     - pass
   * - ``ir_drop_mv``
     - 1.194
     - pass
   * - ``ir drop/VDD``
     - 0.082167 % (at most 3), 0.986 mV at rebuffer8391 (52.91, 604.468)
     - pass
   * - ``ir drop/VSS``
     - 0.0995 % (at most 3), 1.19 mV at rebuffer2924 (2371.16, 563.007)
     - pass
   * - ``ir note``
     - static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 33 pin shapes on TopMetal1
     -
   * - ``power_mw``
     - 31.599
     - pass
   * - ``internal_power_mw``
     - 27.270
     - pass
   * - ``switching_power_mw``
     - 4.247
     - pass
   * - ``leakage_power_mw``
     - 0.082
     - pass
   * - ``clock_power_mw``
     - 4.777
     - pass
   * - ``sequential_power_mw``
     - 8.664
     - pass
   * - ``combinational_power_mw``
     - 1.934
     - pass
   * - ``macro_power_mw``
     - 16.225
     - pass
   * - ``power total``
     - 31.6 mW on the run test=workload, mode func_hi, corner typ_1p20V_25C
     - pass
   * - ``power note``
     - activity comes from a run without cell delays, so glitch power is left out
     -
   * - ``power note``
     - activity is counted from 36000 to 151000 ns of the run's 679385
     -
   * - run verdict
     - PASS (uvite_ctc; not passed: none)
     -

Fill and density
----------------

The block's GDS holds its own fill on Activ, Metal1 to Metal5 and TopMetal1
(datatype 22), because the abstract keeps the chip's fill out of the die.
Nothing is drawn on TopMetal2. The kit's density decks (``make density``)
pass every rule but TM2.c on the filled GDS of release 1.3, as on those of
releases 1.0, 1.1 and 1.2. The deck ran on the GDS built from release 1.3's
sources in the working checkout, whose database has the MD5 of run r20's and
whose GDS equals r20's record for record once the time stamps are set aside
(``runs/r20_release13.rst``).

.. list-table:: Global density of the filled GDS of release 1.3 (the kit's density deck)
   :header-rows: 1

   * - layer
     - density
     - kit's range
   * - Activ
     - 40.91%
     - 35 to 55%
   * - GatPoly
     - 25.56%
     - 15% or more
   * - Metal1
     - 41.82%
     - 35 to 60%
   * - Metal2
     - 39.67%
     - 35 to 60%
   * - Metal3
     - 41.94%
     - 35 to 60%
   * - Metal4
     - 43.02%
     - 35 to 60%
   * - Metal5
     - 42.69%
     - 35 to 60%
   * - TopMetal1
     - 35.18%
     - 25 to 70%
   * - TopMetal2
     - 0.00%, fails TM2.c
     - 25 to 70%

No 800 um window misses its rule. The extraction and the views do not see the
fill. Its effect is measured in each release run with the fill extracted as a
grounded net (``make fill-extract``). The clock-tree check judges the trees on
that extraction as well as on sign-off's, and ``make fill-effect`` compares the
worst paths. In release 1.3's run r20 the fill added
11.7% to the capacitance of all nets and 17.2% to that of the clock nets. The
worst insertion delay of the clock-tree check grew from 2.791 to 2.883 ns
(``clk_core_d2``, ``func_lo``, slow), the worst skew from 0.245 to 0.265 ns
(``scan_clk``), and the worst tree stage from 1.476 to 1.563 ns, within the
limits of 3.0, 0.6 and 1.6 ns; the clock-tree check passed with the fill.
The worst setup slack fell from 0.678 to 0.655 ns in ``func_hi`` and the
``func_lo`` clock-enable outputs lost up to 0.245 ns of their 3.1 ns; hold
moved by less than 0.01 ns. Release 1.0's run r13 measured 2.741 to 2.862 ns
and 0.411 to 0.510 ns.

Clocks
------

The four clock ports come from pads with no PLL and are mutually asynchronous.
The divided clocks are made inside the block from ``clk_core`` and
``clk_mem``. The rate of the core and memory domains is chosen by RATE and
changes only while the block is idle.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
   * - ``clk_core``
     - 120 MHz
     - core domain
     - core domain as ``clk_core_d2``, ``in_clk_en`` and ``out_clk_en``
     - no register
   * - ``clk_mem``
     - 100 MHz
     - memory domain
     - memory domain as ``clk_mem_d2``, ``phy_clk_en``
     - no register
   * - ``hclk``
     - 60 MHz
     - register file
     - register file
     - no register
   * - ``scan_clk``
     - 25 MHz
     - no register
     - no register
     - every register

Insertion delay is given from the clock edge at the port to each register or
SRAM clock pin. Through the divided legs in ``func_lo`` it counts from the pad
port, through test mux, divider and rate mux. The dividers, the rate-mux
registers and the lockup latches behind them belong to the clock network and
are not sinks. The figures are nominal, without the 5% derate of the
constraints. The block's own timing and the clock-tree check take them 5%
longer on late paths (``clk_mem_d2`` at the slow corner reads 2.715 ns in the
clock-tree check of run r20, 1.05 times 2.585 ns).

.. list-table:: Insertion delay in ns, slow corner (database at commit 0893922; layout/final.def with views/uvite_ctc_slow.spef)
   :header-rows: 1

   * - port
     - mode
     - clock
     - sinks
     - min
     - mean
     - max
     - skew
   * - ``clk_core``
     - ``func_hi``
     - ``clk_core``
     - 678
     - 1.769
     - 1.922
     - 2.074
     - 0.305
   * - ``clk_core``
     - ``func_lo``
     - ``clk_core``
     - 4
     - 1.769
     - 1.858
     - 1.932
     - 0.163
   * - ``clk_core``
     - ``func_lo``
     - ``clk_core_d2``
     - 674
     - 2.251
     - 2.404
     - 2.556
     - 0.305
   * - ``clk_core``
     - ``func_lo``
     - all
     - 678
     - 1.769
     - 2.401
     - 2.556
     - 0.787
   * - ``clk_core``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``clk_mem``
     - ``func_hi``
     - ``clk_mem``
     - 2884
     - 1.676
     - 1.835
     - 1.967
     - 0.291
   * - ``clk_mem``
     - ``func_lo``
     - ``clk_mem``
     - 3
     - 1.676
     - 1.846
     - 1.931
     - 0.255
   * - ``clk_mem``
     - ``func_lo``
     - ``clk_mem_d2``
     - 2881
     - 2.319
     - 2.413
     - 2.545
     - 0.226
   * - ``clk_mem``
     - ``func_lo``
     - all
     - 2884
     - 1.676
     - 2.412
     - 2.545
     - 0.869
   * - ``clk_mem``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``hclk``
     - ``func_hi``
     - ``hclk``
     - 292
     - 0.994
     - 1.077
     - 1.125
     - 0.131
   * - ``hclk``
     - ``func_lo``
     - ``hclk``
     - 292
     - 0.994
     - 1.077
     - 1.125
     - 0.131
   * - ``hclk``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``func_hi``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``func_lo``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``scan_shift``
     - ``scan_clk``
     - 3854
     - 1.706
     - 1.894
     - 2.105
     - 0.399

.. list-table:: Insertion delay in ns, fast corner (database at commit 0893922; layout/final.def with views/uvite_ctc_fast.spef)
   :header-rows: 1

   * - port
     - mode
     - clock
     - sinks
     - min
     - mean
     - max
     - skew
   * - ``clk_core``
     - ``func_hi``
     - ``clk_core``
     - 678
     - 0.694
     - 0.779
     - 0.819
     - 0.125
   * - ``clk_core``
     - ``func_lo``
     - ``clk_core``
     - 4
     - 0.718
     - 0.756
     - 0.790
     - 0.072
   * - ``clk_core``
     - ``func_lo``
     - ``clk_core_d2``
     - 674
     - 0.896
     - 0.982
     - 1.021
     - 0.125
   * - ``clk_core``
     - ``func_lo``
     - all
     - 678
     - 0.718
     - 0.981
     - 1.021
     - 0.304
   * - ``clk_core``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``clk_mem``
     - ``func_hi``
     - ``clk_mem``
     - 2884
     - 0.675
     - 0.740
     - 0.788
     - 0.113
   * - ``clk_mem``
     - ``func_lo``
     - ``clk_mem``
     - 3
     - 0.675
     - 0.750
     - 0.788
     - 0.113
   * - ``clk_mem``
     - ``func_lo``
     - ``clk_mem_d2``
     - 2881
     - 0.921
     - 0.971
     - 1.001
     - 0.081
   * - ``clk_mem``
     - ``func_lo``
     - all
     - 2884
     - 0.675
     - 0.971
     - 1.001
     - 0.326
   * - ``clk_mem``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``hclk``
     - ``func_hi``
     - ``hclk``
     - 292
     - 0.384
     - 0.422
     - 0.443
     - 0.058
   * - ``hclk``
     - ``func_lo``
     - ``hclk``
     - 292
     - 0.384
     - 0.422
     - 0.443
     - 0.058
   * - ``hclk``
     - ``scan_shift``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``func_hi``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``func_lo``
     - none
     - 0
     -
     -
     -
     -
   * - ``scan_clk``
     - ``scan_shift``
     - ``scan_clk``
     - 3854
     - 0.688
     - 0.765
     - 0.848
     - 0.160

In ``func_lo`` the pad branch of ``clk_core`` clocks four registers (the two
interface clock-enable registers and the two stages of the clock unit's reset
synchronizer) and that of ``clk_mem`` three. At the slow corner the mean of
the divided tree lies 0.35 ns (core) and 0.65 ns (memory) behind that of the
pad branch, so the skew over all registers of the port is
larger than within each clock. This is by design, because the clock enables are
timed on the pad clock.

The port budgets of each interface count from the clock edge at one register,
the register of that clock whose arrival is nearest the mean arrival of its
registers. The chip balances its pad clocks so that each neighbour's registers
see the edge when the block's reference register does, which is the port edge
plus the insertion delay below. Any difference comes out of that interface's
budget. Sign-off chooses the register in the same way from its own extraction
and can name another register close to the same mean.

.. list-table:: Registers of the port budgets and their insertion delay in ns (database at commit 0893922; layout/final.def with views/uvite_ctc_slow.spef, layout/final.def with views/uvite_ctc_fast.spef)
   :header-rows: 1

   * - mode
     - clock
     - ports (count)
     - register, slow
     - slow
     - register, fast
     - fast
   * - ``func_hi``
     - ``clk_core``
     - ``in_clk_en`` (1), ``out_clk_en`` (1), east (38), west (35)
     - ``u_rbuf/g_capture[0].captured[0]$_DFF_P_/CLK``
     - 1.917
     - ``u_egress/underrun_gray[3]$_DFFE_PP0P_/CLK``
     - 0.778
   * - ``func_hi``
     - ``clk_mem``
     - ``phy_clk_en`` (1), south (165)
     - ``u_sched/g_queue[0].g_entry[16].row_stored[6]$_DFF_P_/CLK``
     - 1.834
     - ``u_sched/g_queue[0].g_entry[18].row_stored[1]$_DFF_P_/CLK``
     - 0.740
   * - ``func_hi``
     - ``hclk``
     - north (87), resets (1)
     - ``u_ahb/u_init_done_sync/sync_stage1$_DFF_PP0_/CLK``
     - 1.079
     - ``u_ahb/irq_enable[3]$_DFFE_PP0P_/CLK``
     - 0.422
   * - ``func_lo``
     - ``clk_core``
     - ``in_clk_en`` (1), ``out_clk_en`` (1)
     - ``u_clock/in_clk_en$_DFF_PP0_/CLK``
     - 1.769
     - ``u_clock/in_clk_en$_DFF_PP0_/CLK``
     - 0.718
   * - ``func_lo``
     - ``clk_core_d2``
     - east (38), west (35)
     - ``u_egress/read_index[5]$_DFFE_PP0P_/CLK``
     - 2.404
     - ``u_rbuf/g_capture[2].captured[23]$_DFF_P_/CLK``
     - 0.982
   * - ``func_lo``
     - ``clk_mem``
     - ``phy_clk_en`` (1)
     - ``u_clock/phy_clk_en$_DFF_PP0_/CLK``
     - 1.676
     - ``u_clock/phy_clk_en$_DFF_PP0_/CLK``
     - 0.675
   * - ``func_lo``
     - ``clk_mem_d2``
     - south (165)
     - ``u_sched/g_queue[1].g_entry[21].row_stored[9]$_DFF_P_/CLK``
     - 2.413
     - ``u_addrgen/act_init_wait[6]$_DFF_PP0_/CLK``
     - 0.971
   * - ``func_lo``
     - ``hclk``
     - north (87), resets (1)
     - ``u_ahb/u_init_done_sync/sync_stage1$_DFF_PP0_/CLK``
     - 1.079
     - ``u_ahb/irq_enable[3]$_DFFE_PP0P_/CLK``
     - 0.422
   * - ``scan_shift``
     - ``scan_clk``
     - ``in_clk_en`` (1), ``out_clk_en`` (1), ``phy_clk_en`` (1), east (38), north (87), resets (3), scan (16), south (165), west (35)
     - ``u_sched/g_queue[1].g_entry[1].row_stored[11]$_DFF_P_/CLK``
     - 1.893
     - ``u_ingress/wb_wr_data[5]$_DFFE_PP_/CLK``
     - 0.765

Clock enables
-------------

The neighbours stay on the pad clocks at both rates. ``in_clk_en`` and
``out_clk_en`` (on ``clk_core``) and ``phy_clk_en`` (on ``clk_mem``) are
registers of the test-muxed pad clock, one beside each pin. Each is high in
every pad-clock cycle that ends with an active edge of the block's domain
clock. It is always high in ``func_hi``, high in every second cycle in
``func_lo``, and low while the domain clock changes rate (at most 8 cycles of
the slower clock, 6.44 in the clock-mux bench of run r13).

A neighbour acts only at a pad-clock rising edge that ends a cycle with the
enable high. At that edge it samples the block's outputs, a transfer takes
place if valid and ready are both high, and it updates its own outputs. At
every other edge it holds its outputs and ignores the block's. At half rate a
neighbour's output therefore has two pad-clock periods to reach the block.

.. list-table:: ``func_lo``, west port (``phy_clk_en`` on ``clk_mem`` alike)
   :header-rows: 1

   * - ``clk_core`` rising edge
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``clk_core_d2`` rises at this edge
     - yes
     - no
     - yes
     - no
     - yes
     - no
   * - ``in_clk_en`` in the cycle that ends at this edge
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
   * - range compressor at this edge
     - samples ``in_tready``, transfers, updates
     - holds
     - samples ``in_tready``, transfers, updates
     - holds
     - samples ``in_tready``, transfers, updates
     - holds

Each enable falls as soon as its datapath reset is asserted, without waiting
for a clock edge (``rst_core_n`` for ``in_clk_en`` and ``out_clk_en``,
``rst_mem_n`` for ``phy_clk_en``), and stays low until the clock unit has left
reset. The enables keep their pad-clock budgets in both modes, since the
neighbours sample them at every pad-clock edge (see Port timing).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - released inside the block through
     - ports while asserted
   * - ``rst_core_n``
     - 200 ns
     - two-stage synchronizers in ``clk_core`` and the core-domain clock
     - ``in_clk_en``, ``out_clk_en``, ``in_tready``, ``out_tvalid`` and
       ``out_block_ready`` low
   * - ``rst_mem_n``
     - 200 ns
     - two-stage synchronizers in ``clk_mem`` and the memory-domain clock
     - ``phy_clk_en`` low, NOP on the command pins with ``phy_cke`` low;
       ``in_tready``, ``out_tvalid`` and ``out_block_ready`` low within four
       core-domain cycles
   * - ``hresetn``
     - 50 ns
     - a two-stage synchronizer in ``hclk``, and in release 1.1 also directly
       at the four registers that hold a transfer
     - release 1.1: ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY; release
       1.0: ``ahb_hreadyout`` and ``ahb_hresp`` low

Every reset is asserted asynchronously and needs the pad clocks running
during the pulse, because each is also sampled by the other domains. The
datapath resets must reach the other datapath domain's synchronizer (60 ns at
the slowest, ``clk_mem_d2``) and the status synchronizer in ``hclk``, and
``hresetn`` must last longer than two ``hclk`` cycles. In the functional modes
``rst_core_n`` and ``rst_mem_n`` are bounded at 8.0 ns to every register they
reach, with no hold check, so the chip drives them as asynchronous signals.
Release 1.0 treats ``hresetn`` in the same way.

Release 1.1 needs ``hresetn`` released synchronously to ``hclk``, as AHB-Lite
releases HRESETn. Its rising edge must reach the pin after an ``hclk`` rising
edge and no later than 9.2 ns after it, counted as for the other north inputs
from the edge at the register of the port budgets (see Port timing). Its
assertion may stay asynchronous. The block needs this because four registers
of the register file, which hold a transfer taken before the register file
has left reset, are cleared by ``hresetn`` directly and take the first address
phase after the release.

A chip that releases ``hresetn`` asynchronously, as release 1.0 allows, can
miss the recovery or removal time of those registers at an ``hclk`` edge. If
a master starts a transfer in the cycle that ends at that edge, the registers
can miss it or go metastable and capture part of it. The transfer is then
dropped (a write has no effect, and a read is answered OKAY with data that is
not the register's) or carried out on the wrong register. A release with no
transfer at that edge does no harm. The register file itself still leaves
reset through its synchronizer, so later transfers are not affected.

The two datapath resets may be released in either order. A domain released
first starts with its clear on and waits for the other. At power-on,
``hresetn`` is released with or after the datapath resets, so that
IRQ_STATUS.DATAPATH_RESET is not set. A later reset of either datapath domain
empties the whole datapath and clears CTRL.ENABLE, so software must set ENABLE
again and the range compressor must restart at pulse 0 of a frame.
``rst_core_n`` leaves the SDRAM refresh running, and ``rst_mem_n`` makes the
block initialize the SDRAM again at the next start. ``hresetn`` alone stops
the datapath at the next frame boundary and leaves the domains' configuration
unchanged. A start under way when ``hresetn`` falls is completed first, by
both domains and with the values written before it.

In release 1.1 ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the
moment ``hresetn`` falls until it rises, as AHB-Lite requires of a slave in
reset, so an interconnect that returns the block's ready during reset and a
master that leaves reset first both see the bus ready. Such a master must
not address the block until ``hresetn`` has risen, because a transfer taken
during the reset gets a zero-wait OKAY and is not carried out. After the
release the block takes an address phase in every cycle. A transfer taken
before the register file takes transfers waits in its data phase and then
completes normally, at the same edge as in release 1.0. The Uvite-CTC
interface document (Resets) gives the timing edge by edge.

In release 1.0 ``ahb_hreadyout`` falls at once when ``hresetn`` falls, because
the synchronizer clears the register file asynchronously, and stays low while
``hresetn`` is low. After ``hresetn`` rises, the release passes the two
synchronizer stages and then the ready register, so ``ahb_hreadyout`` rises at
the third ``hclk`` rising edge. A release that falls within the setup window
of the first edge can add one edge. A transfer that the master starts in the
first cycle after ``hresetn`` waits and then completes. Note that AHB-Lite
would have ``ahb_hreadyout`` high during reset, so a master that is not itself
in reset sees it low.

Port timing
-----------

Each budget is counted from the clock edge at the register of the port
budgets (see Clocks). An input budget is the time from that edge to the input
settling at the pin, taken by the neighbour and the chip's wires. An output
budget is the time that the neighbour needs between the pin and its own
capturing edge. The minimum delays are 0 ns, so an input must be held until
the edge and an output can change right after it. Inputs are driven by
``sg13g2_buf_2`` and every output carries 20 fF in the block's timing.

.. list-table:: Port budgets in ns (the committed constraints of each mode)
   :header-rows: 1

   * - ports
     - ``func_hi``
     - ``func_lo``
     - ``scan_shift``
   * - ``in_`` data and handshake, in and out
     - 3.3, ``clk_core``
     - 6.6, ``clk_core_d2``
     - 10.0, ``scan_clk``
   * - ``out_`` data and handshake, in and out
     - 3.8, ``clk_core``
     - 7.6, ``clk_core_d2``
     - 10.0, ``scan_clk``
   * - ``phy_rdata``
     - 5.0, ``clk_mem``
     - 10.0, ``clk_mem_d2``
     - 10.0, ``scan_clk``
   * - other ``phy_`` outputs
     - 4.5, ``clk_mem``
     - 9.0, ``clk_mem_d2``
     - 10.0, ``scan_clk``
   * - ``in_clk_en``, ``out_clk_en``
     - 3.3 and 3.8, ``clk_core``
     - 3.3 and 3.8, ``clk_core``
     - 10.0, ``scan_clk``
   * - ``phy_clk_en``
     - 4.5, ``clk_mem``
     - 4.5, ``clk_mem``
     - 10.0, ``scan_clk``
   * - ``ahb_`` ports
     - 9.2, ``hclk``
     - 9.2, ``hclk``
     - 10.0, ``scan_clk``
   * - ``rst_core_n``, ``rst_mem_n``, and ``hresetn`` in release 1.0
     - 8.0 to every register, no hold
     - 8.0 to every register, no hold
     - 10.0, ``scan_clk``
   * - ``hresetn``, release 1.1
     - 9.2, ``hclk``, as recovery and removal
     - 9.2, ``hclk``, as recovery and removal
     - 10.0, ``scan_clk``

The north budgets add up to more than the ``hclk`` period, so no path runs
from an ``ahb_`` input to an ``ahb_`` output within one cycle. The ``scan_out``
ports are not timed in the functional modes.

SDRAM and PHY
-------------

The SDRAM must be set to burst length 8, sequential (MODE), and must accept the
programmed timings, which count full-rate cycles of 10 ns at either rate. A
WRITE and its first data word leave the block on the same edge, and words 1 to
7 follow on the next seven edges with ``phy_wdata_oe`` high.

RD_LATENCY (TIMING2 bits [19:16], 2 to 15, reset value 5) is the number of
memory-domain cycles from the edge at which a READ leaves the block to the edge
at which word 0 of its burst is sampled from ``phy_rdata``. Word ``k`` is
sampled ``k`` cycles later. The count covers the CAS latency and both
directions of the PHY. The memory domain takes RD_LATENCY at each start
together with RATE, so software sets the value that fits the rate in use. A
PHY whose registers advance only in cycles with ``phy_clk_en`` high needs the
same value at both rates.

Scan test
---------

In ``test_mode`` every register is clocked by ``scan_clk``, the reset
synchronizers are bypassed so that the tester drives the resets, and the SRAMs
are disabled with their BIST ports tied inactive. There are eight chains from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` selects shift. Where a chain
crosses from one clock domain to the next, a lockup latch stands between the
two flip-flops.

.. list-table:: Scan chains (database at commit 0893922; scan_stitch/chains.txt, checked link by link against layout/final.def)
   :header-rows: 1

   * - chain
     - in
     - out
     - flip-flops
     - clock domains in shift order
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 481
     - ``clk_core``
     - none
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 481
     - ``clk_core``, ``clk_core/front_end``, ``clk_core_d2``, ``clk_mem``
     - ``scan_lockup_1_0``, ``scan_lockup_1_1``, ``scan_lockup_1_2``
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 481
     - ``clk_mem``
     - none
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 482
     - ``clk_mem``
     - none
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 481
     - ``clk_mem``
     - none
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 481
     - ``clk_mem``
     - none
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 481
     - ``clk_mem``
     - none
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 482
     - ``clk_mem``, ``clk_mem/front_end``, ``clk_mem_d2``, ``hclk``
     - ``scan_lockup_7_3``, ``scan_lockup_7_4``, ``scan_lockup_7_5``

The order of every flip-flop is written to ``build/integration/uvite_ctc.chains``
with the figures. Each chain starts with a line ``chain N scan_in[N]
scan_out[N] length L``, followed by one line per flip-flop in shift order with
its position, instance and functional clock domain. Position 1 takes the bit
from ``scan_in``, and the last position drives ``scan_out``. A line starting
with ``lockup`` names a lockup latch between two positions, which holds no bit
of its own. The order is read from the scan stitching and checked link by
link against the routed DEF, and no link inverts the bit. A shift through
every chain of the routed netlist passes (run r20, ``make scan-shift``).

Release 1.1 keeps these chains and adds the four registers that hold a
transfer taken while the register file leaves reset (seven flip-flops, with
the four-bit index) at the end of chain 7, between its last flip-flop of
release 1.0 and ``scan_out[7]``. Chain 7 then holds 482 flip-flops, and the
order of release 1.1 is written to ``build/eco11/chains.txt``. A shift through
every chain of the ECO's routed netlist passes (``make eco-scan-shift`` at
commit 13e3582).

Shift runs at 25 MHz on ``scan_clk`` (40 ns, 1.2 ns setup uncertainty), and
every port but the clocks, ``test_mode`` and ``scan_en`` has a 10 ns budget
against ``scan_clk``. ``test_mode`` and ``scan_en`` are held at 1 as constants
in ``scan_shift``, so the block's sign-off times no path from them.
``test_mode`` must be set before the first shift edge and held for the whole
test. The ``scan_shift`` timing model is written with ``scan_en`` free and the
same 10 ns budget, and gives its setup and hold against ``scan_clk``, capture
paths included (2.629 ns setup and 1.469 ns hold at the slow corner, in the
release run r20; 6.045 ns and 1.456 ns in release 1.0's run r13). The chip times the switch of ``scan_en``
with that model. No mode of the block's own sign-off times the capture cycle
with ``scan_en`` low.

Spare cells and metal-only fixes
--------------------------------

From release 1.4 the block carries spare cells in its base layers, for a
logic fix found after the masks are cut (Uvite-CTC specification, Spare
cells). A group holds two ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and the delay cells
``dlygate4sd3_1`` and ``dlygate4sd1_1`` in a box of three rows, every input
tied through a tie cell of the group and every output open. The spare scan
flip-flops stand apart from the groups, among the registers of their own
clock domains, with their data and reset inputs tied through tie cells of
their own. They are on the scan chains and clocked from leaves of their
domains' trees like any other register, so they shift in ``scan_shift`` and
hold 0 in the functional modes. A group's instances and nets are named
``spare_g<NN>_`` and a flip-flop's ``spare_f<NN>_``.

``doc/spare_cells.csv`` lists each spare instance with its kind, group or
flip-flop number, centre (um, in the block's coordinates) and, for a
flip-flop, its clock domain, clock net, the distance to the nearest register
of its domain and the count of that domain's registers within 60 um. It is
written from the routed database of the release by ``make spare-check`` and
committed as a view of the hand-off.

A metal-only fix keeps every cell where it is and changes Metal1 to
TopMetal1 and Via1 to TopVia1 only, with their fill: it lifts the spare
inputs that it needs from their ties and wires the spare gates in. The masks
of the front-end layers (Activ, GatPoly, the implants and wells, Cont) stay
as released, because the block's Activ fill depends on base-layer shapes and
on the placement alone (Fill and density). The masks of Metal1 to TopMetal1
and of their vias, with their fill, are redrawn. TopMetal2 and TopVia2 carry
nothing of the block and stay as the chip's. The abstract, the pins and the
port order stay as released unless the fix changes a port's timing, which the
fix's own views then give.

Hand-off views
--------------

The views are built from the routed database by ``make views``. Each timing
view is written in a session that has only its own corner loaded. The slow
corner pairs ``sg13g2_stdcell_slow_1p08V_125C`` with the SRAM's
``slow_1p08V_125C`` view and takes the extracted capacitance times 1.12. The
fast corner pairs ``sg13g2_stdcell_fast_1p32V_m40C`` with the SRAM's
``fast_1p32V_m55C`` view, the only fast SRAM view of the kit, and takes the
capacitance times 0.88. The Uvite-CTC hand-off views document gives the
details of each view and its check.

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - written by
     - leaves out
   * - ``uvite_ctc.gds``
     - none
     - the GDS stage of the layout flow, with the block's fill in its top cell
     - TopMetal2. DRC and LVS treat the SRAMs as black boxes.
   * - ``uvite_ctc.lef``
     - none
     - the layout tool, from the routed database
     - the block's own shapes, which are replaced by a blockage of Metal1 to
       TopMetal1 over the die
   * - ``uvite_ctc_<mode>_<corner>.lib``, six models for ``func_hi``,
       ``func_lo`` and ``scan_shift`` at each corner, compared with the
       block's port timing by ``make model-compare``
     - slow, fast
     - a timing session of the layout tool per mode and corner, with that
       corner's SPEF and the mode's constraints without their driving cells
     - path exceptions with ``-through`` or ``-to``, the fill, and arcs on
       ``test_mode``; ``scan_en`` has arcs only in the ``scan_shift`` models
   * - ``uvite_ctc.v``
     - none
     - the layout tool, from the routed database
     - fill cells, and every supply connection (an LVS netlist must add
       ``VDD`` and ``VSS`` to every cell)
   * - ``uvite_ctc_slow.spef``, ``uvite_ctc_fast.spef``
     - one each
     - the layout tool's extraction with the kit's nominal rules, scaled per
       corner as sign-off scales it
     - the fill
   * - ``uvite_ctc_slow.sdf``, ``uvite_ctc_fast.sdf``
     - one each
     - a timing session of the layout tool with that corner's SPEF and no
       constraints
     - tie, antenna, decap and fill cells, which have no arcs, and the fill's
       coupling
   * - ``func_hi.sdc``, ``func_lo.sdc``, ``scan_shift.sdc``
     - slow, for the choice of the port register
     - the layout tool, reading back the committed constraints after the tree
     - the comments of the committed files. The register of the port budgets
       is the slow corner's and can differ at the fast corner.
   * - ``uvite_ctc.pins``
     - none
     - a session that reads the routed DEF
     - the supply pins
   * - ``doc/spare_cells.csv``, the spare-cell table
     - none
     - ``make spare-check``, from the routed database, committed with the
       release
     - the design's own cells
