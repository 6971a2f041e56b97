Uvite-CTC interface
===================

Uvite-CTC is reached through four port groups and a register file. This page
gives what is seen at each port and register, exactly enough to verify the
block from outside. The architecture and the reasons behind it are in the
Uvite-CTC specification.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. All data is little
endian. A *sample* is 32 bits, I in bits [31:16] and Q in bits [15:0], both
passed through unchanged. A frame holds ``P = 32 x G`` pulses of ``R = 32 x B``
range bins, where ``B`` is GEOMETRY.RANGE_BLOCKS and ``G`` is
GEOMETRY.PULSE_GROUPS. A *tile* ``(g, r)`` is the 32 x 32 samples of pulses
``32g`` to ``32g + 31`` and bins ``32r`` to ``32r + 31``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 120 MHz core clock. The core domain runs on it in ``func_hi`` and on
       ``clk_core`` divided by two in ``func_lo``.
   * - ``clk_mem``
     - in
     - 100 MHz memory clock, asynchronous to ``clk_core``. The memory domain
       runs on it or on it divided by two.
   * - ``hclk``
     - in
     - 60 MHz AHB clock, asynchronous to both.
   * - ``scan_clk``
     - in
     - 25 MHz shift clock. Clocks every register while ``test_mode`` is high.
   * - ``rst_core_n``
     - in
     - Core-domain reset, asserted asynchronously. Minimum low time 200 ns.
   * - ``rst_mem_n``
     - in
     - Memory-domain reset, asserted asynchronously. Minimum low time 200 ns.
   * - ``hresetn``
     - in
     - Register-file reset (the AHB-Lite HRESETn), asserted asynchronously.
       Minimum low time 50 ns. Release 1.1 needs it released synchronously
       to ``hclk`` (see Resets).
   * - ``test_mode``
     - in
     - Scan test. Selects ``scan_clk`` for every clock, bypasses the reset
       synchronizers and disables the SRAMs. Static in functional use.
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Scan chain ends, one bit per chain. ``scan_out`` is undefined while
       ``test_mode`` is low.

West port (range lines in)
--------------------------

An AXI4-Stream slave on the core domain. A sample is taken at a rising edge of
the core-domain clock at which ``in_tvalid`` and ``in_tready`` are both high.
In ``func_lo`` the neighbour, which runs on ``clk_core``, transfers only on the
``clk_core`` edges that end a cycle with ``in_clk_en`` high.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``in_tvalid``
     - in
     - Sample valid.
   * - ``in_tready``
     - out
     - Ready. Low while either datapath domain is in reset, while the datapath
       is stopped and when both write-buffer halves are full.
   * - ``in_tdata[31:0]``
     - in
     - Sample.
   * - ``in_tuser``
     - in
     - Line start. High on bin 0 of every pulse.
   * - ``in_clk_en``
     - out
     - High in each ``clk_core`` cycle that ends with an active edge of the
       core-domain clock. Always high in ``func_hi``, every second cycle in
       ``func_lo``, and low while the core clock changes rate. Low from the
       moment ``rst_core_n`` falls, without waiting for a clock edge, and while
       it is asserted (``phy_clk_en`` likewise with ``rst_mem_n``).

Framing. After the datapath is started, samples are accepted and dropped until
the first one with ``in_tuser`` high, which is bin 0 of pulse 0. From then on
the block counts bins and pulses itself: every ``R`` samples form a pulse and
every ``P`` pulses a frame, and the next frame follows without a gap. A sample
whose ``in_tuser`` disagrees with the bin count (high at a bin other than 0, or
low at bin 0) is stored where the count puts it, and adds one to LINE_ERRORS.

When CTRL.ENABLE is cleared the frame in progress is completed, and
``in_tready`` then stays low. If no sample of a frame has been taken when
ENABLE is seen low, the west port stops at once. The range compressor must therefore restart at a
frame boundary with pulse 0 on its first line start.

East port (transposed tiles out)
--------------------------------

