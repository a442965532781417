Clock stage on trial 1
======================

Three runs of ``flow/slc/clock.tcl`` on trial 1's placement, with the tree
settings of trial F in *Clock tree trials on trial 1*. Each hangs the SRAM
clock pins on the tree after it is built and repairs hold at both corners.
Figures are on estimated parasitics (M5 for clock wires) and come from the
stage's own report and from ``scripts/clock_report.tcl`` and
``scripts/cell_shares.tcl``.

Run C hung each SRAM clock pin straight on the nearest net that drives flops.
Its hold repair passed, but the SRAMs came out late:

.. code-block:: text

   insertion_max_ps 548.1 at u_records.u_bank3.u_ram/clk
   skew_ps 152.4 between u_rewriter.landed_q[0]$_DFFE_PP_/CLK and u_records.u_bank3.u_ram/clk
   sram_late_ps 416.4 to 548.1

The record banks and the upper staging macros lie 50 to 75 um from the nearest
leaf buffer, since no flops sit inside a macro. That wire hung on a leaf that
already drove 40 flops cost up to 85 ps. Run C also left ``scan_en`` as one net
of 13,579 loads, because case analysis holds it at 0 and ``repair_design``
passes over constant nets. Its global route (see *Global route on trial 1*)
showed the cost.

Run D added a buffer beside each SRAM clock pin, driven from one level above
the leaves, and buffered ``scan_en`` by setting a design-wide fanout limit of
32 before ``repair_design``. The limit also reached 353 other nets, and the
repair put chains of BUFx2 on the critical ones:

.. code-block:: text

   23   29.4  191.0   87.4 1003.9 ^ fanout19445/Y (BUFx2_ASAP7_75t_L)
   32   31.4  197.4  105.0 1163.0 ^ fanout19422/Y (BUFx2_ASAP7_75t_L)
   -407.0   slack (VIOLATED)

Run E kept the SRAM buffers and replaced the fanout limit with a
``scan_en`` tree built in the script: loads binned in 15 um squares under a
BUFx4 each, and those buffers binned again at 60 um and 240 um under BUFx12f.

.. list-table::
   :header-rows: 1

   * - figure
     - C
     - D
     - E
   * - worst setup slack (ps)
     - -184.9
     - -407.0
     - -184.9
   * - total negative slack (ns)
     - -143.9
     - -326.9
     - -145.2
   * - hold WNS before repair, after (ps)
     - -106.7, +14.9
     - -86.2, not measured
     - -72.4, +14.2
   * - hold buffers, share of cell area
     - 7,642, 6.27%
     - not measured
     - 6,978, 5.77%
   * - insertion SS (ps)
     - 548.1
     - not measured
     - 490.7
   * - skew SS / FF (ps)
     - 152.4 / 153.9
     - not measured
     - 92.8 / 92.2
   * - SLVT share of cells
     - 6.40%
     - not measured
     - 6.46%

E went on to global route. It still misses the insertion limit by 141 ps and
the skew limit by 13 ps, both at the record banks, whose nearest upper-level
tree net is up to 155 um away. The worst setup path is the clock-gate enable
of the pending-move table, as in the trials. The ``scan_en`` tree left four
slew misses of up to 10.5 ps over the 320 ps limit (``scan_enable_leaf_126/Y``,
``scan_enable_trunk_20/A``), and ``scan_mode``, which is held the same way,
still misses by 10.2 ps.

Not run: setup repair in this stage. Two attempts with the full move set spent
25 and 8 minutes in their first pass with no line of progress and were stopped.
