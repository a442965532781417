Liberty views against flat timing on run H
==========================================

We timed each hand-off Liberty view of run H against flat timing of the routed
block, one corner a session, with ``scripts/liberty_check.tcl``. The flat
session reads the final database and its SPEF with the functional constraints.
The view is timed in ``sta`` as the one instance of a wrapper top, with the
constraints that the flat session writes. Each budget there is moved from the
reference register onto the clock port by the clock arrival that the flat
timer used for it. That is the late arrival for a ``-max`` delay and the early
one for a ``-min`` delay, not the mean: at SS they are 314.4 ps and 254.1 ps
at the reference register of ``clk``, against a mean of 284.3 ps (with the
derates; 298.6, 268.4 and 283.5 ps without them).

First comparison, with the sign-off derates
-------------------------------------------

This is the check as it stands in the release commit ``20fad2d``, where the
flat session keeps the constraints' derates (5% OCV, 10% on the SRAM views) and
the view instance is kept out of them on the assumption that its arcs carry
them. The check fails at all three corners. Every figure is present on both sides,
but most of them differ from flat timing by more than the bound.

.. code-block:: text

   liberty SS: 1766 figures compared, 1338 over their bound, 0 missing on one side
   liberty TT: 1766 figures compared, 1457 over their bound, 0 missing on one side
   liberty FF: 1766 figures compared, 1620 over their bound, 0 missing on one side
   FAIL: AXI write clock-to-output min: 344 of 344 ports differ by more than 5.0 ps, largest +85.5 ps at m_axi_awaddr[26]

The table gives the largest difference, view minus flat, in each interface, in
ps. A positive slack difference and a positive clock-to-output min difference
mean that the view is optimistic.

==============  ====================  ======  ======  ======
Interface       Figure                SS      TT      FF
==============  ====================  ======  ======  ======
AXI read        setup slack           +32.4   +24.0   +19.8
AXI read        hold slack            +31.9   +26.1   +22.0
AXI read        clock-to-output max   -8.8    -10.0   -9.8
AXI read        clock-to-output min   +91.1   +70.3   +57.9
AXI write       setup slack           +36.1   +26.6   +22.4
AXI write       hold slack            +30.1   +22.4   +18.6
AXI write       clock-to-output max   -8.2    -9.4    -9.4
AXI write       clock-to-output min   +85.5   +67.7   +57.0
free link       setup slack           +28.8   +21.5   +18.2
free link       hold slack            +26.9   +20.7   +17.4
free link       clock-to-output max   -6.2    -7.6    -8.9
free link       clock-to-output min   +89.9   +70.3   +60.4
commit link     setup slack           +30.3   +22.3   +19.0
commit link     hold slack            +22.6   +18.2   +16.2
commit link     clock-to-output max   -2.3    -4.4    -5.6
commit link     clock-to-output min   +82.5   +63.3   +53.3
register port   setup slack           +12.0   +8.6    +6.7
register port   hold slack            +10.6   +8.6    +7.2
register port   clock-to-output max   +10.7   +7.0    +4.9
register port   clock-to-output min   +43.2   +31.8   +25.7
resets          setup slack           +56.1   +44.0   +37.6
scan            setup slack           +287.8  +240.0  +218.3
scan            clock-to-output max   -14.0   -12.8   -12.1
scan            clock-to-output min   +96.5   +74.2   +62.9
==============  ====================  ======  ======  ======

The causes, as far as the reports show them:

* Each output of the view has one arc, the late one. Its clock-to-output min is
  therefore the late delay, 53 to 97 ps above the flat early delay.
* The setup and hold constraints on the ``clk`` inputs are optimistic, by up
  to 36 ps at SS and 22 ps at FF. On ``commit_ready`` at SS, the flat requirement at the port is
  885.0 ps and the view's 913.4 ps, while the port arrivals agree within 2 ps.
  The size of the gap matches the spread of 5% derates on the clock tree, so
  the view appears to take the capture clock without the early derate for
  setup. This was not confirmed in the tool's source.
* On ``m_axi_arready`` the driving cell is 26 ps slower into the extracted
  port wire than into the lumped pin capacitance of the view.
* The resets and scan inputs are bounded by ``set_max_delay
  -ignore_clock_latency``. The view turns them into setup arcs on the clock with
  the clock insertion subtracted, which leaves them 38 to 288 ps optimistic.
* The clock-to-output max of the view is 2 to 14 ps early. Of 493 outputs,
  76 at SS, 201 at TT and 384 at FF fall outside 5 ps.

Second comparison, nominal on both sides
----------------------------------------

The first comparison read setup and hold slack at the ``clk`` inputs as
optimistic in the view by about the same amount on both sides, which no single
shift of the capture clock explains. We wrote the SS view again from the same
constraints without any ``set_timing_derate`` line, and it came out the same
file byte for byte as the hand-off view. ``write_timing_model`` therefore leaves
the derates out, and the views are nominal. The check now times the flat block
under a copy of the constraints without the derates, so that both sides are
nominal, and it fails if the constraints had no derate to leave out. The OCV
that sign-off applies is in neither the views nor this comparison. It was run on
run H's final database with the hand-off views of ``handoff/``.