An AXI4-Stream master on the core domain, with a block handshake.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``out_tvalid``
     - out
     - Sample valid.
   * - ``out_tready``
     - in
     - Ready. Any back-pressure is allowed, for any time.
   * - ``out_tdata[31:0]``
     - out
     - Sample.
   * - ``out_tuser``
     - out
     - First sample of a tile.
   * - ``out_tlast``
     - out
     - Last sample of a tile.
   * - ``out_block_start``
     - in
     - Block-start strobe, one core-domain cycle long.
   * - ``out_block_ready``
     - out
     - A whole tile is buffered, the previous tile's last sample has been
       accepted and the next tile's first sample is in the output register.
   * - ``out_clk_en``
     - out
     - As ``in_clk_en``, for the east neighbour.

Tile order. Tiles leave in the order ``(0, 0), (1, 0) ... (G-1, 0), (0, 1)
... (G-1, B-1)``: the pulse group varies fastest. Within a tile the samples
leave pulse first: bin ``32r`` of pulses ``32g`` to ``32g + 31``, then bin
``32r + 1`` of those pulses, and so on, 1,024 samples. ``out_tuser`` is high on
the first and ``out_tlast`` on the last.

Block handshake. A tile is sent only after a strobe. A strobe in a cycle with
``out_block_ready`` high is accepted: ``out_block_ready`` is low from the next
cycle, and ``out_tvalid`` rises with the tile's first sample at most six
core-domain cycles after the strobe (two in this design). A strobe while
``out_block_ready`` is low is ignored and adds one to UNDERRUNS.

South port (SDRAM through the PHY)
----------------------------------

SDR SDRAM commands and data on the memory domain. Every output is driven from a
register. The PHY qualifies each ``clk_mem`` cycle with ``phy_clk_en`` as the
other neighbours do.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``
     - out
     - Command, encoded as in the table below.
   * - ``phy_cke``
     - out
     - Clock enable. Low from ``rst_mem_n`` until initialization starts.
   * - ``phy_ba[1:0]``
     - out
     - Bank.
   * - ``phy_addr[12:0]``
     - out
     - Row for ACTIVATE, column for READ and WRITE, A10 for PRECHARGE, mode
       value for LOAD MODE REGISTER.
   * - ``phy_wdata[71:0]``
     - out
     - Write word: bits [31:0] the even bin, [63:32] the odd bin, [71:64] the
       check bits.
   * - ``phy_wdata_oe``
     - out
     - High in each cycle that carries a write word.
   * - ``phy_rdata[71:0]``
     - in
     - Read word, arranged as ``phy_wdata``.
   * - ``phy_clk_en``
     - out
     - As ``in_clk_en``, for the memory domain and ``clk_mem``.

.. list-table:: Commands
   :header-rows: 1

   * - command
     - ``cs_n ras_n cas_n we_n``
     - address
   * - NOP
     - 0 1 1 1
     - don't care
   * - ACTIVATE
     - 0 0 1 1
     - ``ba``, row
   * - READ
     - 0 1 0 1
     - ``ba``, column, A10 low
   * - WRITE
     - 0 1 0 0
     - ``ba``, column, A10 low
   * - PRECHARGE
     - 0 0 1 0
     - ``ba``, A10 low
   * - PRECHARGE ALL
     - 0 0 1 0
     - A10 high
   * - AUTO REFRESH
     - 0 0 0 1
     - don't care
   * - LOAD MODE REGISTER
     - 0 0 0 0
     - ``ba`` 0, MODE

Bursts. The SDRAM must be set to burst length 8, sequential (MODE bits [2:0] =
3, bit 3 = 0). A tile is one row of 512 words. The word of sample ``(pulse,
bin)`` is at column ``16 x (pulse mod 32) + (bin mod 32) / 2``, and the samples
of bins ``2k`` and ``2k + 1`` share a word. Each segment (32 bins of one pulse)
is 16 words, written or read by two column commands eight cycles apart at
columns ``16q`` and ``16q + 8``. No command other than NOP appears on the bus
before a burst has finished where that command would cut it short.

