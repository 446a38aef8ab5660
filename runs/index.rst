====
Runs
====

Each row is one flow run of ``rfc_top``. Setup and hold are the worst slack at
the slow corner in ``func`` (``mbist`` gave the same figures in every run so
far), from ``make place-timing`` with ideal clocks and placement parasitics
until the clock tree exists. Cells are standard cells without taps, and the
area is their area without macros. A record below each run that decided
something gives the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial-rob32
     - before 89c2fa5
     - placed
     - -152.6
     - -16,190
     - not read
     - not routed
     - not routed
     - 65,407
     - not kept
     - :doc:`trial-rob32`
   * - trial-rob16
     - 89c2fa5
     - placed
     - +14.0
     - 0
     - +10.3
     - not routed
     - not routed
     - 57,965
     - 8,282
     - :doc:`trial-rob16`
   * - trial-keep
     - 7fc40fa
     - placed
     - +21.6
     - 0
     - +10.2
     - not routed
     - not routed
     - 58,390
     - 8,336
     - none (same design as trial-rob16, with the group gates kept in synthesis)
   * - trial-scan
     - ef3e7ef
     - placed, chains stitched
     - +3.1
     - 0
     - +24.8
     - not routed
     - not routed
     - 59,056
     - 8,418
     - :doc:`trial-scan`
   * - trial-route
     - ef3e7ef
     - routed, GDS
     - -4.8 (SS, extracted)
     - -4.8
     - -1.45 (FF, extracted)
     - 0
     - 0
     - not read
     - not read
     - :doc:`trial-route`
   * - first-pass
     - 96a5de0
     - routed, GDS, full sign-off
     - +12.1 (SS, sign-off)
     - 0
     - -33.8 (shift, SS); +0.13 (func, FF)
     - 0
     - 0
     - 66,932
     - 9,213
     - :doc:`first-pass`
   * - second-pass
     - 96a5de0
     - routed, GDS, full sign-off before the ECO
     - +0.8 (SS, sign-off)
     - 0
     - -1.4 (shift, FF); +0.7 (func, FF)
     - 0
     - 0
     - 67,105
     - 9,224
     - :doc:`second-pass`
   * - third-pass
     - 96a5de0
     - routed, GDS, ECO, full sign-off (one ``make signoff``)
     - +15.2 (SS, sign-off)
     - 0
     - +4.4 (shift, FF); +6.8 (func, FF)
     - 0
     - 0
     - 66,998
     - 9,229
     - :doc:`third-pass`
   * - fourth-pass
     - 96a5de0
     - routed, GDS, ECO, full sign-off (one ``make signoff``), then sign-off
       again with the run's views committed
     - +11.0 (SS, sign-off)
     - 0
     - +9.3 (func and test modes, FF); +16.7 (func, SS)
     - 0
     - 0
     - 66,722
     - 9,201
     - :doc:`fourth-pass`
   * - closure
     - 96a5de0
     - clock tree to sign-off on fourth-pass's placement, then sign-off
       again with the run's views committed
     - +17.7 (SS, sign-off)
     - 0
     - +1.4 (func and test modes, FF); +10.2 (func, SS)
     - 0
     - 0
     - 66,369
     - 9,187
     - :doc:`closure`
   * - release
     - 96a5de0
     - one ``make signoff`` from a clean checkout of 75e5105, synthesis to
       the own checks; ECO repairs hold to 10 ps; release 1.0
     - +18.3 (SS, sign-off)
     - 0
     - +7.6 (test modes, FF); +9.2 (func, FF); +14.9 (func, SS)
     - 0
     - 0
     - 66,657
     - 9,208
     - :doc:`release`
   * - framing
     - 96a5de0 with ``eco/rtl.patch``
     - framing ECO on release 1.0's final database, rebuilt in this
       checkout; missed its own hold goal
     - +15.3 (SS, sign-off)
     - 0
     - +7.0 (test modes, FF); +8.2 (func, FF); +13.6 (func, SS)
     - 0
     - 0
     - 66,716
     - 9,213
     - :doc:`framing`
   * - framing-b
     - 96a5de0 with ``eco/rtl.patch``
     - framing ECO on release 1.0's final database, with the lockup latch
       beside its flop and shift-mode hold guards
     - +14.5 (SS, sign-off)
     - 0
     - +9.2 (test modes, FF); +9.3 (func, FF); +13.4 (func, SS)
     - 0
     - 0
     - 66,720
     - 9,213
     - :doc:`framing-b`
   * - release-1.1
     - 96a5de0 with ``eco/rtl.patch``
     - clean-checkout ``make signoff`` of 581c9ed: release 1.0, then the
       framing ECO, both signed off; databases bit-identical to run
       release's and run framing-b's
     - +14.5 (SS, sign-off)
     - 0
     - +9.2 (test modes, FF)
     - 0
     - 0
     - 66,720
     - 9,213
     - :doc:`release-1.1`
   * - shiftgate
     - 96a5de0 with ``eco/rtl.patch`` and ``eco/shiftgate/rtl.patch``
     - shift gate ECO on release 1.1's final database: the SRAM macros idle
       in ``shift`` (release 1.2)
     - +15.3 (SS, sign-off)
     - 0
     - +8.7 (test modes, FF); +9.3 (func, FF); +14.9 (func, SS)
     - 0
     - 0
     - 66,759
     - 9,217
     - :doc:`shiftgate`
