r16: power per mode on release 1.1
==================================

Release 1.1's routed database (``final.odb`` MD5 117e18376b…, the ECO of
commit 13e3582, built by ``make eco-layout`` in the working checkout) was
measured by sign-off's power check once in each mode, with the activity of the
``workload`` run on its routed netlist at the typical corner. Each run used a
configuration that included release 1.1's own and added the mode and window
under ``[power]``::

  signoff run <config> --only power -j 4 --out <folder>
  [power] mode = "func_hi", from_ns = 36000, to_ns = 151000
  [power] mode = "func_lo", from_ns = 323000, to_ns = 555000

The windows are the frames over which the bench measures throughput
(specification, Power). The same activity run, rerun with ``+progress`` by
``scripts/power_windows.py``, gave the frame ends that fix them::

  func_hi: steady frames 0 to 3 end at 35207.683 and 151416.979 ns; window 36000 to 151000 ns, 99.0% of them
  func_lo: steady frames 5 to 8 end at 322780.687 and 555682.651 ns; window 323000 to 555000 ns, 99.6% of them

Those frame lines are kept in ``tests/power_windows/workload_frames.txt``,
on which ``make power-windows-bad`` shows the check failing for a window
into the drain, one over the rate switch and one that is too short.

Results
-------

``func_hi`` gave 33.865 mW, which is the budget B of ``func_hi``, and
``func_lo`` 17.710 mW, 0.778 mW above B/2 (16.932 mW). By part
(``scripts/power_breakdown.py``, mW):

.. list-table::
   :header-rows: 1

   * - part
     - instances
     - ``func_hi``
     - ``func_lo``
   * - clock network (tree cells, clock gates, clock muxes)
     - 1,256
     - 5.017
     - 2.773
   * - registers
     - 3,806
     - 10.361
     - 5.506
   * - combinational logic
     - 129,565
     - 1.747
     - 0.996
   * - hold cells
     - 1,319
     - 0.437
     - 0.232
   * - SRAM macros
     - 8
     - 16.222
     - 8.120
   * - leakage
     - all
     - 0.082
     - 0.082
   * - total
     -
     - 33.865
     - 17.710

The instance count of combinational logic includes the fill, decap and tie
cells, which draw no dynamic power. The SRAMs take almost half of the power
and follow the rate, since the macro's clock costs energy only on an access.

What does not follow the rate: the instances whose power falls by less than
a fifth from ``func_hi`` to ``func_lo``.

.. list-table::
   :header-rows: 1

   * - part
     - instances
     - ``func_hi``
     - ``func_lo``
     - cause
   * - clock network
     - 119
     - 0.530
     - 0.533
     - the ``hclk`` tree, which runs at 60 MHz in both modes, and the pad
       clocks ahead of the dividers and rate muxes
   * - registers
     - 204
     - 0.575
     - 0.605
     - the ``hclk`` registers of the register file that are not behind its
       configuration gate (EDAC capture 0.082, the two error counters 0.041
       each, the Gray synchronizers and interrupt state), and the clock
       unit's dividers and enables, which run on the pad clocks
   * - combinational logic and hold cells
     - 936
     - 0.028
     - 0.028
     - the register file's logic
   * - leakage
     - all
     - 0.082
     - 0.082
     - constant

Refresh follows time, not the rate, but its share is inside the scheduler's
registers and logic, which do halve in this table. In all 1.245 mW of
``func_lo`` does not follow the rate, so half of it, 0.62 mW, stands above
B/2 whatever else halves; the rest of the 0.778 mW is switching that more
than halves its window, mostly registers clocked every cycle while they hold
their value. An ungated register costs 2.2 to 2.6 uW in ``func_lo``, and one
behind a closed clock gate 0.06 uW. The banks that cost most in ``func_lo``
are the egress FIFO (160 flip-flops, 0.384 mW), the capture registers of the
read and write buffers (128 each, 0.312 and 0.303 mW), the PHY's read word
(72, 0.291 mW) and the read buffer's write data (128, 0.290 mW); every one
is loaded on some cycles only.

Not run here: the other sign-off checks (the database is release 1.1's, signed
off in r15).
