r17: the kit's density decks on release 1.1's GDS
=================================================

Release 1.1's filled GDS (``build/eco11/final/final.gds`` of commit 13e3582,
the ECO database with ``final.odb`` MD5 117e18376b…) had not been through the
density decks. They ran once, by sign-off's DRC with the density rules, from a
configuration that included release 1.1's own and set ``[decks] density =
true``, as ``signoff/density.toml`` does for the main configuration::

  signoff run <config> --only drc -j 4 --out <folder>
  FAIL  drc          3 of 4 items passed, 2465 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1235.28, 623.70) in uvite_ctc
  SIGNOFF FAIL uvite_ctc-eco11 (not signed off): 0 passed; failed: drc

The result is release 1.0's (r10): every rule passes but TM2.c, because the
block draws no TopMetal2, which the chip fills over it (integration notes,
Metal fill). Global densities from the deck's log:

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.0 (r10)
     - release 1.1 (r17)
     - rule
   * - Activ
     - 40.87%
     - 40.87%
     - 35 to 55%
   * - GatPoly
     - 25.46%
     - 25.46%
     - at least 15%
   * - Metal1
     - 41.78%
     - 41.78%
     - 35 to 60%
   * - Metal2
     - 39.25%
     - 39.25%
     - 35 to 60%
   * - Metal3
     - 41.91%
     - 41.92%
     - 35 to 60%
   * - Metal4
     - 42.66%
     - 42.65%
     - 35 to 60%
   * - Metal5
     - 42.47%
     - 42.47%
     - 35 to 60%
   * - TopMetal1
     - 35.05%
     - 35.05%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70% (TM2.c, left to the chip)

The deck left one marker, TM2.c's, so no windowed density rule misses on any
layer.
