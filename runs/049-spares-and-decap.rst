.. ===========================================================================
.. 049-spares-and-decap.rst : spare clusters and decap, figures recorded
.. ===========================================================================

=====================================================
Run 049: spare clusters and decap, figures recorded
=====================================================

1 Purpose
=========

Release 1.0 has no spare gates and no decap, so a change after tape-out
could not be made in metal alone. This run adds spare clusters and decap to
both levels (*Snoop-invalidate responder: floorplan*, section 12), closes
the open items of release 1.0 in the ECO stage and flat timing, and records
the new figures of both levels with ``make signoff SIGNOFF_FLAGS=--record``
for release 1.1. The RTL is unchanged.

2 Spare clusters
================

The clusters took three tries to stay compact.

1. Created after global placement at their sites and left movable, the
   members were spread by legalizing, up to 14.3 um apart in one cluster.
2. Created after repair on the legal placement, each member in the nearest
   free stretch, a cluster in the dense probe queue landed 21 um from its
   site, and one site found no window of 5 um by four rows within 6 um.
3. Created after global placement as a locked block of two rows on the
   nearest legal rows, with the other cells legalized around them, every
   cluster is 2.9 um across and stands at most 12.7 um from its site.

The third is the flow. The first whole sign-off of the slice stopped in
the netlist reader: each tie net had the name of its tie cell
(``Cannot add cell \spare_000_tie_0 because a signal with the same name
was already created``). The tie nets are now ``spare_NNN_low_N``.

The scan shift test then reported ``MISMATCH snoop_slice: 31 scan flops on
no chain, first spare_000_flop``, and CI's placed-design check failed on
``There are 31 unclocked register/latch pins``, both on the spare flops.
Both now leave out a spare flop whose clock is tied, and still fail on any
other (the placed-design check on an SDC without clocks: ``FAIL clocked
3140 unclocked register pins``).

3 Findings on the way
=====================

The slice's first sign-off with spares and decap failed DRC on one marker:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (39.07, 91.94) in
   snoop_slice; stock blocks have none

The marker lies inside an ``XNOR2x2``, where the router had widened the
cell's M1 pin with a patch (``RECT ( 9 0 17 20 )`` on net ``_07246_``)
next to the cell's V0. The slice's router used M1 from the start, unlike
the stock platform, and the global router never did. The slice's detailed
router now starts at M2, as the top's does. The slice's DRC then passed
with the default draw of windows and with ``--seed`` 1, 2 and 3, each
checking 36 of the 80 windows.

The slice views read hold at 14 slice inputs up to 8.9 ps better than flat
timing, over the 8 ps bound of ``make view-check``. They are feedthrough
inputs whose only buffer had moved to the middle of the slice, 50 um from
the pin, and a view lumps that wire onto the pin. The slice's placement
now moves every feedthrough buffer beside its input pin before
legalizing (135 buffers), which puts them back at the edge of the logic
area, 23 um from the pin, as in release 1.0. The worst residual is then
6.5 ps at SS and 3.9 ps at FF.

4 ECO stage and flat timing
===========================

An ECO stage that still fails after its two rounds now ends in an error
and leaves no database for the next stage, only ``6_eco_failed.odb`` to
look at. On the routed slice with ``FLOW_ECO_TEST_HOLD_MARGIN=20``, which
makes hold fail below 20 ps, it ended:

.. code-block:: text

   Error: eco.tcl, 313 eco: still failing after 2 rounds: func setup SS, func hold FF, shift hold FF

An unchanged database is copied with the time of writing, so make runs the
stage again only when its inputs change.

Flat timing now counts the port budgets from the register nearest the
mean clock arrival over the top's own registers, one corner a session, as
the top's sign-off does with the slices as views, and judges every path
from an input port and to an output port. On the databases of run 048,
with the old reference over both levels' registers, it failed as before
(``to output ports ... -4.3 ps`` at FF, ``FLAT TIMING FAIL: 1 figures
missed``), and with one update input made 1200 ps late it failed on that
port (``from input ports -211.2 ps``). A missing SPEF fails every figure.

5 Figures
=========

The record run ended in SIGNOFF PASS at both levels and passed every own
check. The table compares release 1.0 (run 048) with this run.

