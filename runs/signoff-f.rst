Sign-off of run F
=================

Run F's detailed route (*Detailed route of run F*) went straight to the final
views, GDS, hand-off views and ``make signoff FINAL_FROM=route
SIGNOFF_FLAGS=--record`` at twelve threads, with the ECO stage left out to
finish within the session. The sign-off command ran in full at SS, TT and FF
in both modes. The project's layout checks ran beside it as ``make
layout-checks``.

Results of the sign-off command
-------------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   FAIL  rtl          4 of 6 items passed
   FAIL  electrical   11 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        38 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       23 of 23 items passed

The failures:

.. code-block:: text

   fail setup/func/SS: -0.10067 ns (at least 0), _125172_/QN to u_mover.dst_bp_wdata_q[82]$_DFFE_PP_/D; 1118 of 28672 endpoints miss, by 18.38 ns in all
   fail hold/func/FF: -0.00136 ns (at least 0), u_mover.wfifo[0][260]$_DFFE_PP_/QN to m_axi_wstrb[4]$_DFFE_PP_/D; 1 of 28654 endpoints miss
   fail hold/shift/TT: -0.001311 ns (at least 0), scan_in[9] to u_mover.stage_low_q[220]$_DFF_P_/SI; 2 of 28669 endpoints miss
   fail hold/shift/FF: -0.009132 ns (at least 0), scan_in[13] to u_rewriter.entry_barrier[1][10]$_DFFE_PP_/SI; 4 of 28669 endpoints miss
   fail slew/func/SS: 36 pins over; worst u_mover.bptr_low_q[39]$_DFFE_PP_/SE 0.3279 ns (at most 0.32)
   fail slew/func/TT: 67.165 ps (at most 60), u_mover.wfifo[0][287]$_DFFE_PP_/CLK; 18 of 13347 pins over
   fail registers: 5233 of 13377 registers' next states differ from the RTL
   fail macros: 9 of 2016 macro inputs differ from the RTL

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - clock insertion (limit 350 ps)
     - 339.3 ps
     - 285.7 ps
     - 262.5 ps
   * - clock skew (limit 80 ps)
     - 61.3 ps
     - 51.4 ps
     - 47.5 ps

The four-state simulations of the synthesized and final netlists passed, and
the scan shift simulation of the final netlist passed (``SCAN-SHIFT PASS``,
1,013 shift cycles at 10.0 ns, 16 chains of at most 885 flops).

``cells 83101: hold buffers 6.62% of cell area, SLVT 6.35% of cells,
utilization 55.46%``. The AXI port registers (1,225) were found at every
corner, with a mean clock latency of 275.1 ps at SS (256.4 to 289.4 ps) for
the hand-off.

Diagnosis
---------

* Setup. The placed design was at -3.3 ps on ideal clocks after the buffer
  chain was removed, and -67.5 ps after global route with propagated clocks.
  The route and extraction added about 33 ps on the worst path. The worst
  path starts at a state flop that synthesis recoded (``_125172_``), so its
  RTL name is lost, and ends at the destination back-pointer write data.
  The commit-link FIFO entries, loaded from the registered MOVE stage, come
  next at about -60 ps.
* Hold. Five endpoints by at most 9.1 ps, all of which the ECO stage's hold
  repair at a 10 ps margin is written for.
* Slew. The scan-enable leaves of the mover's back-pointer registers, 8 ps
  over. The bins of the scan-enable tree there hold more loads than elsewhere.
* ``rtl``. The comparison of the final netlist with the RTL differs on 5,233
  registers, while the synthesized netlist is equivalent. Its cause was not
  analysed in this run.

Not run
-------

* The ECO stage, so no setup, hold or slew repair on extracted parasitics.
* Any second attempt on the failures above.
* The items that the sign-off command reports after ``macros`` had not
  printed when this record was written, and the run's final verdict line is
  not quoted here. It cannot be SIGNOFF PASS with the failures above.
