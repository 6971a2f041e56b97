Uvite-CTC integration notes
===========================

Uvite-CTC is placed in the payload chip between the range compressor (west),
the azimuth processor (east), the SDRAM PHY (south) and the AHB-Lite bus and
clock pads (north). These notes give what the chip must provide and what it can
rely on. The ports and registers are specified in the Uvite-CTC interface
document.

Supply
------

The block's supply pins are TopMetal1 stripes, and the chip's TopMetal2 grid
feeds them at every crossing. The static IR-drop limit of 3% per rail is judged
for the block alone with those crossings taken as ideal sources, so the chip
grid's own drop down to TopMetal2 comes on top of it and must be budgeted by the
chip. The block routes no signal above TopMetal1.

Fill
----

The block's GDS holds its own fill on Activ, Metal1 to Metal5 and TopMetal1,
and its abstract keeps the chip's fill out of the die. The block draws nothing
on TopMetal2, so the chip's grid and fill must bring TopMetal2 over the block
to the kit's 25% (rule TM2.c). The kit's other density rules pass on the
block alone (make density; figures in the README).

Clocks
------

``clk_core`` (120 MHz), ``clk_mem`` (100 MHz), ``hclk`` (60 MHz) and
``scan_clk`` (25 MHz) come from pads with no PLL and are mutually asynchronous.
The divided clocks are made inside the block from ``clk_core`` and
``clk_mem``. The rate of the core
and memory domains is chosen by RATE and changes only while the block is idle.
The neighbours stay on the pad clocks and qualify every transfer with the
``*_clk_en`` output of their interface, which is high in each pad-clock cycle
that ends with an active edge of the block's domain clock, and low while the
domain clock changes rate. The port budgets are a fixed fraction of the domain
period: at half rate the neighbour has twice the time.

Resets
------

``rst_core_n`` and ``rst_mem_n`` must stay low for at least 200 ns and
``hresetn`` for at least 50 ns, with the pad clocks running, because each
reset is also sampled by the other domains. A reset of either datapath domain
empties the whole datapath and clears CTRL.ENABLE, so software must set ENABLE
again and the range compressor must restart at pulse 0 of a frame.
``rst_core_n`` leaves the SDRAM refresh running; ``rst_mem_n`` makes the block
initialize the SDRAM again at the next start. ``hresetn`` alone stops the
datapath at the next frame boundary and leaves the domains' configuration
unchanged.

The AHB port holds ``ahb_hreadyout`` low while the register file is in reset,
until the third ``hclk`` edge after ``hresetn`` rises, so a master that starts
a transfer right after ``hresetn`` waits instead of losing it.

SDRAM and PHY
-------------

The SDRAM must be set to burst length 8 (MODE) and must accept the programmed
timings in 10 ns units. RD_LATENCY gives the number of memory-domain cycles from
a READ leaving the block to its first word arriving at ``phy_rdata``, CAS
latency and both PHY directions included. Write data leaves on the same edge as
its WRITE.

Test
----

In ``test_mode`` every register is clocked by ``scan_clk``, the reset
synchronizers are bypassed so the tester drives the resets, and the SRAMs are
disabled. There are eight scan chains from ``scan_in[i]`` to ``scan_out[i]``;
``scan_en`` selects shift. The SRAMs' own BIST ports are tied inactive.

Hand-off views
--------------

GDS, LEF, a Liberty timing model per corner, the netlist, SPEF, the constraints
of each mode and the pin order are built by the layout flow once the design is
routed. They are not yet built; the README says what is open.
