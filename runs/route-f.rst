Detailed route of run F
=======================

Run D (before)
--------------

Run D routed the sixteen clock lines, and the nets out of the regions'
BUFx24, under a non-default rule of twice the width and twice the spacing. Its
detailed route did not converge. The router's counts at the time the run was
stopped were 32,347 violations after the first iteration and 925 after the
13th, against none for run A, which had no width rule. Nearly all of the 925
were ``Rect Only`` markers on M4 and M5, with about 30 on M2, at places where
a widened clock wire met its own vias. Every layer from M2 to M7 of the
technology LEF takes rectangles only and keeps wires on their tracks
(``LEF58_RECTONLY`` and ``LEF58_RIGHTWAYONGRIDONLY``), so a wire of twice the
width leaves notches where a via of the normal width lands on it, and no
number of router iterations can remove them. The log of that route was lost
with its machine, so the figures above are those written down while it ran.

Fix
---

Commit ``561cafb`` keeps the rule at twice the spacing and drops the width.
The cost is on the clock insertion (*Clock tree of run F*).

Run F (after)
-------------

Run F routed the global-route database of commit ``f0f3709``'s flow (no
overflow, -67.5 ps on global-route parasitics) at ten threads, beside a CI
check and a bench job. The router converged in seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27167.
   [INFO DRT-0199]   Number of violations = 3560.
   [INFO DRT-0199]   Number of violations = 2203.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:49:52, elapsed time = 02:33:06, memory = 30001.93 (MB), peak = 35311.43 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 995492 filler instances.

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run F
   * - violations after the first iteration
     - 32,347
     - 27,167
   * - violations at the end
     - 925 after 13 iterations, stopped
     - 0 after 7 iterations
   * - antenna violations after routing
     - not reached
     - 0
   * - elapsed time, peak memory
     - not finished
     - 2 h 33 min, 35.3 GB

The route took twice as long as run A's 77 minutes. The first two iterations
took 51 and 54 minutes, and the machine was shared with other jobs for most of
that time, so the figure is not a measure of the design alone.

Not run
-------

* The ECO stage. The sign-off run took its views from this route directly
  (``make signoff FINAL_FROM=route``), to finish within the session.
