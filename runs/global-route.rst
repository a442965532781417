Global route on trial 1
=======================

The first global route ran on run C of *Clock stage on trial 1*, with the
platform's 25% derating on every layer. After 21 of its 100 extra iterations it
still had overflow and was stopped. A second route of the same database, cut
to five iterations with ``-allow_congestion``, gave the map:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1310709        325036           24.80%             2 /  0 / 204
   M4             1318471        198714           15.07%             3 /  0 / 421
   M6             1301321        312573           24.02%             2 /  0 / 2035
   Total          8637256       1584567           18.35%             8 /  2 / 2674

Of the 2,530 congested cells 2,529 were horizontal, and all lay west of x =
160 um and south of y = 170 um, over the four staging columns. The macros block
M1 to M4, so the east-west traffic between the AXI pins, the staging banks and
the mover's control crosses the columns on M6, the only horizontal layer above
them, where the power straps also take their share. The same route also had to
carry ``scan_en`` as one net of 13,579 pins.

Run E of the clock stage buffered ``scan_en``, and ``flow/slc/global_route.tcl``
now derates M6 by 5% instead of 25%. The route then converged after 10 extra
iterations:

.. code-block:: text

   M6             1685911        347382           20.61%             0 /  0 /  0
   Total          9021846       1428027           15.83%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 980912 um

.. list-table::
   :header-rows: 1

   * - figure
     - C, 25% on M6
     - E, 5% on M6
   * - overflow (cells)
     - 2,674
     - 0
   * - wire length (um)
     - 1,091,532
     - 980,912
   * - worst setup slack after repair (ps)
     - not reached
     - -174.3
   * - total negative slack after repair (ns)
     - not reached
     - -126.9
   * - hold after repair (ps)
     - not reached
     - +15.1 (58 hold buffers added)

Repair on the routed parasitics used sizing and pin swaps only, bounded to 400
moves on a quarter of the failing endpoints, because the full move set had
stalled in the clock stage. Timing is far from met at this point. On estimated
parasitics 3,350 endpoints failed, 36 of them by over 100 ps (all clock-gate
enables in ``u_rewriter``), 552 by 50 to 100 ps and the rest by less. The
failures come from RTL path depth and from the tree's 93 ps skew, not from the
route, so we went on to detailed routing to bring the route, view and
sign-off stages up on trial 1, knowing that this database cannot sign off.

Not checked here: antennas, since the technology LEF has no antenna rules and
``check_antennas`` reports nothing to repair.
