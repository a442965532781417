Release notes
=============

Release 1.0
-----------

Release 1.0 of ``slc`` is commit ``20fad2d``. It is the block of run H,
rebuilt by ``make signoff`` from a clean checkout of that commit with an empty
build folder, and judged there by the sign-off command with its release bars
(*Release 1.0 run*, in the run records). Its verdict was:

.. code-block:: text

   SIGNOFF PASS slc: 31 passed; not applicable: frozen, antenna, levels

Every database of the rebuild, the final netlist, the routed picture and the
committed hand-off views came out the same as run H's. The project's own
checks passed, except the Liberty check, which is listed open.

The release contains:

- the RTL of ``slc`` at ``PMT_ENTRIES`` 16, frozen at ``08cf085`` with one
  change after the freeze (``2124ee5``), its specification, interface
  specification, microarchitecture and review table
- the self-checking testbench, the protocol models and the project's own
  netlist and layout checks
- the constraints of the functional and scan shift modes
- the flow from synthesis to GDS with its ECO stages, driven by make
- the hand-off views: abstract LEF, Liberty models at SS, TT and FF, the
  constraints of both modes, the scan chain description and the AXI port clock
  latency table (committed in ``handoff/``), and the GDS, the final netlist,
  the netlist with supply pins and the SPEF (build products of ``make
  handoff``)
- the integration notes for the chip

Outline and size
~~~~~~~~~~~~~~~~

The die is 345.33 x 231.39 um (79,906 um2) with a core of 341.01 x 227.07 um,
frozen with the RTL and set in the block's setup. The frozen RTL synthesizes
to 66,887 logic cells (73,095 in all) with 13,636 flops. After the flow the
block has 85,045 standard cells and 17 SRAM macros.

Sign-off figures
~~~~~~~~~~~~~~~~

The figures are those of run H after its ECO. Every SRAM timing figure rests on
the typical-only fakeram views derated by 10%, so slacks and SRAM clock latency
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS (5% OCV, 30 ps uncertainty)
     - +18.8 ps
   * - hold WNS at FF (10 ps uncertainty), both modes
     - +1.5 ps
   * - hold at FF with a 10 ps and a 60 ps ``clk`` edge
     - +1.5 ps at both
   * - clock insertion, SS / TT / FF
     - 341.3 / 288.9 / 267.2 ps
   * - clock skew, SS / TT / FF
     - 63.7 / 57.5 / 56.2 ps
   * - AXI port register clock latency at SS
     - 260.0 to 298.1 ps, mean 279.2 ps
   * - hold buffers
     - 6.97% of cell area
   * - SLVT cells
     - 6.99% of 85,045
   * - worst slew at SS
     - 0.3148 ns against 0.32 ns
   * - static IR drop
     - 2.22% VDD, 2.30% VSS
   * - power at TT (sign-off)
     - 130.6 mW
   * - DRC and LVS
     - pass
   * - object and record throughput
     - 128.0 cycles per 4 KB object, 2.0 cycles per record update

Open, thin and limited
~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is met by 1.5 ps only. The chip must time the block flat.
- Worst slew is 0.3148 ns against the 0.32 ns limit.
- The block's own IR drop (2.22% and 2.30%) leaves the chip's grid 0.78% and
  0.70% of the 3% limit, less than the 1.5% planned for it.
- The SRAM timing views are typical-only, so every slack is an estimate.
- The Liberty models are nominal, with one clock-to-output arc an output, and
  miss flat timing by more than the check's 5 ps bound (listed open as
  ``liberty_check``). Their earliest output change is up to 67 ps late, which
  is optimistic for hold at the chip.
- The hand-off constraints tie every port budget to one register near the mean
  clock arrival of all the block's registers, 5.1 ps later at SS than the mean
  of the AXI port registers.
- A class left with a failed slab and one other slab in a higher group retries
  the failed slab in every job.

Rebuilding
~~~~~~~~~~

From a checkout of the release commit, with the installed tools that the
README names: ``make signoff`` rebuilds every database, the GDS and the
hand-off views and runs the sign-off command and the project's own checks. It
takes about four hours on 15 cores with 48 GB. ``signoff run
signoff/slc.toml --release`` then applies the release bars.
