r21: spare cells in the layout, trial layouts
==============================================

Release 1.4 puts spare gates and flip-flops into the base layers
(Uvite-CTC specification, Spare cells). This record holds the trial layouts
of the working checkout that decided how, from commit c77ed33 to a9b6541.
Each was built with ``make layout`` from an empty or a reused build folder and
judged with ``make spare-check`` and ``make clock-tree``; the later ones also
with ``make fill-effect`` and sign-off's ``logic``, ``layout`` and ``timing``
groups. None is a release; release 1.4's figures are run r22's.

Where the groups stand
----------------------

The first picker covered the cells of the globally placed design only. On
the routed database a repair buffer beside the PHY pins stood 343.8 um from
the nearest group, and others near the pins and the scan ports up to 336 um,
since repair, hold and port buffers come after the stage. The picker now
covers every cell, every pin and every free row place. With the pick radius
at 290 um the routed designs' cells lay at most 282 to 292 um from a group.
The first choice of sites (most cells first) took 43 to 53 groups; covering
the hardest place first, then dropping a site wherever a neighbour can move
to take over what it alone reached, took 31 to 33.

.. list-table:: Groups against the pitch, on the same global placement
   :header-rows: 1

   * - pitch
     - groups
     - spare flip-flops
     - area, about
   * - 200 um
     - 65
     - 107
     - 16,600 um2
   * - 250 um
     - 44
     - 77
     - 11,500 um2
   * - 300 um
     - 31
     - 61
     - 8,550 um2

Cell area
---------

The design's own cells moved between 445,181 and 448,618 um2 from one trial
to the next, against 447,879 um2 in release 1.3, mostly in clock-tree and
hold buffers. One trial reached 457,619 um2 in all with 9,001 um2 of spare
cells, 1,197 um2 under the bound, so the ties went to 8 inputs each (the
Liberty's fanout limit) and the pick radius to 290 um.

Port buffers
------------

Sign-off's ``electrical`` check failed one trial on ``out_tready``, which fed
a ``nand3`` and an inverter with no buffer: setup repair at placement had
rebuilt a cone through the port buffer (cells ``remap9225`` and
``remap10014``). The port buffers are now kept from repair (commit c74dd3b).
The first version of that change also held every ``buf_2`` on the supply
nets' port terms, which took the cell area to 464,303 um2; it was corrected
before its layout was used.

Clock trees
-----------

Release 1.3's trees passed DR-12 with 0.037 ns to spare on the core tree with
the fill counted (1.563 ns against 1.6). Each attempt below places the spare
flip-flops differently on the clock network.

.. list-table:: Clock-tree figures, slow corner, ``func_lo`` (worst of the modes)
   :header-rows: 1

   * - attempt
     - core front end / tree
     - memory front end / tree
     - worst insertion
     - with the fill (tree / insertion)
     - other
   * - limit
     - 1.4 / 1.6 ns
     - 1.4 / 1.6 ns
     - 3.0 ns
     - 1.6 / 3.0 ns
     -
   * - A: on the trunk that most of the domain's registers share
     - 1.357 / **1.666**
     - 1.386 / 1.531
     - **3.023**
     - not run
     - sign-off port skew ``clk_mem`` 0.511 ns (0.5)
   * - B: on the net of the nearest register of the domain
     - not read
     - **1.468** / not read
     - not read
     - not run
     - divided-clock spare flip-flops on the legs ahead of the trees (skew
       **0.675** ns); the test muxes left at drive 1 by repair
   * - B with both causes of the row above fixed
     - 1.349 / 1.535
     - 1.383 / **1.657**
     - **3.040**
     - not run
     -
   * - D: B for the core and ``hclk``, A for memory, far flops dropped
     - 1.377 / 1.519
     - 1.388 / 1.512
     - 2.900
     - **1.650** / **3.047**
     - sign-off port skew ``clk_mem`` 0.515 ns (0.5)
   * - C: a leaf buffer of its own for every flop, fed beside the nearest
       leaf buffer
     - 1.397 / **1.731**
     - **1.416** / **1.842**
     - not read
     - not run
     -
   * - E: held off the builder, each on the nearest leaf with room
     - 1.378 / 1.592
     - 1.388 / 1.470
     - 2.969
     - **1.732** / **3.121**
     - the latest core sink is a spare flip-flop 313 um from its leaf
   * - E with a leaf buffer of its own for each flop beyond 100 um
     - not read / **1.606**
     - not read / 1.452
     - **3.004**
     - not run
     - skew **1.040** ns
   * - E with a stronger leaf buffer where a flop lies beyond 100 um
     - **1.415** / 1.567
     - not read / 1.449
     - 2.982
     - not run
     -

Attempt B's first layout showed two causes apart from the spare flip-flops'
places, which every later layout keeps fixed: the divided clocks count in their
master's domain, so that no spare flip-flop stands on a divided leg ahead of
the trees, and the core and memory test muxes take the divided legs' stronger
mux (commit cbb7ac3). Attempt D dropped the flip-flops that no register needs
(47 in place of 61) and kept the groups 40 um from the clock unit's region.

A fill that keeps Metal4 fill from under every Metal5 wire and Metal5 fill
2 um from its wires cut the fill's effect on the clock nets from +17.4% to
+11.6% of their capacitance on attempt D's layout and left the core tree at
1.608 ns and the insertion at 2.993 ns with the fill, with Metal5 at 34.40%
against the kit's 35% minimum; it was not taken.

Attempt E is the flow of commit a9b6541, which release 1.4 is built from.
None of the attempts kept DR-12's core tree and insertion within their limits
with the fill counted; that stays open in release 1.4 with run r22's figures.

Not run
-------

The trial layouts were not run through the whole sign-off; the fill-effect
run and sign-off's groups ran where the table says so.