Write data. A WRITE and its first data word leave the block on the same clock
edge. Words 1 to 7 follow on the next seven edges, with ``phy_wdata_oe`` high
for all eight.

Read data. If a READ leaves the block at edge ``E``, word ``k`` of its burst
(``k`` = 0 to 7) is sampled from ``phy_rdata`` at edge ``E + L + k``, where
``L`` is TIMING2.RD_LATENCY in memory-domain cycles. ``L`` covers the CAS
latency and both directions of the PHY.

Address map. Tile ``(g, r)`` of the frame in region ``f`` (0 or 1) lies in bank
``(g + r) mod 4`` and row ``4096 f + g x ceil(B / 4) + floor(r / 4)``. The
frames alternate between the regions, starting with region 0 after a reset of
either datapath domain.

Check bits. The code is a (72,64) Hsiao code. Data bit ``i`` has the column
``h(i)``, an 8-bit value: for ``i`` below 56, the ``i``-th value of weight 3 in
ascending order (7, 11, 13, 14, 19 ...), and for ``i`` from 56, the
``(i - 56)``-th value of weight 5 in ascending order (31, 47, 55, 59, 61, 62,
79, 87). Check bit ``j`` is the XOR of the data bits whose column has bit ``j``
set. On a read the syndrome is the received check bits XOR the check bits
computed from the received data. A zero syndrome is a clean word. A syndrome
equal to some ``h(i)`` or to a single bit ``2^j`` is a single error, which is
corrected and counted as corrected. Any other syndrome is counted as
uncorrectable, and the data is passed on uncorrected. Words that arrive after
a datapath reset has cut their read are not counted.

Initialization. After ``rst_mem_n`` the memory domain waits for its first
start (CTRL.ENABLE set), takes its configuration, raises ``phy_cke``, waits
INIT_WAIT full-rate cycles, then issues PRECHARGE ALL, two AUTO REFRESH
commands and LOAD MODE REGISTER with MODE, each separated by its timing
parameter. Later starts do not initialize again. From the end of
initialization a refresh is requested every T_REFI, whatever the state of the
datapath, until the next ``rst_mem_n``. Each AUTO REFRESH follows its request
within ``W = max(30 + T_WR + T_RP, T_RAS + T_RP, T_RC, T_RFC + T_RP) + 2``
full-rate cycles at either rate (36 cycles, 360 ns, with the reset values), the
time to let a running burst finish and close the banks. When T_REFI is below
about T_RFC + T_RP, a request can arrive while the previous AUTO REFRESH is
still within tRFC. The block then waits tRFC, issues PRECHARGE ALL, waits tRP
and issues AUTO REFRESH, so back-to-back refreshes come T_RFC + T_RP apart. A
switch from half to full rate adds up to 140 ns to W. Refresh
requests and INIT_DONE are timed at the command register, four memory-domain
edges ahead of the pins. The average interval is T_REFI,
and no interval exceeds T_REFI + W. When T_REFI is shorter than W, a request
that arrives while the previous one waits is merged with it, and the average
interval can exceed T_REFI. The first request comes T_REFI after the end of
initialization (LOAD MODE REGISTER and tMRD). The interval timer does not count while the
memory clock pauses during a rate switch (at most 80 ns).

North port (AHB-Lite)
---------------------

An AHB-Lite slave on ``hclk``. A transfer is taken in an address phase with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. Only word transfers
(``ahb_hsize`` = 2) at word addresses are supported. Reads and writes complete
with no wait state, with two exceptions. A write to GEOMETRY takes one wait
state, in which its range is checked. A read of EDAC takes wait states until the
memory domain answers (eight ``hclk`` cycles or fewer while ``clk_mem`` runs).
An ERROR response is the usual two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. A GEOMETRY value out of range gets its
wait state and then the two ERROR cycles. A transfer that gets ERROR changes
nothing.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs.
   * - ``ahb_irq``
     - out
     - Interrupt, high while any bit is set in both IRQ_STATUS and IRQ_ENABLE.

