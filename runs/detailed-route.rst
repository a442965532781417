Detailed route of the first sign-off run
========================================

The first ``make signoff`` built the working tree's RTL (69,731 synthesized
cells) through the clock stage and global route (rows ``signoff-flow-clock``
and ``signoff-flow-global-route`` of the table) and into detailed routing. The
global route had no overflow, and setup stood at -108.0 ps after repair, so
this route was started with timing far from met, to bring the route, view
and sign-off stages up at all. The router converged to four markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25123.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3071.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 81.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 4.        (iterations 6 to 63)
   [INFO DRT-0267] cpu time = 09:27:44, elapsed time = 01:17:26, memory = 28333.98 (MB), peak = 34434.87 (MB)
   Total wire length = 688406 um.

All four are the same case, one in each staging bank:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_mover.u_stage0_lo.u_ram net:u_mover.u_stage0_hi.rdata\[0\]
       bbox = (26.1600, 86.1600) - (26.1840, 86.2080) on Layer M4

The two macros of a bank are stacked with no gap, and ``rd_out[0]`` of the
upper macro lies at its bottom edge, so its M4 access wire comes within the
spacing rule of the lower macro's obstruction. No routing setting can clear
this. The floorplan has to leave a small gap, closed by a hard blockage, or
shift the upper macro, between the two macros of each bank.

The stage then stopped in filler placement, before the database was written,
so the route was lost:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Every Vt has its own implant, and the filler list held only the LVT fillers.
It now holds FILLER and FILLERxp5 of all three Vts (a test on the trial 1
placement placed 1,008,004 fillers without error), and ``flow/slc/route.tcl``
writes ``route_unfilled.odb`` right after the router, so that a failure in the
later steps no longer costs the route.

Not run: the views, the GDS, the sign-off command and the project's layout
checks on a routed database. The second ``make signoff``, started after these
fixes, had to synthesize again because the RTL had changed since the first.
