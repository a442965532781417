First route to GDS and sign-off, run A
=======================================

Run A took the netlist of commit ``36e6fd5`` through the flow of ``d8c5199``:
the staging pairs stand 1.08 um apart under a hard blockage, and the clock tree
is still the stock builder's. It was meant to shake out the stages after global
routing and the sign-off configuration before a run of the present RTL. Its
RTL is older than the one in the repository, so the run's ``rtl`` check is no
verdict on the design.

Detailed route
--------------

The gap between the two macros of a bank cleared the four M4 spacing markers
that the abutted pairs had left (*Detailed route of the first sign-off run*):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:09:33, elapsed time = 01:15:59, memory = 30733.62 (MB), peak = 34713.35 (MB)
   Total wire length = 722409 um.
   [INFO ANT-0002] Found 0 net violations.

Filler placement then passed with the fillers of every Vt, and the final
stage, the GDS stream and the picture ran without error.

Sign-off
--------

``signoff run signoff/slc.toml`` ran in full from a checkout of ``36e6fd5``
with run A's files, in 40 minutes. The verdict was SIGNOFF FAIL, with these
items (the tool's lines, shortened):

.. code-block:: text

   PASS  equiv, placement, gatesim (18 of 18), lvs, grid, power, drc, ir, routing, corners, sdc, macros
   FAIL  structure    fail constant_output: 15 constant outputs not listed: commit_data[45] ...
                      fail unread_input: m_axi_bresp[0], m_axi_rlast, m_axi_rresp[0], reg_addr[0] ...
   FAIL  crossings    fail unlisted/func: reg_rdata[10] (reg_clk) to scan_out[0] (clk)
   FAIL  rtl          fail registers: 5634 of 12831 registers' next states differ from the RTL
   FAIL  electrical   fail slew/func/SS: 7370 pins over; worst u_bitmap.mem_wdata_q[80]$_DFFE_PP_/SE 0.6915 ns
                      fail port_buffers: 13 ports meet logic with no buffer: scan_in[0], scan_in[10] ...
   FAIL  slack        fail setup/func/SS: -0.21136 ns, _123518_/QN to u_rewriter.g_entry[6].u_gate.u_icg/ENA
                      fail hold/shift/FF: -0.062903 ns, scan_in[13] to u_reg_port.read_hold[4]$_DFFE_PP_/SI
                      fail setup/shift/SS: -3.442 ns, scan_in[0] to u_reg_port.held_wdata[0]$_DFFE_PP_/SI
   FAIL  clocks       fail slew/func/TT: 107.8 ps (at most 60), u_mover.stage_we_q[3]$_SDFF_PP0_/CLK; 266 of 12793 pins over
   OPEN  mutants, goals

Diagnosis and fixes:

* The final report of the flow gave -73.4 ps where sign-off read -211 ps. The
  stages after the clock stage read the constraints without
  ``clock_tree_built``, so their repairs and reports worked on ideal clocks.
  ``open_stage`` now sets it for every stage after the tree (``ecac621``).
* The scan-enable trees, the scan inputs and the shift paths were repaired
  under the functional constraints, which hold ``scan_en`` at 0 and drop hold
  from the scan inputs. The global-route stage and the ECO now repair design
  and hold a second time with those paths open, and buffer every scan input
  that drives its first flop directly (``ecac621``).
* ``scan_in[0]`` and ``scan_out[0]`` belong to the ``reg_clk`` chain, and both
  constraint files now time them on ``reg_clk`` (``ecac621``).
* The unread AXI response bits were already read by the RTL of ``d8c5199``. The
  commit link's reserved bits and the register port's unused address and data
  bits are listed with their reasons (``0dc535c``).
* The clock-pin slew and the setup miss at the pending-move gates belong to
  the stock tree and the old RTL, which run D replaces.
* ``rtl`` compares the layout with the RTL of the checkout, which is newer than
  run A's netlist.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run A
   * - setup WNS, func, SS / TT / FF
     - -211.4 / +99.1 / +178.2 ps
   * - hold WNS, func, SS / TT / FF
     - +21.2 / +14.0 / -0.3 ps
   * - hold WNS, shift, FF
     - -62.9 ps
   * - clock latency, skew (sign-off's figures)
     - 357.7 ps, 83.8 ps
   * - clock-pin slew at TT
     - 107.8 ps
   * - static IR drop
     - 2.34% (16.4 mV), ideal supplies on the M9 pins
   * - power, workload
     - 123.9 mW, of which 94.5 mW in the SRAM models
   * - cells, utilization
     - 11,763 um2 of cells, 55.4%
   * - wire, vias, DRC
     - 722,409 um, 869,569 vias, 0 violations (70,140 markers of rules that
       stock blocks break too)