.. code-block:: text

   liberty SS: 1766 figures compared, 1008 over their bound, 0 missing on one side
   liberty TT: 1766 figures compared, 1006 over their bound, 0 missing on one side
   liberty FF: 1766 figures compared, 1005 over their bound, 0 missing on one side

==============  ====================  ======  ======  ======
Interface       Figure                SS      TT      FF
==============  ====================  ======  ======  ======
AXI read        setup slack           -6.3    -5.7    -4.5
AXI read        hold slack            +11.0   +9.0    +6.6
AXI read        clock-to-output max   +23.2   +15.2   +11.0
AXI read        clock-to-output min   +62.4   +48.4   +39.6
AXI write       setup slack           +3.8    +1.4    +1.0
AXI write       hold slack            -1.7    +1.4    +1.5
AXI write       clock-to-output max   +23.1   +15.1   +10.7
AXI write       clock-to-output min   +61.0   +47.4   +39.9
free link       setup slack           +1.2    +0.8    +0.8
free link       hold slack            +1.9    +1.0    +0.4
free link       clock-to-output max   +23.5   +15.4   +10.7
free link       clock-to-output min   +63.3   +49.2   +42.4
commit link     setup slack           +1.8    +0.5    +0.2
commit link     hold slack            +0.9    +0.8    +0.7
commit link     clock-to-output max   +22.8   +15.1   +10.8
commit link     clock-to-output min   +60.5   +46.0   +38.5
register port   setup slack           +3.4    -3.3    -2.9
register port   hold slack            +3.4    +3.8    +3.2
register port   clock-to-output max   +20.7   +14.1   +10.5
register port   clock-to-output min   +33.3   +24.5   +19.8
resets          setup slack           +52.2   +41.3   +35.6
scan            setup slack           +277.8  +231.3  +211.5
scan            clock-to-output max   +23.7   +15.5   +10.8
scan            clock-to-output min   +66.7   +50.8   +42.8
==============  ====================  ======  ======  ======

Without the derates, setup and hold at the inputs agree within 5 ps on every
port of the free and commit links and the AXI write channel, and on all but
one (setup) and three (hold) of the 265 AXI read inputs, all at
``m_axi_arready``, whose driving cell is slower into the extracted port wire
than into the view's lumped pin load. What stays over the bound:

* Clock-to-output min, 20 to 67 ps later in the view than flat, because each
  output has one arc, the late one. A chip that times hold on its side of an
  output with the view is optimistic by that much.
* Clock-to-output max, 11 to 24 ps later in the view (pessimistic for setup).
  The difference scales with the corner's delays. We did not find its cause.
* The reset and scan inputs, which the view turns into setup arcs with the
  clock insertion subtracted (35 to 278 ps optimistic). Their flat bound is
  ``set_max_delay -ignore_clock_latency``.

The views are kept as written, since the tool gives no early arc and no OCV.
The integration notes ask the chip to time the block flat for hold and at the
ports, and to use the views for floorplanning and budgets.

Bound
-----

The bound is 5 ps for every figure. The view is written with an ideal driver
on every input, the clock port included. In flat timing the driving cell gives
a 20 ps edge at the clock port at SS. We allow 5 ps for that edge at the first
stage behind a port and for the chip level's lookup on the 7-point load axis.
We did not widen the bound to fit the measured differences, since they come
from what the view leaves out.

Wrong-corner case
-----------------

``tests/cases/liberty_check_fault.sh`` times the SS view in the FF context. It
failed as expected:

.. code-block:: text

   FAIL: the model is library slc_SS, not slc_FF
   FAIL: AXI write clock-to-output max: 344 of 344 ports differ by more than 5.0 ps, largest +218.3 ps at m_axi_wdata[87]

The clean FF run also fails, so only the library message sets this case apart.
The clock-to-output max difference is +218.3 ps here, against -9.4 ps on the
right view. With the nominal comparison the case failed again, with the same
library message and +237.5 ps against +10.7 ps on the right view.

Run times
---------

Each session ran at four threads and peaked at about 2.2 GB.

============  ====
Run           Time
============  ====
SS            73 s
TT            77 s
FF            77 s
FF, SS view   78 s
============  ====

Not checked
-----------

* The first comparison's sessions were started by hand with the variables of
  ``make liberty-check``. The target itself ran the first comparison on a
  copy of run H's build folder with the new hand-off views, with the same
  figures. The second comparison was run by hand with the same variables.
* The ``clk`` and ``reg_clk`` pins are not compared. The view's clock tree
  arcs were not checked against the flat insertion.
* ``scan_en`` and ``scan_mode`` show a slack of 0.0 ps on both sides under
  case analysis, which tests nothing.
* The ports that have no path in either view are listed in the report, not
  compared. These are 15 ``commit_data`` bits and 5 ``m_axi_araddr`` bits tied
  low, 7 register inputs that drive no pin, and the hold of the scan and reset
  inputs.
* The shift mode was not checked.
