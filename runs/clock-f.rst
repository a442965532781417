Clock tree of run F
===================

Run F took commit ``2a11b23`` (the registered rewriter requests of ``fa2e8ae``
and the clock lines at twice the spacing only, ``561cafb``) from synthesis to
the clock stage at eight threads, in a work tree of its own. The tree is the
tap-line structure of *Clock tap lines*, unchanged but for the rule on the
lines. Run D had routed the lines and the region nets at twice the width and
spacing, and its detailed route never converged (*Detailed route of run F*),
so run F keeps the double spacing and drops the double width.

Insertion
---------

``scripts/clock_report.tcl`` on the clock-stage database, at SS with
estimated parasitics (clock wires at the M5 values), gave:

.. code-block:: text

   FAIL: insertion 375.7 ps at u_records.u_bank3.u_ram/clk, over 350.0 ps
   clock SS: insertion 375.7 ps, skew 46.1 ps over 13286 sinks
   sram_late_ps 346.1 to 375.7

The stage's own padding pass already put the regions' latest flops at 345.9
to 367.5 ps before any pad buffer was added:

.. code-block:: text

   [INFO FLW-0033] tap padding pass 0: regions' latest flops 345.9 to 367.5 ps, target 365.7 ps, pad delay 23.2 ps

The late clock path to one of the latest flops (``report_checks`` at SS, same
parasitics) splits as follows:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - late arrival at its end (ps)
   * - pin and pin buffer
     - BUFx24 driving 17 line drivers (40.8 fF)
     - 39.2
   * - line
     - BUFx12f and five INVx11 over about 470 um
     - 230.9
   * - pad and last repeater
     - one BUFx2 pad, INVx11
     - 293.5
   * - region
     - H-tree wire to a BUFx24, then a BUFx12f leaf
     - 367.8

The line is two thirds of the insertion. Each 95 um repeater stage takes 27
to 41 ps at single width, since the wire resistance of M5 (19.3 ohm/um in the
platform's figures) dominates. With twice the width, run D's estimate at
global route was 311.1 ps, so the width rule was worth about 55 ps, which
matches the difference seen here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run D (double width and spacing)
     - run F (double spacing)
   * - SS insertion, estimated
     - 311.1 ps at global route
     - 375.7 ps at the clock stage
   * - SS skew, estimated
     - 37.2 ps
     - 46.1 ps
   * - hold buffers at the clock stage
     - not recorded here
     - 505
   * - setup WNS / TNS after the stage, both corners loaded
     - -102.5 ps / -63.1 ns
     - -86.5 ps / -27.1 ns

Attempts on the insertion limit
-------------------------------

Three different structures have now been tried against the 350 ps limit:

* The stock tree builder, with the SRAM clocks on the register tree (*Clock
  stage*, run A). It missed on insertion and skew at SS.
* Tap lines at twice the width and spacing (run D). The estimate met the limit
  at 311.1 ps, and the detailed route did not converge on the widened wires.
* Tap lines at twice the spacing (this run). It routes, and it misses the
  limit by about 26 ps on the estimate.

The limit therefore stays in the pending list with run F's figure, and the
extracted figure of the sign-off run replaces the estimate there. Two changes
would attack the line directly and have not been tried: a wider rule on M6
and M7 only, whose resistance is about 40% lower than M5's, with the lines
kept on those layers, which the global router of this flow cannot be told per
net; and fewer, larger tap regions, which shorten the longest line by about a
tenth and lengthen the H-trees below it.

Not run
-------

* TT and FF were not measured at the clock stage. The sign-off run's
  ``clock-report`` target measures all three corners.
* The structure was not rebuilt with the width rule on any single layer.