ERROR is returned for: an address not in the register map, a size other than
word, a write to a read-only register, a write to a configuration register
(marked *cfg*) while STATUS.IDLE is low, and a GEOMETRY value outside its legal
range.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4354_4301
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] IDLE, [1] CORE_RUN, [2] MEM_RUN, [3] INIT_DONE, [4] RATE_LO,
       [5] CORE_RESET, [6] MEM_RESET, [7] EDAC_STALE
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] UNCORRECTABLE, [1] UNDERRUN, [2] LINE_ERROR, [3] DATAPATH_RESET
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits as IRQ_STATUS
   * - 0x014
     - UNDERRUNS
     - RO, write clears
     - 0
     - [15:0] strobes refused, saturating
   * - 0x018
     - LINE_ERRORS
     - RO, write clears
     - 0
     - [15:0] samples with wrong line start, saturating
   * - 0x01C
     - EDAC
     - RO, read clears
     - 0
     - [15:0] corrected words, [31:16] uncorrectable words, both saturating
   * - 0x020
     - RATE
     - RW, cfg
     - 0
     - [0] RATE_LO: 0 full rate (``func_hi``), 1 half rate (``func_lo``)
   * - 0x024
     - GEOMETRY
     - RW, cfg
     - 0x0004_0020
     - [9:0] RANGE_BLOCKS ``B`` (1 to 512), [28:16] PULSE_GROUPS ``G``
       (1 to 4096), with ``G x ceil(B / 4)`` at most 4096
   * - 0x028
     - TIMING0
     - RW, cfg
     - 0x0705_2222
     - [3:0] T_RCD, [7:4] T_RP, [11:8] T_RRD, [15:12] T_WR, [20:16] T_RAS,
       [28:24] T_RC
   * - 0x02C
     - TIMING1
     - RW, cfg
     - 0x030C_0207
     - [5:0] T_RFC, [11:8] T_MRD, [27:16] T_REFI
   * - 0x030
     - TIMING2
     - RW, cfg
     - 0x0005_080C
     - [4:0] T_RTW, [12:8] T_WTR, [19:16] RD_LATENCY (2 to 15)
   * - 0x034
     - MODE
     - RW, cfg
     - 0x0033
     - [12:0] SDRAM mode register value
   * - 0x038
     - INIT_WAIT
     - RW, cfg
     - 0x4E20
     - [15:0] wait before the first PRECHARGE ALL

Unused bits read as 0 and are ignored on write.

SDRAM timing parameters. T_RCD, T_RP, T_RRD, T_WR, T_RAS, T_RC, T_RFC, T_MRD,
T_REFI and INIT_WAIT count full-rate memory cycles of 10 ns, whatever the rate:
at half rate the block waits the same time in nanoseconds, rounded up to whole
cycles. Every spacing holds at the pins across a rate switch: from a start
that takes full rate until three full-rate cycles after the switch, 140 ns,
the block registers no command that these parameters guard. The reset values suit a 100 MHz part with CAS latency 3 (20 ns tRCD,
tRP, tRRD and tWR, 50 ns tRAS, 70 ns tRC and tRFC, 7.8 us refresh). T_WR counts
from the last write word. T_RTW and T_WTR are the least number of memory-domain
cycles from a READ to the next WRITE and from a WRITE to the next READ, at
either rate. T_RTW must cover the CAS latency, the burst and one cycle of bus
turnaround (12 for CAS latency 3). Values below 8 are taken as 8. A parameter
of 0 is taken as 1.

