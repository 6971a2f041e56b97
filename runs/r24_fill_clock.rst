r24: metal fill around the clock nets
=====================================

With release 1.4's fill the clock nets gained 17.3% of capacitance and the
core tree 140 ps, which took DR-12's core tree from 1.592 to 1.732 ns and
``clk_core_d2``'s insertion from 2.969 to 3.121 ns (run r22). The fill then
treated a clock wire like any other wire. This record holds the trials that set
the rule of the specification's Fill and density section, under which the
metal fill keeps further from the clock wires and clears the layer beneath
them, and the run of the rule through the make targets.

Every trial used release 1.4's routed database (MD5 0458b6d8...) and its views
in the working checkout. Each drew the metal fill with a candidate rule on
the merged GDS, with release 1.4's Activ fill (and, where a layer had no clock
item, its fill of that layer) kept, and ran ``scripts/fill_effect.sh`` on it.
Densities were computed over the die and over the kit's 800 um windows at a
400 um step, with its windows along the top and right edges, by a KLayout
script outside the repository, not by the kit's deck. Run on release 1.4's own
GDS, the same steps gave 17.3%, 1.732 ns and 3.121 ns, as in run r22.

Clock wires
-----------

``scripts/clock_wires.py`` on the final DEF and merged GDS::

  clock_wires: Metal1    none
  clock_wires: Metal2      5709 shapes     4207.4 um2    9953 via pads
  clock_wires: Metal3      3366 shapes     4951.4 um2    6344 via pads
  clock_wires: Metal4      1848 shapes     1549.4 um2    2553 via pads
  clock_wires: Metal5      1381 shapes    12299.0 um2    3324 via pads
  clock_wires: TopMetal1    627 shapes    51158.4 um2    1536 via pads
  clock_wires: 1396 of 1396 clock nets with wires, written to build/layout/clock_wires.gds

The clock nets are not on Metal5 and TopMetal1 alone. Their wires are 20.6 mm
long on Metal2, 24.9 mm on Metal3, 7.5 mm on Metal4, 59.3 mm on Metal5 and
31.7 mm on TopMetal1, most of those on Metal2 and Metal3 shorter than 50 um.

Where the coupling is
---------------------

The fill of each layer alone was read into the database and extracted, with
``flow/fill_extract.tcl`` given that layer's boxes, for release 1.4's fill and
for trials B and D below. The shares do not add up exactly, because the fill of
one layer screens the next.

.. list-table:: Clock capacitance added by the fill of one layer
   :header-rows: 1

   * - fill layer
     - release 1.4
     - trial B
     - trial D
   * - Metal1
     - +0.0%
     - +0.0%
     - +0.0%
   * - Metal2
     - +0.9%
     - +0.4%
     - +0.2%
   * - Metal3
     - +1.9%
     - +1.6%
     - +1.0%
   * - Metal4
     - +5.2%
     - +2.2%
     - +1.9%
   * - Metal5
     - +7.5%
     - +2.4%
     - +1.1%
   * - TopMetal1
     - +4.0%
     - +4.0%
     - +3.0%

