.. ===========================================================================
.. 045-top-signoff.rst : whole sign-off of the top and the fixes it needed
.. ===========================================================================

==============================================
Run 045: whole sign-off of the top
==============================================

1 Purpose
=========

The top had been judged only by the sign-off timing, electrical and clock
groups. This run takes it through the whole sign-off run, after the slice's
own whole run, and records what each first attempt found and how it was
fixed. Both levels were rebuilt from a clean tree first, and the slice's run
again ended in SIGNOFF PASS with its recorded figures.

2 Findings and fixes
====================

The findings below came from the first whole runs, in the order found.

GDS merge. LVS stopped at once, because the top's GDS held an empty cell
for each slice:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: snoop_slice is not drawn as in its library
   Warning: Macro not found in LEF file: snoop_slice - creating dummy macro

The merge passed the slice's LEF by a relative path, which the reader counts
from the DEF's folder, and it skipped the LEF with a warning. Paths are now
absolute, a cell with a GDS of its own must come out drawn, and the merge
fails otherwise. LVS then passed.

Structure. The five lockup latches and thirteen inputs that the
specification leaves unread (reserved update bits, byte address bits and
``htrans[0]``) were listed under the allowed items with their reasons.

Crossings. The raw ``rst_n`` and ``hresetn`` reached 513 registers and
outputs past their synchronizers. Synthesis had merged each synchronizer's
test bypass into the logic that reads the reset, as an OA222 with a
consensus term, so holding ``test_mode`` at 0 no longer blocked the raw
reset. The bypass is now an inverter and an AO22 of the kit in the
synchronizer wrapper, which synthesis keeps with its output net, and the
crossing check passes. The bench found the new bypass's behaviour in shift
mode worth a test of its own (both resets asserted between clock edges).

Equivalence. The routed top's own chain segments drive slice 0's scan
inputs, which the RTL wires to the ``scan_in`` ports. The scan insertion
entry now holds those pins with ``scan_en``, and the routed netlist is
proved against the synthesized one and that against the RTL.

Shift-mode hold. After the new synthesis, flat timing found -4.5 ps at FF
in shift mode from an AHB register into a link register. Shift-mode hold
repair now uses a margin of 20 ps (1,760 more hold buffers, 68 um2).

Routing. The router's checker found 5,396 M4 end-of-line keep-out markers,
each at a slice pin:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M4: 5396: _05998_ and inst:u_slice3 at 335.316 65.232 um, ...

The slice's abstract held each pin's own wire inside the slice as an
obstruction abutting the pin. That metal now belongs to the pin's shapes,
and a routing check of the rebuilt top passed. The same run's DRC found two
V4 spacing errors where the top dropped a via onto a slice pin beside the
slice's own via; the abstract now closes V3 and V4 over the slice's outline.

Static drop. The IR check read 5.98 % on VDD against the top's 1.75 %:

.. code-block:: text

   fail drop/VDD: 5.9774 % (at most 1.75), 41.8 mV at u_xlate_copy.u_way0.u_macro (12.172, 50.784)

Each bump had fed its straps at one point of strap width, while a 16 um pad
contacts them along its whole height, and the M8 and M9 mesh carried 1.6 um
straps on an 8 um pitch. The feed points now cover the pad's height every
2 um, M8 and M9 are 2.0 on 6.2 (the widest strap the kit allows, at the
1.0 spacing of wide metal), and M5 is 0.600. The drop fell to 2.91 %:

.. code-block:: text

   fail drop/VDD: 2.9123 % (at most 1.75), 20.4 mV at u_xlate_copy.u_way0.u_macro (12.172, 50.784)

The worst point was the translation way 0 register file, the only macro in
the reserved M6 band, where its pins reach the M6 straps over M5 alone. The
other two register files read about 10 mV. In the project's own estimate
(the flow's static solver on the routed top, the same feed points and the
macro powers of the specification), widening M5 to 0.984 or M6 to 0.608
moved that point by less than 1 mV, and a denser M5 pitch by less than
1 mV, while a floorplan with all three register files out of the band
took the worst point of the top region from 10.9 to 6.0 mV. The reorder
buffer now stands at the foot of the west column and the two translation
ways side by side in the north third. A check of the drop alone, made while
the slice's own run was still going and so without the slices' power, then
passed at 1.20 % on VDD.

The next whole run, the first after the slice's own run had judged the
same GDS and RTL, took each slice's own power (35.7 mW) into the top's
check, and every slice read about 18 mV:

.. code-block:: text

   fail drop/VDD: 2.5961 % (at most 1.75), 18.2 mV at u_slice3 (372.384, 51.576)

The four slices read within 0.5 mV of each other, so the drop lies in the
path by which a slice's supply enters the top grid, at the crossings of the
top's M7 straps with the slice's M6 straps, and not in the mesh. The top
now has 22 M7 straps to a slice pitch instead of 11, and the check passes:

