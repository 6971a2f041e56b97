r04: testbench, mutants and models
==================================

``signoff run signoff/uvite_ctc.toml --only lock,design,bench,mutants -j 8``
at commit 8e12790, with the twelve bench runs, and ``make model`` and
``make clock-bench`` at commit 553ef33 (the clock unit and the models are the
same at 8e12790).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        18 of 18 items passed, 59 s
  FAIL  mutants      1 of 2 items passed, 177 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

.. list-table:: Figures of the ``workload`` run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_in_cycles_per_sample_hi``
     - 1.154
     - 2.0
   * - ``bench_out_cycles_per_sample_hi``
     - 1.385
     - 2.0
   * - ``bench_in_cycles_per_sample_lo``
     - 1.137
     - 2.0
   * - ``bench_out_cycles_per_sample_lo``
     - 1.407
     - 2.0
   * - ``bench_out_start_latency_cycles``
     - 2
     - 6

The bench went through three rounds against the RTL. The first found that
ingress kept waiting for another frame when ENABLE fell between frames, so
STATUS.IDLE never rose, and that an AHB transfer in the first cycle after
``hresetn`` was taken while the register file was still in reset (both fixed
in 7de3bd6). The second found an underrun counted for a strobe in the first
core cycle after ``rst_mem_n`` rose (fixed in 4f012ef). The third, written for
the surviving mutants, found that ``hresetn`` alone made the register file
count every earlier line error and underrun again (fixed in 93d5534). The
mutants caught rose from 21 to 24 of 30 with the ``deep_queues`` run, the
clock-enable reset check and the counter check across ``hresetn``.

The six survivors stay in ``signoff/pending`` with their reasons: five change
only which deep scheduler entry wins ACTIVATE or PRECHARGE, which the interface
leaves free, and one moves a write-buffer SRAM write to the falling edge of its
clock, which a zero-delay simulation cannot see.

The twelve runs take 30.3 s together in the project's runner (``make bench``),
under the 40 s that the sign-off command asks for; its bench check takes 56 to
59 s of wall time, its own Verilator build included. The four-state runs
(``make bench-fourstate``) pass 8 of 8, with five random start states of
``reset_all``.

``make model``::

  PASS bank: 46066 states, 305584 rules, 2 s
  PASS bank_design: 481427 states, 2371637 rules, 16 s
  PASS sched: 1808226 states, 5469056 rules, 47 s

``make clock-bench``::

  FIGURE clock_min_pulse_core_ns 4.1665
  FIGURE clock_min_pulse_mem_ns 5.0000
  FIGURE clock_switch_slow_cycles_max 6.44
  CLOCK BENCH PASS

``signoff run signoff/uvite_ctc.toml --only coverage`` at the same commit,
once, outside CI (coverage joins CI at RTL freeze)::

  PASS  coverage     3 of 3 items passed, 51 s
        lines 99.644 % (at least 90), 1401 of 1406 covered
        branches 98.861 % (at least 90), 521 of 527 covered

Not run here: gate-level simulation, and a different draw of mutants
(``--seed``).

Crossings and structure were also run on the placed and stitched design of
r02 (a copy of the configuration naming ``build/place_detail/placed.def``, not
committed). The first run listed four unread AHB input bits and seven crossings
from chain ends to the ``scan_out`` ports; both now have entries with their
reasons in the configuration, and the second run gave::

  PASS  structure    7 of 7 items passed, 5 s
  PASS  crossings    15 of 15 items passed, 11 s