STATUS. IDLE is high when CTRL.ENABLE is low, both domains have stopped, every
stored frame has been sent out on the east port, and every buffer and queue is
empty. It is the condition for writing a *cfg* register. IDLE does not wait for
the SDRAM initialization, whose end INIT_DONE shows. CORE_RUN and MEM_RUN
show that each domain has taken its configuration and is running. INIT_DONE
shows that the SDRAM is initialized. RATE_LO is the rate the core clock runs
at. CORE_RESET and MEM_RESET are high while ``rst_core_n`` or ``rst_mem_n`` is
asserted (seen through a synchronizer). EDAC_STALE is set when an EDAC read was
answered while the memory domain was in reset, and cleared by the next EDAC
read that the memory domain answers.

Starting and stopping. Setting CTRL.ENABLE starts both domains. Each takes a
copy of the *cfg* registers, switches its clock to the rate in RATE, and runs.
The ports can take their first transfers at the old rate, before the switch
completes.
Clearing CTRL.ENABLE stops the west port at the next frame boundary. The stored
frames still drain through the east port, and STATUS.IDLE rises when they have
left. A cleared CTRL.ENABLE takes effect only after both domains have seen the
start that came before it, so a short pulse on ENABLE cannot leave a domain
half started. A set CTRL.ENABLE takes effect only after both domains have seen
the stop before it and a start held for a frame boundary has been taken.
ENABLE cleared and set again inside a frame stops the west port at the frame
end and restarts it with the next line start. Cleared once more inside the
same frame, it stops the west port at that frame end, and no sample of the next
frame is taken.

Resets. ``hresetn`` resets the register file, so CTRL.ENABLE falls and the
datapath stops in the orderly way above. A start under way when ``hresetn``
falls is first taken by both domains, with the values written before it. A
start is under way from the first ``hclk`` edge after the ENABLE write, or,
while a domain has not yet acknowledged an earlier clear of ENABLE, from the
first edge after it has. ``hresetn`` before that edge cancels the start, and
neither domain starts. The *cfg* registers take their reset values once both
domains have seen CTRL.ENABLE low, every start before it has been taken and no
datapath reset is seen, and until then they keep their values and STATUS.IDLE
stays low. ``hresetn`` clears UNDERRUNS, LINE_ERRORS and
IRQ_STATUS; events counted before it are not counted again after it, and
events in the first four ``hclk`` cycles after it may or may not be counted.
The copies of the configuration that the domains use are not reset by
``hresetn``. A reset of either datapath domain
empties the whole datapath (both write-buffer halves, both read-buffer slots,
the queues and the frame regions) and stops it. CTRL.ENABLE is then cleared and
IRQ_STATUS.DATAPATH_RESET set, so software must set ENABLE again to restart,
and the range compressor restarts at pulse 0. While STATUS.CORE_RESET or
MEM_RESET is high, CTRL.ENABLE stays 0 and a write of 1 has no effect. After a
reset of its domain, the domain clock runs at full rate until the next start.
Events less than four ``hclk`` cycles before a datapath reset is asserted may
go uncounted, and an uncorrectable word that reaches the pins less than 80 ns
before it at half rate. ``rst_core_n`` leaves the SDRAM
initialization and refresh running. ``rst_mem_n`` initializes the SDRAM again
at the next start. An EDAC read while ``rst_mem_n`` is asserted is answered
with 0 and at most two wait states, and sets STATUS.EDAC_STALE. A strobe on
``out_block_start`` while a datapath reset is asserted, and until the core
domain has left it (within four core-domain cycles of the reset pin rising), is
ignored and is not counted in UNDERRUNS. From ``rst_mem_n``
until the first PRECHARGE ALL the command pins carry NOP, with ``phy_cke`` low
until initialization starts.
IRQ_STATUS.DATAPATH_RESET is set by a datapath reset seen while the register
file is out of reset, so a power-on reset that releases ``hresetn`` last does
not set it.

No port accepts a transfer that the logic behind it cannot take.
``in_tready``, ``out_tvalid`` and ``out_block_ready`` are low until both
datapath domains are out of reset (after ``rst_mem_n`` falls they fall within
four core-domain cycles, the time of the synchronizer that carries it). The
north port differs between the releases.