.. code-block:: text

   drop/VDD pass 1.7461 % (at most 1.75), 12.2 mV at u_slice3 (372.384, 51.576)
   drop/VSS pass 1.5399 % (at most 1.75), 10.8 mV at u_slice3 (372.384, 52.152)

The margin on VDD is 0.03 mV. With the slice's own 0.60 % the two levels
add up to 2.35 % of the 2.5 % that the requirements allow.

3 Result
========

The last whole run gives the results below.

The last whole run of the top, on commit ``2720057``, ends in SIGNOFF PASS
with 29 checks passed and none failed, after the slice's whole run on the
same RTL and GDS ended in SIGNOFF PASS. Its figures are recorded in
``signoff.csv``. The table compares the top at the start of this run with
the top that passed.

.. code-block:: text

   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===================================== ================= ==================
Figure                                Run 044           This run
===================================== ================= ==================
whole sign-off run                    not run           SIGNOFF PASS
sign-off setup / hold                 +142.1 / +9.3 ps  +100.9 / +5.4 ps
static drop, VDD / VSS                not measured      1.746 / 1.540 %
worst clock pin slew at TT            49.7 ps           50.2 ps
flat setup / hold between registers   +93.9 / +9.4 ps   +93.9 / +6.7 ps
router markers, router's checker      0 / not run       0 / 0
DRC, LVS, crossings, equivalence      not run           pass
top cells after synthesis             21,640            21,641
mutants caught, all / control         90 / 100 %        100 / 100 %
===================================== ================= ==================

The project's own checks pass on the same layouts: flat timing in both
modes, the scan shift simulation through every chain of both levels, the
routed-layout checks of both levels (no M6 shape in a reserved band) and
the SLVT share (8.6 % and 2.5 %).

4 Not checked
=============

The drop of the top and the slice together was not computed as one grid;
the two levels' figures are added. The margin of the top's VDD drop is
0.03 mV, so any change to the grid or to the slices' power needs the check
again.

5 Sign-off excerpts
==================

The check lines of the two final whole runs are given below, the slice's
first.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 8 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  routing      6 of 6 items passed, 101 s
   PASS  crossings    2 of 2 items passed, 139 s
   PASS  macros       7 of 7 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  corners      11 of 11 items passed, 347 s
   PASS  power        3 of 3 items passed, 352 s
   PASS  clocks       10 of 10 items passed, 478 s
   PASS  constrained  19 of 19 items passed, 478 s
   PASS  exceptions   3 of 3 items passed, 478 s
   PASS  sdc          20 of 20 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 495 s
   PASS  bench        14 of 14 items passed, 584 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  gatesim      22 of 22 items passed, 647 s
   PASS  drc          3 of 3 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 714 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    6 of 6 items passed, 155 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  corners      11 of 11 items passed, 224 s
   PASS  macros       15 of 15 items passed, 1000 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1768 s
   PASS  bench        15 of 15 items passed, 1858 s
   PASS  coverage     3 of 3 items passed, 1941 s
   PASS  constrained  19 of 19 items passed, 1956 s
   PASS  clocks       13 of 13 items passed, 1956 s
   PASS  exceptions   3 of 3 items passed, 1956 s
   PASS  sdc          21 of 21 items passed, 1956 s
   PASS  ir           2 of 2 items passed, 1997 s
   PASS  gatesim      22 of 22 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2569 s
   PASS  mutants      2 of 2 items passed, 2600 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snoop_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

6 Own checks seen to fail
=========================

Each of the project's checks that this run relies on was shown to fail on
a bad input. The scan shift simulation and the reserved-band check are new
here; the placed-design check and the SLVT share were shown in runs 020
and 021.

============================================ ====================================================================
Bad input                                    Result
============================================ ====================================================================
slice netlist, two scan inputs of chain 1    ``MISMATCH snoop_slice chain 1: netlist holds 777 flops, map 782``,
swapped                                      and with the map's expectations ``SCAN SHIFT FAIL: 1 of 5 chains``
top netlist, slice 2's scan_in[0] and [1]    ``scan_chains: chain 0: u_slice1/scan_out[1] feeds u_slice2/scan_in[0]``,
swapped                                      and 2,274 mismatches on chains 0 and 1 in simulation
slice chain 0 expected one flop short        ``chain 0 cycle 781: scan_out is x``, ``SCAN SHIFT FAIL: 1 of 5 chains``
routed slice DEF with one M6 wire moved      ``FAIL band_m6_free 1 M6 shapes in a reserved band``
into the band
routed top DEF with slice 1 moved 6 um east  ``FAIL channel_widths 5.184 11.184 -0.816 5.184 5.184 um, at most 10.0``
routed slice DEF checked as a placed one     ``FAIL utilization 56.1% of the standard-cell area, target 52%``
============================================ ====================================================================
