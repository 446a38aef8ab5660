===========
release-1.1
===========

Run release-1.1 is the clean-checkout ``make signoff`` of release 1.1: one
``make signoff`` at commit 581c9ed in a fresh clone beside the locked limits,
with an empty build folder, at 8 threads. The target builds release 1.0 from
synthesis to its hold ECO, then the framing ECO on that database, the views
of both, and runs ``signoff run`` with ``--record`` and the own checks on
each final database with its own configuration and chain description.

.. image:: framing-b-route.png
   :width: 280
   :alt: Routed rfc_top, run framing-b, release 1.1

Result
======

The run started at 01:29:29. Release 1.0's sign-off ended ``SIGNOFF PASS`` with 30 checks passed at 06:04 (``runs/release-1.1-signoff.txt``). Release 1.1's sign-off then ended ``SIGNOFF PASS rfc_top_framing: 31 passed`` (``runs/release-1.1-framing-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Own checks
   * - ``signoff/rfc_top.toml`` (release 1.0)
     - ``SIGNOFF PASS``, 30 passed
     - all pass (``runs/release-1.1-own-checks.txt``)
   * - ``signoff/rfc_top_framing.toml`` (release 1.1)
     - ``SIGNOFF PASS``, 31 passed (``runs/release-1.1-framing-signoff.txt``)
     - not recorded: they were running when the records were committed, and their log was lost with the machine; on the same database (bit-identical) they all passed in run framing-b (``runs/framing-b-own-checks.txt``)

The databases equal the ones built before, compared by SHA-1: release 1.0's
routed database (``5_route.odb``) and its hold ECO's final database
(``fd439bed09cf6523a26070e219f8c5367439e323``, run release's) are
bit-identical to the ones in the checkout of run framing-b, and so is the
framing ECO's final database (``7d626ad5b775dab1e73d2c74ac548d57a0ed95fd``,
run framing-b's). The patched RTL's synthesized netlist differs from run
framing-b's only in the source paths that Yosys writes into its attributes.

Stages
======

Times from the clone's logs (start 01:29:29):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
     - Result
   * - Release 1.0: synthesis, floorplan
     - 3:00
     - 
   * - Placement, scan stitching
     - 6:03
     - 
   * - Clock tree
     - 8:04
     - 
   * - Global routing
     - 6:53
     - 
   * - Detailed routing
     - 65:50
     - 0 violations
   * - Fill, final report, GDS
     - 4:56
     - 
   * - Hold ECO of release 1.0
     - 61:03
     - 285 hold and 3 slew buffers, routed clean (8,587 markers after the
       first pass, then 796, ..., 0)
   * - Its final report and GDS
     - 4:27
     - 
   * - Macro Liberty copies and release 1.0's views
     - about 9 min
     - 
   * - Synthesis of the patched RTL
     - 2:41
     - 
   * - Framing ECO stage
     - 62:19 (with ``eco/shift_hold.tcl``)
     - 116 new cells, 1,615 nets to route again, routed clean
   * - Its final report, GDS and release 1.1's views
     - 8:13 (05:27:46 to 05:35:59)
     - 
   * - Sign-off and own checks, release 1.0
     - about 29 min of sign-off (05:35:59 to 06:04:50), then the own checks
     - 
   * - Sign-off and own checks, release 1.1
     - sign-off ended before 06:44; the own checks' end was not recorded
     - 

What failed or went unchecked
=============================

* A first clean-checkout ``make signoff`` at 581c9ed was stopped by the
  kernel in release 1.0's detailed routing (signal 9, out of memory at
  22 GB), while a ``--release`` sign-off run of the framing configuration
  ran beside it in another checkout. This run was started again from a
  fresh clone with nothing heavy beside it, except CI at low priority during
  its first 18 minutes (placement and clock tree).
* Release 1.1's own checks in this run were still running when its records
  were committed, and the run's log was lost with the machine, so their
  verdict is not recorded. Run shiftgate's checkout built the same database
  again (bit-identical) and ran them on it: every check passed except the
  chain shift simulation's SRAM access check, which was added afterwards for
  release 1.2 and fails on release 1.1 by design
  (``runs/shiftgate-before.txt``).
* ``make signoff`` records its figures (``--record``) rather than comparing
  them with ``runs/signoff.csv``; the ``--release`` runs compared them
  (``runs/release-release.txt``, ``runs/framing-b-release.txt``).
