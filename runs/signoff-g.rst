Sign-off of run G
=================

Run G after its ECO (*ECO on the route of run G*, commit ``b1c866a``) went
through ``make final gds handoff`` and ``make signoff SIGNOFF_FLAGS=--record``
at twelve threads. The sign-off command ran in full at SS, TT and FF in both
modes, in 37 minutes, and wrote its figures to ``runs/signoff.csv``.

Results of the sign-off command
-------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  coverage     5 of 5 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        39 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       16 of 17 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL slc (not signed off): 25 passed; failed: clocks; open: slack, electrical

The one failed item of ``clocks`` is the pending row ``slc:clocks``, under
which nothing failed any more: clock slew is within 60 ps. The row was taken
off the list after this run, so the same results now read as open. The open
items:

.. code-block:: text

   fail setup/func/SS: -0.032814 ns (at least 0), u_mover.write_cursor[0]$_SDFFE_PP0P_/QN to m_axi_awlen[6]$_DFFE_PP_/D; 5 of 28882 endpoints miss, by 0.07314 ns in all
   fail hold/func/FF: -0.002485 ns (at least 0), u_mover.wfifo[0][95]$_DFFE_PP_/QN to m_axi_wdata[95]$_DFFE_PP_/D; 1 of 28864 endpoints miss, by 0.002485 ns in all
   fail hold/shift/FF: -0.002485 ns (at least 0), u_mover.wfifo[0][95]$_DFFE_PP_/QN to m_axi_wdata[95]$_DFFE_PP_/D; 1 of 28879 endpoints miss, by 0.002485 ns in all
   fail slew/func/SS: 72 pins over; worst place13357/A 0.4155 ns (at most 0.32), _079002_/A1 0.4112 ns (at most 0.32)
   fail slew/func/TT: 20 pins over; worst _103830_/A2 0.3244 ns (at most 0.32), _103835_/A2 0.3244 ns (at most 0.32)
   fail slew/func/FF: 27 pins over; worst _103830_/A2 0.3413 ns (at most 0.32), _103835_/A2 0.3412 ns (at most 0.32)

Shift mode reads the same slew figures as the functional mode.

Against run F
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run F (route, no ECO)
     - run G (after the ECO)
   * - setup WNS at SS, failing endpoints, TNS
     - -100.7 ps, 1,118, -18.4 ns
     - -32.8 ps, 5, -73 ps
   * - hold WNS at FF, functional and shift
     - -1.4 ps, -9.1 ps
     - -2.5 ps, -2.5 ps
   * - slew, pins over at SS
     - 36 (worst 0.3279 ns)
     - 72 (worst 0.4155 ns)
   * - clock slew at TT
     - 67.2 ps on 18 pins
     - within 60 ps
   * - registers against the RTL (``rtl``)
     - 5,233 of 13,377 differ
     - pass
   * - cell area (sign-off)
     - (not kept)
     - 12,116 um2

Diagnosis
---------

The setup miss is logic depth in the burst-length path of ``slc_mover``: 27
cells from ``write_cursor[0]`` to ``m_axi_awlen[5]`` to ``[7]``, every one
already SLVT, with the capture clock 40 ps before the launch clock at SS. No
Vt swap, size or pin swap is left on it.

The worst slew nets are not scan-enable nets. Net ``_031306_`` is driven by
``_079000_``, an INVx1 in RVT, with ``place13357``, ``_079002_`` and
``_095438_`` among its loads. The ECO's ``repair_timing -hold`` resized 53
cells and made the worst hold endpoint worse, and a weak RVT inverter on a
fanout net fits such a resize, but the cell's master before the ECO was not
kept, so this is not proven. The scan-enable pins of the mover's back-pointer
and W-data registers reach 0.343 ns, as on run F.

Project checks
--------------

``make layout-checks`` ran after the sign-off command. The clock report
failed at SS by 1.0 ps, which stopped the target, and the remaining checks were
then run with ``make -k``:

.. code-block:: text

   FAIL: insertion 351.0 ps at u_mover.u_stage0_lo.u_ram/clk, over 350.0 ps
   clock SS: insertion 351.0 ps, skew 65.3 ps over 13391 sinks
   clock TT: insertion 297.8 ps, skew 57.9 ps over 13391 sinks
   clock FF: insertion 280.4 ps, skew 61.0 ps over 13391 sinks
   cells 83305: hold buffers 7.34% of cell area, SLVT 7.14% of cells, utilization 55.44%

The SRAM clock pins arrive from 296.2 to 351.0 ps at SS and the earliest flop
at 285.7 ps (the W FIFO). The port latency was measured at all three corners (1,329 AXI port registers,
none missing), the four-state check passed on the synthesized and final
netlists, and the scan shift of the final netlist passed on all 16 chains
(at most 892 flops, chain 0 on ``reg_clk`` with 74).
