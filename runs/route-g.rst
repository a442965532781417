Detailed route of run G
=======================

Run G's global-route database (-50.1 ps, no overflow) was routed by the flow's
route stage at ten threads, with nothing else heavy on the machine. The router
converged in seven iterations, as run F's did, in 2 h 16 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28363.
   [INFO DRT-0199]   Number of violations = 4142.
   [INFO DRT-0199]   Number of violations = 2819.
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:15:50, elapsed time = 02:16:12, memory = 30509.40 (MB), peak = 36205.33 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 997322 filler instances.

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - violations after the first iteration
     - 27,167
     - 28,363
   * - violations at the end
     - 0 after 7 iterations
     - 0 after 7 iterations
   * - antenna violations after routing
     - 0
     - 0
   * - vias
     - (not kept)
     - 913,255
   * - elapsed time, peak memory
     - 2 h 33 min (shared machine), 35.3 GB
     - 2 h 16 min, 36.2 GB

The final stage (``make final FINAL_FROM=route``) then extracted the routed
wires. On the flow's extraction, setup at SS is -32.3 ps with 79 ps of TNS, on
four endpoints: ``u_mover.bptr_high_valid_q`` to ``m_axi_wdata[95]`` (-32.3 ps)
and ``u_mover.write_cursor[0]`` to ``m_axi_awlen[5]`` to ``[7]`` (-27.1 ps to
-5.7 ps). Run F read -100.7 ps and -18.4 ns at the same point. Hold at FF is
-22.4 ps, worst from ``u_mover.rin_data_q`` to the W FIFO and ``m_axi_wdata``.
Neither has been judged by the sign-off command yet, and the ECO stage, GDS and
hand-off views of run G have not been run.