Most of the cost lay in the fill under the TopMetal1 and Metal5 trunks, then
in the TopMetal1 fill. The core tree's cost with the fill is mostly in its
trunk (1.389 ns without fill, 1.521 ns with release 1.4's fill), and less in
the leaves (0.882 and 0.931 ns).

Trials
------

Own layer is the space from the clock wires of the fill's own layer on Metal2
to Metal5, and then on TopMetal1. Under is the margin within which a layer's
fill is cleared under the clock wires of the layer above. Over is the margin
within which the TopMetal1 fill is cleared over the Metal5 clock wires. The
other wires keep their spaces (0.6 um on Metal2 and Metal3, 1.0 um on Metal4
and Metal5, 3.0 um on TopMetal1). Figures are at the slow corner, DR-12's core
tree in every mode and ``clk_core_d2``'s insertion in ``func_lo``.

.. list-table::
   :header-rows: 1

   * - trial
     - own layer
     - under
     - clock capacitance
     - core tree
     - ``clk_core_d2``
     - lowest 800 um window
   * - release 1.4
     - as other wires
     - none
     - +17.3%
     - 1.732 ns
     - 3.121 ns
     - Metal2 28.26%, Metal4 33.29%, Metal5 33.83%
   * - A
     - as other wires
     - 0 um, Metal1 to Metal5
     - +13.8%
     - 1.700 ns
     - 3.085 ns
     - Metal2 26.81%, Metal4 30.92%, Metal5 31.99%
   * - B
     - as other wires
     - 1 um, Metal1 to Metal5
     - +9.2%
     - 1.654 ns
     - 3.038 ns
     - Metal2 26.41%, Metal4 29.17%, Metal5 31.18%
   * - C
     - 1 um (on Metal4 and Metal5 as other wires), 3 um (as other wires)
     - 1 um, Metal1 to Metal5
     - +8.7%
     - 1.653 ns
     - 3.037 ns
     - Metal2 26.05%, Metal4 29.17%, Metal5 31.18%
   * - D
     - 2 um, 5 um
     - 1 um, Metal1 to Metal5
     - +6.4%
     - 1.637 ns
     - 3.017 ns
     - Metal2 **24.81%**, Metal4 28.43%, Metal5 28.47%
   * - E
     - 3 um, 8 um
     - 1 um, Metal1 to Metal5
     - +5.1%
     - 1.630 ns
     - 3.008 ns
     - Metal2 **23.51%**, Metal4 27.67%, Metal5 26.29%
   * - F
     - 1 um (as other wires on Metal4 and Metal5), 5 um
     - 1 um, Metal3 to Metal5; over 1 um
     - +6.5%
     - 1.634 ns
     - 3.014 ns
     - Metal2 27.47%, Metal4 29.17%, Metal5 31.18%
   * - G (the rule)
     - 1 um on Metal2 and Metal3, 2 um on Metal4 and Metal5, 5 um
     - 1 um, Metal3 to Metal5; over 1 um
     - +5.1%
     - 1.624 ns
     - 3.004 ns
     - Metal2 27.47%, Metal4 28.43%, Metal5 28.47%
   * - H
     - none on Metal2, 2 um on Metal3 to Metal5, 8 um
     - 1 um, Metal3 to Metal5; over 1 um
     - +4.9%
     - 1.621 ns
     - 3.001 ns
     - Metal2 28.26%, Metal4 28.43%, Metal5 28.47%

Trials D and E take Metal2 below the kit's 25% in the window from (800, 400)
to (1600, 1200) um, between the two columns of SRAMs, and E leaves Metal5 only
1.3 points above it. The lowest Metal3 window is the same one, and the lowest
Metal4 and Metal5 windows start at (800, 447.4) um. G is the smallest trial
whose fill costs the core tree no more than 40 ps, against 42 ps for F. H
saves 3 ps more with nothing on Metal2, a layer whose clock wires the rule
must cover, and with 8 um on TopMetal1.

With the rule
-------------

``make THREADS=4 layout``, then ``make -j3 THREADS=3 fill-effect fill-bad
fill-clock-bad``, in the working checkout on the same database. The spare-cell
stage ran again first, because ``scripts/spare_sites.py`` changed after run
r22, and wrote a database equal to r22's (MD5 43959c99...), so no later stage
ran. The metal fill is equal box for box to trial G's::

  clock_wires: 1396 of 1396 clock nets with wires, written to build/layout/clock_wires.gds
  fill: Activ     drawn  38.49%  fill   2.58%  total  41.07%     5172 shapes   115 s
  fill: Metal1    drawn  38.51%  fill   3.27%  total  41.77%    21851 shapes    66 s
  fill: Metal2    drawn  18.51%  fill  20.94%  total  39.44%   100766 shapes    62 s
  fill: Metal3    drawn  21.81%  fill  19.91%  total  41.72%    82465 shapes    29 s
  fill: Metal4    drawn  20.54%  fill  20.33%  total  40.88%    92986 shapes    15 s
  fill: Metal5    drawn  10.45%  fill  28.88%  total  39.33%   107117 shapes    12 s
  fill: TopMetal1 drawn  13.68%  fill  18.66%  total  32.34%    12109 shapes     3 s

``make fill-effect`` (``build/fill_effect/summary.txt``)::

  spef_totals: every net   26406 nets   261.553 pF without fill   285.515 pF with   +9.2%
  spef_totals: clock nets   1396 nets    17.510 pF without fill    18.409 pF with   +5.1%
  func_hi    slow  setup      0.695      0.690   -0.005  u_rbuf/g_capture[2].captured[31]$_DFF_P_/D
  func_lo    slow  setup      3.117      2.862   -0.255  in_clk_en
  func_lo    slow   clk_core_d2     677   0.337 pass   3.004 FAIL        0.337
  scan_shift slow   scan_clk       3857   0.413 pass   2.327 pass        0.413
    func_hi    slow   core      0.678 pass   1.624 FAIL   1.419 reported   0.889 reported
    func_hi    slow   memory    0.641 pass   1.484 pass   1.255 reported   1.131 reported
  clock_tree: FAIL dr12 func_hi slow core tree 1.624 ns; insertion func_lo slow clk_core_d2 3.004 ns; dr12 func_lo slow core tree 1.624 ns; dr12 scan_shift slow core tree 1.624 ns

.. list-table:: The fill's effect at the slow corner
   :header-rows: 1

   * - figure
     - limit
     - without fill (r22)
     - release 1.4's fill (r22)
     - the rule (r24)
   * - clock capacitance
     -
     - 17.510 pF
     - +17.3%
     - +5.1%
   * - core tree (DR-12)
     - 1.6 ns
     - 1.592 ns
     - 1.732 ns
     - 1.624 ns
   * - memory tree (DR-12)
     - 1.6 ns
     - 1.470 ns
     - 1.550 ns
     - 1.484 ns
   * - ``clk_core_d2`` insertion, ``func_lo``
     - 3.0 ns
     - 2.969 ns
     - 3.121 ns
     - 3.004 ns
   * - ``scan_clk`` skew
     - 0.6 ns
     - 0.410 ns
     - 0.507 ns
     - 0.413 ns
   * - worst ``func_hi`` setup slack
     - 0
     - +0.695 ns
     - +0.657 ns
     - +0.690 ns

The bad runs, on the merged GDS. ``fill-clock-bad`` draws the fill without
the clock items, which gives release 1.4's fill shape for shape, and the check
refuses it on every clock item of the rule::

  fill: FAIL check failed, fill kept in build/bad/clock_filled.rejected.gds only:
    Metal2: 11136 places closer than 1.000 to clock wires on 10/0, the first at (69.705,624.435;70.305,626.325)
    Metal3: 4061 places closer than 1.000 to clock wires on 30/0, the first at (1239.531,255.04;1245.559,255.74)
    Metal3: 2084 places closer than 1.000 to clock wires on 50/0, the first at (1241.77,1070.571;1242.475,1072.989)
    Metal3: 608 places over clock wires on 50/0, the first at (1291.03,942.44;1291.23,943.84)
    Metal4: 11244 places closer than 2.000 to clock wires on 50/0, the first at (923.145,632.337;925,634.533)
    Metal4: 8195 places closer than 1.000 to clock wires on 67/0, the first at (456.33,633.068;457.25,633.67)
    Metal4: 8799 places over clock wires on 67/0, the first at (947.365,632.84;948.765,633.04)
    Metal5: 17384 places closer than 2.000 to clock wires on 67/0, the first at (634.99,631.52;635.99,633.67)
    Metal5: 4205 places closer than 1.000 to clock wires on 126/0, the first at (635.5,630.648;635.99,633.792)
    Metal5: 5817 places over clock wires on 126/0, the first at (637.14,634.72;637.99,635.72)
    TopMetal1: 1889 places closer than 5.000 to clock wires on 126/0, the first at (107.42,626.638;111.43,642.612)
    TopMetal1: 603 places closer than 1.000 to clock wires on 67/0, the first at (1244.88,613.525;1250.98,614.36)
    TopMetal1: 2454 places over clock wires on 67/0, the first at (1242.02,1216.22;1245.21,1216.42)
  fill-clock-bad: the check refuses fill too close to the clock wires, as it must

``fill-bad`` (Metal2 fill 0.30 um from the wires, with the clock items in
force) still fails on the kit's figure::

    Metal2: 76005 places closer than 0.420 to [[10, 0], [10, 2]], the first at (90.82,623.136;91.125,624.685)
  fill-bad: the check refuses fill too close to the wires, as it must

Densities of the filled GDS, over the die and the lowest of the kit's 800 um
windows (a KLayout script, not the kit's deck):

.. list-table::
   :header-rows: 1

   * - layer
     - kit's minimum, die / window
     - release 1.4
     - the rule
   * - Metal1
     - 35% / 25%
     - 41.77% / 39.68%
     - 41.77% / 39.68%
   * - Metal2
     - 35% / 25%
     - 39.76% / 28.26%
     - 39.44% / 27.47%
   * - Metal3
     - 35% / 25%
     - 42.07% / 30.12%
     - 41.72% / 29.23%
   * - Metal4
     - 35% / 25%
     - 42.91% / 33.29%
     - 40.88% / 28.43%
   * - Metal5
     - 35% / 25%
     - 42.03% / 33.83%
     - 39.33% / 28.47%
   * - TopMetal1
     - 25% / no window rule
     - 34.85%
     - 32.34%

Not run
-------

- The densities above come from a script that follows the deck's windows,
  not from the deck. The kit's density decks (``make density``) ran once at
  the end, on the GDS with the rule, and failed TM2.c only (2,510 s), as on
  releases 1.3 and 1.4.
- No sign-off ran on the GDS with the rule, so its DRC did not check the
  new fill. The fill script's own checks passed (the kit's spaces to every
  wire, the fill's width, space and grid). Sign-off's timing is unchanged,
  since it extracts the database, which holds no fill.
- The fill's reserve does not close DR-12. With the rule the core tree
  measures 1.624 ns and ``clk_core_d2``'s insertion 3.004 ns with the fill,
  against 1.6 and 3.0 ns, because the tree without the fill already takes
  1.592 ns of its 1.6 ns.
- The clock nets are those that the DEF marks ``USE CLOCK``. A net that
  the clock-tree check follows but the DEF does not mark would keep the
  ordinary spaces. No such net was looked for.