======================================== ====================== ======================
Figure                                   Release 1.0 (run 048)  Release 1.1 (run 049)
======================================== ====================== ======================
slice setup / hold, sign-off             +22.6 / +8.9 ps        +12.3 / +10.7 ps
top setup / hold, sign-off               +90.1 / +10.1 ps       +58.0 / +14.0 ps
flat, between registers, setup SS /      +93.9 / +9.4 ps        +42.0 / +11.7 ps
hold FF
flat, from input ports, setup SS /       not judged (hold       +58.3 / +13.8 ps
hold FF, function mode                   -4.0 ps by the flat
                                         mean)
flat, to output ports, setup SS /        not judged             +84.7 / +43.9 ps
hold FF, function mode
flat, port paths, hold FF, shift mode    not judged (-6.1 ps)   +21.1 ps in, +45.4 out
slice view against flat, worst hold      6.2 ps SS, 3.9 ps FF   6.5 ps SS, 3.9 ps FF
slice static drop, VDD / VSS             0.58 / 0.60 %          0.58 / 0.60 %
top static drop, VDD / VSS               1.49 / 1.15 %          1.49 / 1.14 %
slice power, sustained workload at TT    35.67 mW               35.65 mW
top power, sustained workload at TT      169.6 mW               169.5 mW
cells after synthesis, slice / top       9,297 / 21,605         9,297 / 21,640
placed cells, slice / top (spares        12,472 / 35,439        12,517 / 36,536
counted, fill, taps and decap not)
logic cells of the whole block           85,327                 83,762
cell area, slice / top                   2,182.1 / 5,135.3 um2  2,191.8 / 5,217.0 um2
slice utilization at placement           51.1 %                 52.4 %
wire length, slice / top                 136,971 / 209,318 um   138,657 / 210,904 um
spare clusters, slice / top              none                   31 / 79
spare cells and area, slice              none                   434, 39.8 um2 (1.81 %)
spare cells and area, top                none                   1,106, 101.4 um2 (1.94 %)
largest register-to-cluster distance     none                   13.3 um / 12.5 um
decap, slice                             none                   1,165 cells, 138.0 um2
decap, top                               none                   4,820 cells, 664.9 um2
SLVT share, slice / top                  8.6 / 2.0 %            5.9 / 1.6 %
top clock-pin slew at TT                 23.2 ps                30.4 ps
ECO stage, top                           hold at FF repaired,   shift hold repaired,
                                         584 cells              509 cells
======================================== ====================== ======================

The spares are counted in the placed cells and the cell area, as the
sign-off command counts them. The logic cells of the whole block (four
slices and the top, without spares, fill, taps and decap) are 82 % of the
requirements' estimate of about 102,000 placed cells.

The top's setup slack fell by 32 ps. In release 1.0 its worst setup path
came from the input port ``upd_data[0]`` (+90.1 ps). It is now a path
between registers of the top, from ``u_pending_table.order_head_q[4]`` to
``u_steer.credit_count_q[0][4]`` through 26 cells of the credit count
(+58.0 ps), whose launching register is clocked 48 ps after the capturing
one. The same path is the worst of flat timing between registers (+42.0
ps). Placement had left the same slack as in release 1.0 (94.6 against
96.4 ps), so the loss comes with the new clock tree, which was not
examined further. The buses through the slices lost 70 to 120 ps of setup
at their far ends, because each feedthrough's buffer now stands at the
west edge of the logic area and drives the whole width of the slice
(section 3), and every bus keeps at least 200 ps.

The top's routed stage read -76.7 ps of shift hold at SS and -58.9 ps at
FF on its own extraction, where its placement stage had met shift hold
with 20 ps in hand on estimated wires. The ECO stage repaired both in one
round to +49.7 and +16.0 ps, with 509 cells changed and no router
violation. The failing paths were not examined further. The slice's ECO
stage changed nothing.

The record run took 71 minutes from synthesis to the bus plan table, with
a largest process of 7.1 GB.

6 Not checked
=============

The decap's effect on supply noise is not measured, because no dynamic
drop analysis runs on this machine. The reset stations of slices 1 to 3
lie beyond the spare clusters' reach, because the clusters stay out of the
channels. The top's DRC checked the sign-off command's default draw of
windows only.
