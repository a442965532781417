Placement of the RTL at 16 PMT entries
======================================

This run took the committed RTL (commit ``24880c0``, ``PMT_ENTRIES`` 16) from
synthesis to placement with ``make place`` on 6 threads, as the first placement
of the RTL that elaborates in the flow. It decided that the trial netlist meets
the placed timing target of the specification's trial phase (WNS no worse than
-50 ps at SS with 5% OCV and 30 ps uncertainty, ideal clocks).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - utilization
     - instances
   * - floorplan
     - -193.6
     - -130.5
     - 53.46%
     - 81,400
   * - global placement
     - -367.6
     - -558.9
     - 53.98%
     - 84,445
   * - placement, after repair
     - -38.3
     - -9.43
     - 54.07%
     - 84,881

Synthesis counted 63,841 logic cells (69,433 in all). Before repair the worst
path ran from a mover control flop through the staging bank-conflict compare
(three XNOR levels, an AND5 and a fan-out of 26) into ``u_mover.stage_addr_q``:

.. code-block:: text

   82.7   82.7 ^ _123367_/QN (SDFHx1_ASAP7_75t_L)
   ...
   56.0  172.7 ^ place18003/Y (BUFx3_ASAP7_75t_L)       fan-out 26
   ...
   31.2  904.2 ^ place11466/Y (BUFx6f_ASAP7_75t_L)
  121.1 1247.3 ^ _114039_/Y (AO32x1_ASAP7_75t_R)
 1305.0 data arrival time, -367.6 slack (VIOLATED)

Repair at placement (sizing and buffering) brought it within the target. The
worst path after repair is in the record manager's list engine
(``u_records.d_slots_q`` through a chain of six MAJ cells into
``u_records.list_fill``, -38.3 ps), followed by the staging write data into
``u_stage3_lo`` at -17 ps, whose flops sit too far from the macro's pins.

What was not checked: no clock tree, no hold repair (the one hold miss shown,
-1.5 ps on ``reg_req`` at FF, is on ideal clocks) and no routing. The picture
(``doc/images/place.png``) shows the cells packed into the middle of the core
and the north-west and south-east corners nearly empty, which the next runs
must watch at global route. The fixes the paths call for are an earlier
register in the records' occupancy compare and flops placed in the staging
pin channels.
