r01: first synthesis and the queue depth
========================================

The whole RTL was synthesized at the slow corner (``make synth
QUEUE_DEPTH=N``) at the three depths that bound the accepted range, to choose
the depth nearest the planned 31,000 cells.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells
     - cells without buffers
     - area
     - ``ctc_sched`` alone
   * - 8
     - 12,364
     - 9,555
     - 224,746 um2
     - 4,964
   * - 16
     - 15,943
     - 12,053
     - 277,420 um2
     - 8,553
   * - 24
     - 19,428
     - 14,469
     - 329,552 um2
     - 12,147

No depth from 8 to 24 comes within 15% of 31,000 (26,350 to 35,650). The
scheduler is the only unit whose size follows the depth, at about 450 cells per
entry pair, so reaching 31,000 would take a depth of about 50. Depth 24, the
nearest, is the chosen value, and the specification states the shortfall with
the count by unit. Neither padding nor a cut of function was made. The other
units, from the build that keeps them apart, are ``ctc_addrgen`` 1,289,
``ctc_ahb`` 1,363, ``ctc_phy_if`` 1,459, ``ctc_egress`` 1,066, ``ctc_rbuf``
985, ``ctc_wbuf`` 792, ``ctc_ingress`` 566, ``ctc_clock`` 56 and
``ctc_reset`` 25 cells.

Scan flip-flops, the ``scan_en`` tree and repair take the placed design of r02
to 24,371 instances, still 21% under the plan.
