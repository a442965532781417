Pending-move paths, wide enables and pin groups, runs B to D
============================================================

Three runs took the RTL changes of this round from synthesis to global route,
each from a clean checkout of its commit (``make`` in a work tree of its own).

Run B (``d8c5199``)
-------------------

On the global-route database of the first sign-off run the worst paths were
the enables of the pending-move clock gates, clocked about 200 ps before the
flops that launch into them:

.. code-block:: text

     415.8  415.8   clock network delay (propagated)
            485.9 v _123978_/QN (SDFHx1_ASAP7_75t_L)
     ...    (25 gates of the serial arbitration)
           1364.7 ^ u_rewriter.g_entry[13].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     213.6 1213.6   clock network delay (propagated)
            -233.7   slack (VIOLATED)

Next came ripple carries of 16 MAJ cells (the drain deadline, the slot
products, the list-engine counts) and ``source_free`` and ``decide_hold_q``,
which compared a slab after the serial arbitration had selected it. Run B
opened each entry's gate while the entry is free and a candidate waits, so
that its fields load with no enable, compared each entry's slabs with the
source beside the match, looked up both slabs that can reach the decide stage,
and mapped adders and comparators to Kogge-Stone trees. It also read every bit
of the AXI responses and ``m_axi_rlast``.

Run B placed at -138.8 ps and -241.2 ns, worse than run A (-62.7 ps, -43.6 ns).
The gate paths were gone, but placement had spread the W channel's registers
along the whole south edge:

.. code-block:: text

      400.0  400.0 v input external delay
             402.6 v m_axi_wready (in)
     ...    (OR2, NAND2, AND4, then BUFx24, BUFx24, BUFx16f over 29 loads, BUFx5 over 8)
            1085.5 v u_mover.wfifo[0][82]$_DFFE_PP_/D
            -138.8   slack (VIOLATED)

``m_axi_wready`` enabled the writes of all 1,156 W FIFO flops and the 289 output
registers, and the R buffer's 526 flops waited for the fill arbitration in the
same way.

Run C (``cebe4cd``)
-------------------

Run C wrote the tail entry of the R buffer and of the W FIFO on every arriving
or pushed beat, since the tail entry is always free then, loaded the R beat
registers and the staging write data every cycle, and kept the pins of each
AXI channel and each link together (``set_io_pin_constraint -group``). The W
channel's 291 pins then spanned 157 to 185 um of the south edge, the R
channel's 265 pins 185 to 210 um. A first attempt defined the groups in both
pin stages and stopped the second with PPL-0104, because the groups are kept in
the database.

Run D (``3a58bf9``, tree of ``0dc535c``)
----------------------------------------

Run D added the fix of the FREE deadlock that the bench's ``select`` run found
and took the tap-line clock tree (*Clock tap lines*). Its first global route
ran, like those of runs A to C, with ideal clocks, because the stages after the
clock stage read the constraints without ``clock_tree_built`` (found by run A's
sign-off, *First route to GDS and sign-off, run A*). The global route was
repeated on propagated clocks with the scan-path repair, which first stopped
twice: ``insert_buffer`` at the scan inputs raised a floating-point exception
in its own legalization, and buffers made inside the incremental window left
the parasitics inconsistent (EST-0104). The buffers are now made by odb before
the first global route.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
     - D
   * - setup WNS / TNS at placement (ideal clocks)
     - -62.7 ps / -43.6 ns
     - -138.8 ps / -241.2 ns
     - -53.4 ps / -21.9 ns
     - -59.3 ps / -9.8 ns
   * - setup WNS / TNS at the end of the clock stage
     - -221.8 ps / -206.3 ns
     - -191.2 ps / -363.6 ns
     - -94.9 ps / -57.4 ns
     - -102.5 ps / -63.1 ns
   * - setup WNS / TNS after global route, ideal clocks
     - -62.0 ps / -73.7 ns
     - -153.7 ps / -234.9 ns
     - -75.7 ps / -36.1 ns
     - -70.0 ps / -29.2 ns
   * - setup WNS / TNS after global route, propagated clocks
     - not run
     - not run
     - not run
     - -125.3 ps / -104.6 ns
   * - overflow, hold WNS after global route
     - 0, +15.0 ps
     - 0, +15.0 ps
     - 0, +15.0 ps
     - 0, +14.9 ps

On propagated clocks the worst paths of run D start at a state register of the
mover's candidate machine and end at the pending-move entry states and the
commit FIFO, through about 28 gates of the rewriter's serial arbitration
(-125.3 ps, with the capture flop 60 ps earlier than the launch). That
arbitration decides FREE, MOVE, return, release, insert, scan and retire in
one cycle, as the plan's single serialization point requires. Pipelining it is
the next RTL change, and it needs the pipeline model to be run again.