In release 1.1 ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the
moment ``hresetn`` falls until it rises, as AHB-Lite requires of a slave in
reset (AMBA 3 AHB-Lite Protocol Specification, chapter Clock and reset,
section Reset). After the release an address phase is taken in every cycle.
The register file takes transfers from the fourth ``hclk`` edge after the
release. A NONSEQ or SEQ transfer taken at an earlier edge is held, with wait
states in its data phase, and is then carried out as if it had been taken at
the fourth edge, with the right data or write effect and with ERROR only where
it would get ERROR there. It completes at the same edge as in release 1.0, and
only the cycles that it waits move from its address phase into its data
phase. An IDLE transfer always gets a zero-wait OKAY. A transfer addressed to
the block while ``hresetn`` is low also gets a zero-wait OKAY and is not
carried out. AHB-Lite has every master drive IDLE during reset, and a master
outside that reset must not address the block until ``hresetn`` has risen.

.. list-table:: Release 1.1, transfers after ``hresetn`` (edge 0 is the ``hclk`` rising edge after which ``hresetn`` rises)
   :header-rows: 1

   * - address phase in the cycle that ends at edge
     - held
     - taken by the register file at edge
     - wait states, read or write without a wait state of its own
     - completes at edge
   * - 1
     - yes
     - 4
     - 3
     - 5
   * - 2
     - yes
     - 4
     - 2
     - 5
   * - 3
     - yes
     - 4
     - 1
     - 5
   * - 4
     - no
     - 4
     - 0
     - 5
   * - ``k``, 5 or later
     - no
     - ``k``
     - 0
     - ``k + 1``

Inside the block the first stage of the ``hclk`` reset synchronizer rises at
edge 1 and its output at edge 2, which releases the register file, and the
ready register rises at edge 3. A transfer with wait states of its own adds
them after those of the table. A GEOMETRY write taken at edges 1 to 4
completes at edge 6, with 4, 3, 2 or 1 wait states. An ERROR response has
its first cycle in the cycle that ends at edge 5 and its second in the cycle
that ends at edge 6, except an out-of-range GEOMETRY write, whose ERROR
follows its wait state. An EDAC read waits for the memory domain as usual, with
its request sent at edge 4.

A transfer in progress when ``hresetn`` falls is abandoned in both releases,
and every register that it could have written is reset. An EDAC read cut
after its request has left loses the counts that the memory domain captured
for it.

The table relies on ``hresetn`` being released synchronously to ``hclk``, as
AHB-Lite releases it, within the input budget of the north port. The chip's
side of this is given in the Uvite-CTC integration notes (Resets).

In release 1.0 ``ahb_hreadyout`` is low from the fall of ``hresetn`` until
the register file has left reset, and rises at the third ``hclk`` edge after
``hresetn`` rises. A transfer that the master starts in the first cycle after
``hresetn`` waits in its address phase and also completes at edge 5. A master
that is not itself in reset during ``hresetn`` sees ``ahb_hreadyout`` low,
where AHB-Lite would have it high. Release 1.0 takes a release of ``hresetn``
at any time.

Requests that meet
------------------

- Write buffer and read buffer: a half or slot is written by one domain and
  read by the other only after a hand-off, so the two never meet on an address.
- Frame regions: a frame is written into a region only after every tile of the
  frame stored there before has been read back into the read buffer.
- Queue order: writes and reads go to different regions, so no read and write
  meet on a row. Among writes, and among reads, the scheduler may reorder
  bursts. The data is the same in any order.
- Refresh and bursts: refresh waits until each bank's running burst has ended
  and its write recovery has passed. The order of a refresh and a waiting burst
  is free.
- Register writes and a domain's start: a start takes the *cfg* registers as
  they are when it is seen. Writes to them are refused from the moment ENABLE
  is set.
- EDAC read and an error in the same cycle: the count read includes the error
  or the next read does, never neither.
