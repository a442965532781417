ECO on the route of run G
=========================

Run G was rebuilt on a new machine from the same commit (``4aadfef``, flow of
``ecbb14d``), at eight threads to the global route and twelve for the detailed
route. Every stage repeated run G's figures: -50.1 ps and -398.6 ps of TNS at
global route, and the same router violation counts in each of the seven
iterations (28,363 to 0). At twelve threads on an idle machine the detailed
route took 1 h 01 min, against 2 h 16 min at ten threads before.

The ECO stage of ``e675942`` could not be used as it was. Run F had shown that
routing from the kept wires broke 10,598 nets. Three causes were found and
each was tried on a small routed test outside the project before run G's ECO:

- The session extracted the wires itself, and extraction drops the router's
  patches from the database in memory. Extraction now runs in a session of its
  own that saves no database (``route.spef``).
- A pin swap, a removed buffer or a moved clock sink changes a net's pins
  without moving or resizing any of its cells, so those nets kept wires to
  the wrong pins. Nets are now compared pin by pin before and after repair.
- The incremental global route may route an unchanged net again. Its guides
  then no longer cover its wires. Unchanged nets now keep the guides that the
  detailed router left.

Repair on extracted wires
-------------------------

.. code-block:: text

   [INFO FLW-0041] routed: setup -32.3 ps, hold -22.4 ps
          0* |  0 |  0 | 0 | 0 |  0 | +0.0% | -32.302 | -28566.7 | -79.4 | 4 | m_axi_wdata\[95\]$_DFFE_PP_/D
       final |  0 | 12 | 0 | 0 | 10 | +0.0% |  -8.032 | -28434.0 |  -8.0 | 1 | m_axi_awlen\[6\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
   [INFO RSZ-0043] Swapped pins on 10 instances.

Twelve Vt swaps and ten pin swaps took three of the four setup endpoints
through. The last, ``m_axi_awlen[6]``, is 27 cells deep from
``u_mover.write_cursor[0]`` (the 4 KB boundary and burst length), every cell is
already SLVT, and its capture clock arrives 40 ps before the launch clock at
SS. Buffering moves could not be used: in an incremental global route the
repair estimates a changed net from its global route and stops with RSZ-0074 on
any net changed earlier in the session, and without the incremental route a
pin swap crashes in the router's net bookkeeping (``addDirtyNet``). Both were
seen on the small test.

Hold repair with ``repair_timing`` moved the worst functional hold endpoint,
the scan input of ``m_axi_wdata[41]`` from ``u_mover.rin_data_q[94]``, from
-22.4 ps to -31.0 ps in 53 resizes and two buffers, and stopped
(RSZ-0064), although that pin has 820 ps of setup slack. The stage now puts a
delay cell (HB1xp67) straight in front of each pin that still misses hold by
the 10 ps margin and has 50 ps of setup slack to spare: 25 cells in the first
pass and three in the second. The pins left are the demand-link input
registers ``u_rewriter.in_data_q`` and ``free_ready``, fed from ``free_valid``,
whose setup slack is 18 to 49 ps. Under the functional constraints the worst
hold is then -0.8 ps at FF.

Legalization with every unchanged cell locked placed all 192 new, moved
or resized cells, at most 24.1 um from where repair put them. The stage
destroyed the wires of 835 nets (those cells, 202 cells beside them and every
net whose pins changed) and restored the kept guides of 15 unchanged nets that
the incremental global route had routed again.

Detailed route
--------------

Routed from the kept wires, the router computed pin access for the 5,139 pins
of changed nets only. It went from 2,998 violations after the first iteration
to 683 after the second, then stopped at the start of the third, 30 minutes
in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2998.
   [INFO DRT-0199]   Number of violations = 683.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin core_rdata\[26\]$_DFFE_PP_/SE does not have access point

The third iteration rips up wider areas, and there it took an untouched
scan-enable net whose pins had no access points. The route stage of the ECO
now destroys every signal wire and routes the whole block within the guides
(the detailed router's own for unchanged nets).

The full route within the kept guides converged as the route stage had, in
55 min at twelve threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28907.
   [INFO DRT-0199]   Number of violations = 4097.
   [INFO DRT-0199]   Number of violations = 2699.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 10:06:59, elapsed time = 00:55:29, memory = 30665.04 (MB), peak = 36918.07 (MB)
   [INFO ANT-0002] Found 0 net violations.

Result
------

On the flow's extraction of the ECO's route (``make final``):

.. list-table::
   :header-rows: 1

   * - figure
     - route of run G
     - ECO repair (estimate)
     - after the ECO route
   * - setup WNS at SS
     - -32.3 ps
     - -8.0 ps
     - -32.8 ps
   * - failing setup endpoints, TNS
     - 4, -79.4 ps
     - TNS -13.7 ps
     - 3, -66.6 ps
   * - hold WNS at FF (functional constraints)
     - -22.4 ps
     - -0.8 ps
     - -0.5 ps
   * - router violations, antenna violations
     - 0, 0
     -
     - 0, 0
   * - cell area
     - 12,448 um2
     - 12,466 um2
     - 12,466 um2

Hold is mended to within half a picosecond. Setup is not: the three
endpoints left are ``m_axi_awlen[5]`` to ``[7]`` from
``u_mover.write_cursor[0]``, and the rerouted wires took back what the
estimate had gained on the changed nets. The path is logic depth, not wire: 27
cells, all SLVT, with 40 ps of clock skew against it. It needs a register
stage in the burst-length computation of ``slc_mover``, which is an RTL change
after the freeze with this report as its reason, or useful skew on the three
``m_axi_awlen`` registers. Neither has been made yet.

Not checked in this record: sign-off's own extraction and timing (in the
sign-off record of run G).
