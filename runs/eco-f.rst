ECO on the route of run F
=========================

The ECO stage (``flow/slc/eco.tcl`` of commit ``e675942``) was run on run F's
routed database at eight threads, outside make, with its build folder apart
from run F's. It did not finish: the detailed route stopped in its first pass.
What it showed before that decided the setup repair of run G.

Timing on extracted wires
-------------------------

The first attempt extracted the routed wires and timed them at once. It read
+38.2 ps of setup and -42.2 ps of hold, against -100.7 ps and -1.4 ps at
sign-off, and went on to insert 227 hold buffers for misses that were not
there. Extraction with one process corner annotates one analysis corner, so
the slow corner was timed without wires. The stage now writes the SPEF and
reads it back for both corners, as the final views already did. It then read
the sign-off figures exactly:

.. code-block:: text

   [INFO FLW-0041] routed: setup -100.7 ps, hold 0.4 ps

The second attempt stopped in ``repair_timing`` with RSZ-0089, because no
wire RC was set for the nets that repair changes. The stage now sources the
platform's layer RC after reading the SPEF.

Setup repair
------------

On all 1,036 failing endpoints, with Vt swaps, sizing, pin swaps and
buffering, the repair reached the sign-off limit in 396 resizes, 363 of them
Vt swaps, and no new buffer:

.. code-block:: text

   [INFO RSZ-0094] Found 1036 endpoints with setup violations.
          0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -100.668 | -31441.5 | -17484.0 | 1036 | u_mover.dst_bp_wdata_q\[82\]$_DFFE_PP_/D
       final |  0 | 396 | 0 | 0 | 102 | +0.0% |    0.079 | -28439.2 |      0.0 |    0 | m_axi_awaddr\[18\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 396 instances: 33 up, 0 up match, 0 down, 363 VT

Run F's global-route repair had worked on a quarter of the endpoints with
sizing and pin swaps alone. SLVT stood at 6.35% of the cells, against the
28% allowed, so Vt swapping had room. Run G's global-route stage repairs
every endpoint with Vt swaps, toward a margin of 30 ps for the loss from
global-route estimates to extracted wires (33 ps in run F).

Hold repair then inserted 190 delay cells, the scan-path repair five
buffers, and 16 clock leaves of over 44 flops were halved.

Detailed route
--------------

The stage destroyed the wires of the 2,479 nets of new, moved or resized
cells and routed incrementally. After the first pass the router reported
``checkConnectivity break`` on 10,598 nets, most of them untouched by the ECO
(``_000003_``, ``free_data[10]``), and the process ended, at a peak of about
43 GB. No routed ECO database was written, so the repair above was not timed
on extracted wires after routing and no sign-off was run on it.

The stage now destroys every signal wire after the incremental global route
and lets the router work from the updated guides. That costs a full detailed
route. It has not been run yet.

.. list-table::
   :header-rows: 1

   * - figure
     - run F route
     - ECO, before routing
   * - setup WNS at SS
     - -100.7 ps (1,118 endpoints)
     - +0.08 ps (repair estimate)
   * - resizes
     - (none)
     - 396, of which 363 Vt swaps
   * - hold delay cells added
     - (none)
     - 190
   * - clock leaves halved
     - (none)
     - 16
   * - detailed route
     - 0 violations
     - stopped, 10,598 nets broken
