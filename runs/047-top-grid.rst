.. ===========================================================================
.. 047-top-grid.rst : static drop of the top at the slices' supply entry
.. ===========================================================================

=============================================
Run 047: top static drop at the slices' entry
=============================================

1 Purpose
=========

The top's VDD drop read 1.746 % against its share of 1.75 % (run 045), a
margin of 0.03 mV, at slice 3. Any change to the top's grid or to a slice's
power would break it. This run finds what limits the path by which a
slice's supply enters the top grid, and brings both rails to 1.65 % or less
without drawing M6 in the reserved band.

Each attempt below is the top rebuilt from its floorplan to its final stage
with only the grid changed, judged by the sign-off IR check alone
(``--only ir``) with the slices' power of the run 045 slice sign-off. The
unchanged top reproduces run 045 to the tenth of a millivolt, so the
attempts compare directly.

2 Cause
=======

The IR check places each slice's power on the line through the slice's
centre, one point on each of the slice's M6 straps. The branch currents of
the solver show where it flows:

.. code-block:: text

   M6 372.3840 30.7040 -> M6 372.9310 30.7040   4.974e-03 A
   M6 372.9310 30.7040 -> M7 372.9310 30.4850   4.358e-03 A
   M6 372.3840 64.3040 -> M6 372.9310 64.3040   3.770e-03 A

About 5 mA enters each M6 strap at the centre line and runs along the strap
to the nearest V6 cuts under a top M7 strap. The cells in the channels on
both sides of slice 3 read 1.0 to 1.6 mV on the same run, so the mesh above
M7 carries its share well, and some 10 mV of the 12.2 mV lie between the
top's M7 straps and the centre line. The M7 straps' width, their cut count
at each crossing and their distance from that line are the levers.

3 Attempts
==========

The table lists the attempts, each with the reason it was made.

=================== ================================================ =========== ===========
Grid                Reason                                           VDD         VSS
=================== ================================================ =========== ===========
run 045 grid        reference: 22 straps of 0.544 to a slice pitch   1.75 %      1.54 %
44 straps of 0.544  twice the crossings on every M6 strap            1.49 %      1.14 %
22 pairs, 0.288 gap VDD and VSS straps close on each side of the     1.44 %      1.41 %
                    centre line
22 straps of 1.088  twice the cuts at each crossing, strap edges     1.15 %      1.32 %
                    0.27 um nearer the centre line
22 pairs of 1.088   both of the last two                             1.12 %      1.32 %
=================== ================================================ =========== ===========

The straps of 1.088 read best, and were taken first. The first whole
sign-off run of the top with them failed DRC, because M7 may be at most
0.640 wide:

.. code-block:: text

   fail rule/M7.W.2: 114 of 'Max. horizontal width of M7 : 640nm' at (51.19, 48.87) in snoop_top, ...

Both pairings keep a legal width but leave VSS near 1.4 %. The 44 straps of
0.544 keep the strap shape of run 045, which passed DRC, at half the pitch,
and take both rails under 1.65 %. The top's router reported no violation on
that layout, and its timing at the final stage read +76.7 ps setup and
+6.0 ps hold before the ECO stage.

4 Result
========

The top's M7 straps are now 44 to a slice pitch, 0.544 wide on a 1.808
pitch. The worst points of the attempt are the slices, 10.4 mV on VDD and
8.0 mV on VSS. The figures of the final layout come from the whole sign-off
run of the clean checkout, whose record gives them.

======================= ================= =================
Figure                  Run 045           This run
======================= ================= =================
M7 straps to a slice    22 of 0.544       44 of 0.544
top drop, VDD           1.746 %           1.49 %
top drop, VSS           1.540 %           1.14 %
margin to 1.65 %        none              1.1 / 3.6 mV
======================= ================= =================

5 Not checked
=============

DRC was run only on the straps of 1.088, in a whole sign-off run, and on
the chosen grid in the clean-checkout run. The drop of the top and the slice is
still computed level by level and added.
