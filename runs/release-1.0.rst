Release 1.0 run
===============

Release 1.0 is commit ``20fad2d``. It changes no RTL and no flow stage up to
the final database: the outline is set as numbers in the block's setup instead
of being derived, the hand-off step writes more views and checks more, and the
sign-off configuration names the committed views and the planted faults. The
question for this run was whether a clean rebuild of that commit gives run H
again, and whether the sign-off command passes it with its release bars.

We cloned ``20fad2d`` into a fresh folder beside the locked limits, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. The
target ran the sign-off command once, as ``signoff run signoff/slc.toml -D
build=build/slc --out build/signoff/slc --release``, in place of a plain run
followed by a second run with ``--release``. The two differ only in the release
bars and the planted faults, so one run saves about 45 minutes. It then ran the
project's own checks with ``make -k layout-checks``. Nothing else heavy ran on
the machine, apart from CI of the same commit during the first stages (on
seven other cores).

Databases
---------

Every saved database of the rebuild has the same MD5 sum as run H's build:
``floorplan.odb``, ``pdn.odb``, ``global_place.odb``, ``place.odb``,
``clock.odb``, ``global_route.odb``, ``route.odb``, ``eco_repair.odb`` and
``eco.odb``, and so has the final netlist. The floorplan database in
particular is unchanged by the frozen outline (``e451664b``), so the die, the
pins and the LEF did not move. The routed picture came out the same file as
``doc/images/route.png``, and each committed hand-off view is byte for byte the
one that the rebuild wrote.

.. code-block:: text

   [INFO FLW-0022] swapped 13626 flops to scan flops
   [INFO FLW-0041] routed: setup 21.2 ps, hold -11.4 ps
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The command passed every group that applies. The lines that are new to this
run, and the verdict:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        42 of 42 items passed, 1026 s
   PASS  routing      6 of 6 items passed, 2313 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 175 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS slc: 31 passed; not applicable: frozen, antenna, levels

``rebuilt`` compared the eight committed hand-off views with the rebuilt ones.
``goals`` held the die to the frozen area (79,905.9 um2 against at most
79,906) next to the two throughput goals. ``faults`` planted each of the eight
project faults in a copy of the project and saw the check fail with its words.
``record`` found every main figure within 2% of ``runs/signoff.csv``: setup
+18.8 ps at SS and hold +1.5 ps at FF, as in run H. The lock passed here,
since the locked limits were beside the clone.

Project checks
--------------

.. code-block:: text

   clock SS: insertion 341.3 ps, skew 63.7 ps over 13575 sinks
   cells 85045: hold buffers 6.97% of cell area, SLVT 6.99% of cells, utilization 55.42%
   AXI port registers at SS: 1633, 0 ports without a register
   clock edge func corner FF transition 10 ps: hold 1.5 ps at u_mover.bptr_low_q[10]$_DFFE_PP_/D, setup 197.5 ps
   clock edge func corner FF transition 60 ps: hold 1.5 ps at u_mover.bptr_low_q[10]$_DFFE_PP_/D, setup 196.9 ps
   liberty SS: 1766 figures compared, 1338 over their bound, 0 missing on one side
   FOUR-STATE PASS
   SCAN-SHIFT PASS

The clock, cell-share, port-latency, clock-edge, four-state and scan shift
checks pass. The hold share now counts the ECO's delay cells (6.97%, where run
H's first count gave 6.82%). The Liberty check, in the form of this commit,
fails at SS, TT and FF (1,338, 1,457 and 1,620 of 1,766 figures over 5 ps), as
it did on run H's build before the release, so ``make signoff`` ended with a
non-zero status. That failure is listed open as ``liberty_check``.

Stage times
-----------

==============================================  ==========
stage                                           time
==============================================  ==========
synthesis to the global route                   49 min
detailed route                                  69 min
ECO repair and ECO route                        71 min
final views, GDS, picture and hand-off views    12 min
sign-off command with the planted faults        41 min
project checks                                  14 min
whole target                                    4 h 17 min
==============================================  ==========

Not run or not judged
---------------------

* The sign-off command ran once with ``--release`` rather than twice.
* The Liberty check in this commit compares the views with flat timing under
  the sign-off derates. Its corrected form (after the release, with both sides
  nominal) was run on run H's final database, which is the same file as this
  run's (*Liberty views against flat timing on run H*).
* ``runs/signoff.csv`` was not renewed.
