Run G to global route
=====================

Run G is the first run of the frozen RTL (``08cf085``) with the flow of commit
``ecbb14d``, from a clean work tree at eight threads. Three things changed
against run F.

* The RTL of every unit was restructured on the paths of run F's sign-off
  setup report: write data and address registers that load every cycle where
  a registered enable qualifies their use, one-hot selects and state, event
  counters that step a byte at a time, and lookups made before the select in
  place of after it. The bench and the mutant check pass on it (*Verification
  of slc*).
* Synthesis maps register arrays to flops word by word and leaves state
  machines in their RTL encoding, for the netlist-to-RTL comparison (see the
  pending list).
* The global-route stage repairs setup on every failing endpoint with Vt
  swaps, sizing, pin swaps and buffer removal, toward a margin of 30 ps, in
  place of sizing alone on a quarter of them. The ECO of run F had shown that
  Vt swaps alone took the routed design from -100.7 ps to about 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - synthesized cells (logic cells)
     - 70,844 (64,885)
     - 71,124 (65,111)
   * - placed setup WNS / TNS, ideal clocks
     - -32.2 ps / -0.06 ns (-3.3 ps after the chain removal)
     - -4.9 ps / -0.05 ns
   * - after the tree, propagated clocks
     - -86.5 ps / -27.1 ns
     - -74.5 ps / -34.5 ns
   * - global route, before repair
     - -125.1 ps / -92.6 ns
     - -129.7 ps / -70.4 ns
   * - global route, after repair
     - -67.5 ps / -34.8 ns, 1,597 endpoints
     - -50.1 ps / -0.40 ns
   * - hold at FF after repair
     - +8.4 ps
     - -5.0 ps
   * - overflow
     - 0
     - 0
   * - cell area
     - 12,453 um2
     - 12,448 um2

The repair resized 2,129 cells, 1,897 of them by Vt, and took 3,300 moves:

.. code-block:: text

   [INFO RSZ-0099] Repairing 2128 out of 2128 (100.00%) violating endpoints...
          0* |  0 |    0 | 0 | 0 |   0 | +0.0% | -129.654 | -43063.9 | -70422.6 | 2128 | u_mover.slot_error\[1\]$_SDFFE_PP1P_/D
       3300* | 11 | 1474 | 0 | 0 | 201 | +0.0% |  -46.696 | -29160.2 |   -647.2 | 2128 | m_axi_awlen\[6\]$_DFFE_PP_/D
       final | 11 | 2129 | 0 | 0 | 201 | +0.0% |  -47.289 | -28732.6 |   -163.9 |   52 | m_axi_awlen\[6\]$_DFFE_PP_/D

Eight endpoints are left, in three groups:

* ``m_axi_wready`` to ``m_axi_wdata`` (-50.1 ps). The input budget of 0.4 ns
  counts from the latest clock arrival (376 ps), the W data flop is clocked at
  326 ps, and a hold delay cell of 142 ps sits in front of its D pin behind a
  BUFx2 that drives 21 loads at 154 ps of slew.
* ``u_mover.write_cursor[0]`` to ``m_axi_awlen`` and ``m_axi_awaddr``
  (-49.0 ps to -21.3 ps), the AW length and address computed from the write
  cursor in one cycle.
* ``free_valid`` to ``u_rewriter.in_data_q`` (-5.0 ps).

The first two are the next RTL candidates, if the ECO on the routed database
does not close them. Detailed routing started from this database.
