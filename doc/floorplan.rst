.. ===========================================================================
.. floorplan.rst : floorplan, pins, power grid and scan of both levels
.. ===========================================================================

==============================================
Snoop-invalidate responder: floorplan
==============================================

1 Design
========

The responder is laid out as a strip one slice tall. The top region sits at
the west end, against the transaction layer, and holds the top logic and its
three register files. The four slice instances follow eastward in R0, each
behind a top-owned channel, and one more channel closes the strip east of
slice 3. Every slice is the same hardened partition (``snoop_slice``) and
routes M1 to M6. The top (``snoop_top``) routes M1 to M7, and M8 and M9
carry power only.

.. image:: images/snoop_top_2_place.png
   :width: 100%

The fabric routes east-west over the strip, so a third of the M6 tracks is
reserved for it over the whole die. The top keeps a second, narrow M6 band
of its own along the south edge for the clock trunk and the slice control
nets. Both bands are given in section 7.

The layout scripts are in ``flow/`` (one folder for each level and shared
procedures in ``flow/lib``), and ``flow/flow.mk`` runs them. Sizes in this
document are in micrometres.

2 Slice outline
===============

The slice holds eight ways of ``fakeram7_128x64`` (16.72 x 21.60) and about
9,300 cells. The ways form a west and an east column, and each column is
split into a south pair and a north pair with the gap between the pairs
centred in the reserved band, the middle third of the height. The two ways
of a pair stand 0.192 apart (four M4 tracks), because a wire to a pin at a
shared edge broke M4 spacing to the other way. Each pair is therefore 43.392
tall, so the column sets the least height and the utilization target of
52 % sets the width.

The table gives the height from the bottom edge up.

================================= ========= ===============================================
Item                              Height    Reason
================================= ========= ===============================================
south margin                        4.032   keeps the pair clear of the top's M6 band (1.0 to 4.0)
south pair                         43.392   two ways 0.192 apart
gap between pairs                   1.248   centred on 48.05, the middle of the band
north pair                         43.392   two ways 0.192 apart
north margin                        4.056   the rest of the height
die height                         96.120   356 rows of 0.27
================================= ========= ===============================================

Two pairs and two margins need at least 94.87, so the outline cannot be
lower than that. The cells at placement take about 2,000 um2 (taps, scan
flops and repair buffers included), which at 52 % need 3,850 um2 of
standard-cell area, or 6,740 um2 of core with the macros. At a core height
of 93.96 this gives a core width of 71.7 and a die width of 73.8, which is
rounded up to 43 steps of 1.728 (the least common multiple of the site
width and the M3 to M7 track pitches), so that every slice origin in the
top falls on the top's own tracks. The height is then the least number of
rows above 94.87 that keeps the aspect ratio near 1.30.

The resulting figures are listed below.

================================= ==================== ==========================================
Figure                            Value                Derivation
================================= ==================== ==========================================
die                               74.304 x 96.120      aspect ratio 1.294, limit 1.27 to 1.33
core                              72.144 x 93.960      1.080 inside every die edge
core area                         6778.6 um2
way macros                        2889.2 um2           8 x 16.72 x 21.60
standard-cell area                3889.4 um2           core area less the macros
cells at placement                2015 um2             taps, scan flops and repair buffers included
utilization at placement          51.8 %               target 52 %, check within 3 points
================================= ==================== ==========================================

3 Slice macros
==============

Every signal pin of ``fakeram7_128x64`` lies on its west edge, on M4 (the
kit's LEF, pins from y 0.05 to 21.38). The west column is therefore mirrored
(MY) and the east column is left in R0, so that both columns face their pins
to the centre of the slice, where the correction, compare and write-back
logic is placed. Ways 0 to 3 form the west column and ways 4 to 7 the east
column, found by cell name and sorted by instance name.

The table lists the lower-left corner of each way as placed.

======= ======== ======== ============= ==========================
Way     x        y        Orientation   Position
======= ======== ======== ============= ==========================
0        5.022    4.032   MY            west column, south pair
1        5.022   25.824   MY            west column, south pair
2        5.022   48.672   MY            west column, north pair
3        5.022   70.464   MY            west column, north pair
4       52.542    4.032   R0            east column, south pair
5       52.542   25.824   R0            east column, south pair
6       52.542   48.672   R0            east column, north pair
7       52.542   70.464   R0            east column, north pair
======= ======== ======== ============= ==========================

The columns stand 5.02 and 5.04 from the west and east die edges. Every
macro y is a multiple of 0.048, so the macro pins fall on M4 tracks. Ways 1,
2, 5 and 6 lie partly under the reserved band (32.04 to 64.08), which section
8.2 takes into account. A keep-out of 1.08 surrounds each pair and reaches
out to the die edge behind it. Row pieces shorter than 14 between a column
and the die edge would get no tap, so they are removed. The logic between
the columns is placed without a fence, because a fence for the probe queue
over the west part of that area crowded its east edge beyond what global
routing could carry.

4 Slice pins
============

The side pins are on M4 and take every second M4 track (0.096). Starting at
y 4.5, they are given out bottom-up in the order below and skip the reserved
band. Within a bus the lanes are interleaved bit by bit (lane 0 to lane 3 of
bit 0, then of bit 1, and so on), so that a feedthrough moves by one pitch
inside the slice.

Each east pin has the y of the west pin of the same lane and bit, so every
channel strap in the top is straight. West command lane 3 and west response
lane 0 have no east partner, and their east slots stay empty.

The table gives the pin groups as placed. The command lanes fill the
south zone up to y 31.50 and take the first north tracks from 64.67 on.

============== ===== ======= ======= ======================= =====================================
Port           Bits  Edge    Layer   y (first to last)       Order
============== ===== ======= ======= ======================= =====================================
west_cmd_in    288   west    M4       4.524 to 65.148        bit-major, lanes 0 to 3
west_rsp_out   160   west    M4      65.244 to 80.508        bit-major, lanes 0 to 3
scan_in          5   west    M4      80.604 to 80.988        chain 4 to 0
east_cmd_out   216   east    M4       4.524 to 65.052        at the y of west_cmd_in, same bit
east_rsp_in    120   east    M4      65.244 to 80.412        at the y of west_rsp_out, same bit
scan_out         5   east    M4      80.604 to 80.988        at the y of scan_in, same bit
clk              1   south   M5      x 37.116                centre of the slice, y 0 to 4.0
rst_n            1   south   M5      x 38.700                y 0 to 4.0
test_mode        1   south   M5      x 40.044                y 0 to 4.0
scan_en          1   south   M5      x 41.148                y 0 to 4.0
============== ===== ======= ======= ======================= =====================================

The south pins lie under the top's M6 band and reach from the die edge up
to its top edge at 4.0, so that the top can drop the clock, reset and test
nets onto them from the band at any height. They stand on M5 tracks at
least 0.1 clear of the supply straps. No side pin lies in the reserved band
or in the top's band.

5 Top outline
=============

The top is one slice tall, and its slice pitch is the slice width plus one
channel. The floorplan reads both from the slice abstract
(``snoop_slice.lef``) by query, so a new slice outline needs no edit of the
top's scripts. The top region at the west end is sized from the top's own
cells, and every channel is three steps of 1.728 wide. The sizes found are
written beside the layout (``outline.tcl``) for the later stages and the
checks.

The table gives the strip for the present slice abstract of
74.304 x 96.120.

============ ========= ========= ============================================================
Region          x from     Width Contents
============ ========= ========= ============================================================
top region       0.000    91.584 intake, translation copy, pending table, reconcile, steer,
                                 reorder buffer, AHB, bus stations
channel 0       91.584     5.184 trunk repeater, reset station, scan enable buffer and spare
                                 cluster of slice 0
slice 0         96.768    74.304 ``u_slice0``
channel 1      171.072     5.184 as channel 0 for slice 1, ties of slice 1's command lane 3
slice 1        176.256    74.304 ``u_slice1``
channel 2      250.560     5.184 as channel 1, for slice 2
slice 2        255.744    74.304 ``u_slice2``
channel 3      330.048     5.184 as channel 1, for slice 3
slice 3        335.232    74.304 ``u_slice3``
channel 4      409.536     5.184 ties of slice 3's east response inputs
die              0.000   414.720 the whole strip, 414.720 x 96.120
============ ========= ========= ============================================================

The top region width is derived as follows.

================================= ========== ===================================================
Item                              Value      Derivation
================================= ========== ===================================================
top cells                         3,864 um2  synthesized netlist, each flop at its scan twin's area
rows for the cells                73.09      3,864 um2 at 55 % over the height of 96.120
register-file column strip        17.432     7.992 to the column, 8.360 column, 1.080 keep-out
top region                        91.584     90.52 rounded up to 53 steps of 1.728
================================= ========== ===================================================

The tap halo of 1.08 on each side of a slice leaves rows 3.0 wide in a
channel and keeps channel cells clear of the slice pins. Channels 1 to 4
carry soft placement blockages, so the placer keeps the top's logic in the
top region, while the ties and the buffers at the slice pins are still
legalized there. At placement the top's cells cover 46 % of the
standard-cell rows of the top region and channels (4,280 of 9,267 um2).

6 Top macros, pins and channels
===============================

6.1 Register files
------------------

The two translation ways (``fakeregfile_64x64``) and the reorder buffer
(``fakeregfile_128x64``) stand at the west end of the top region, outside
the reserved M6 band. There a macro's M4 supply pins reach the M6 straps
over M5 alone, and the register file that stood in the band read twice the
static drop of the others (run 045). The kit puts their signal pins on the
west edge, so all three are mirrored (MY) to face east, towards the
reconcile and reorder buffer logic. The buffer is at the foot of the west
column, beside the acknowledgment pins, and the two ways stand side by side
in the north third, next to the translation logic. Every macro y is on the
M4 pitch of 0.048, with 1.008 to the keep-out at the die edge.

The table gives the register files as placed.

======================= ============= ========= ================== ====================
Instance                Cell          x         y                  Orientation
======================= ============= ========= ================== ====================
reorder buffer          128x64         7.992     2.112 to 35.712   MY
translation way 1       64x64          7.992    66.048 to 94.048   MY
translation way 0       64x64         27.000    66.048 to 94.048   MY
======================= ============= ========= ================== ====================

The buffer reaches 3.7 into the band at its head. The 10.6 between way 1
and way 0 take way 1's pins and the cells beside them. Nets between the west
pins and the logic east of the macros cross them on M5 to M7, never on M6
in the reserved band, and the strip west of the column keeps its rows for
the port buffers.

6.2 Pins
--------

The top pins are placed after the power grid, so that none lands on a supply
strap at the edge, at least four tracks apart. The north edge pins are on
M5, the others on M4.

=================================================== ======= ===================== ======================================
Ports                                               Edge    Range                 Reason
=================================================== ======= ===================== ======================================
clk, rst_n                                          west    y 1.5 to 3.5          foot of the clock trunk band
ack_*                                               west    y 5.0 to 31.5         south of the reserved band, by the reorder buffer
cmd_*                                               west    y 64.62 to 94.62      north of the reserved band
upd_*                                               north   x 2.0 to 45.8         over the pending table
ahb_*, hclk, hresetn, test_mode, scan_en, scan_in   north   x 45.8 to 89.6        east of the update port
scan_out                                            east    y of slice 3's        straight from slice 3
                                                            scan_out pins
=================================================== ======= ===================== ======================================

6.3 Channels
------------

Each channel west of a slice holds three cells for that slice, placed by the
floorplan and fixed, in the rows under the top's M6 band, and a spare
cluster above them, placed and locked after global placement (section
12.1). The ties of the unused feedthrough inputs are placed by the design
repair, one tie a pin, in the channel beside the tied pins.

======================== ================================= ==================== ==============
Cell                     Instance                          Master               y
======================== ================================= ==================== ==============
trunk repeater           ``clock_trunk_buffer_N``          BUFx12f_ASAP7_75t_L  1.890
reset station            ``u_reset_stationN.station_q``    DFFHQNx1_ASAP7_75t_R 2.430
scan enable buffer       ``scan_enable_buffer_N``          BUFx4f_ASAP7_75t_R   2.970
spare cluster            ``spare_NNN_*``, the last four    section 12.1         3.240, 3.510
ties                     placed by repair                  TIELOx1_ASAP7_75t_R  any row
======================== ================================= ==================== ==============

The reset stations stay out of the scan chains, like the synchronizers,
because they only pipeline the link reset and the resets are held off while
shifting. The repeaters and scan enable buffers are marked dont_touch with
their output nets, so that repair keeps the chains as built.

6.4 Clock trunk and tree
------------------------

The link clock reaches the slices over a trunk of its own. It starts at the
``clk`` pin and runs east through the repeater in each channel. Repeater N
drives slice N's ``clk`` pin, reset station N and repeater N+1. The trunk
nets (``clock_trunk_N``) take a rule of double width and spacing. Over each
slice the top closes M6 except in its own band, on the slice's M6 straps and,
below the band, over the slice's south pins. The trunk, the slice resets,
``scan_en`` and ``test_mode`` therefore cross the slices in the band.

The top's own tree is built with the trunk and the register files taken off
the clock. The tree builder then balances the top's registers and the
branches behind its 182 clock gates against each other, and not against the
slices' insertion delay behind the trunk. The trunk is joined to
the ``clk`` net again at the port, and each register file's two clock pins
join the nearest leaf buffer of the ungated link tree. The constraints are
read again after the tree, so that the port budgets count from the new mean
clock arrival.

The figures of the tree as built are given below (run 062). Section 13
gives the plan that it is built to.

=============================== ================ ============================================
Figure                          Value            Note
=============================== ================ ============================================
link tree latency               201 to 219 ps    registers and clock gates, not the trunk
link tree skew                  17.8 ps          as built
AHB tree latency                63 to 69 ps
register files' leaf distance   4.8 to 18.2 um   from the clock pins to the leaf buffer
=============================== ================ ============================================

In shift mode one test clock drives both clock pins, and the AHB tree runs
about 140 ps earlier than the link tree. A separate hold repair with the
shift constraints follows the tree, so that the AHB registers that feed the
link registers meet hold in both modes.

7 Reserved bands
================

The die is 96.120 tall and holds 1501 M6 tracks at a pitch of 0.064. The
bands are given in the table.

=================== =================== ============ ===============================================
Band                y range             M6 tracks    Use
=================== =================== ============ ===============================================
reserved band       32.040 to 64.080    500          fabric, over the whole die, free of M6 at both levels
top band             1.000 to 4.000      46          top only: clock trunk, slice resets, scan_en, test_mode
=================== =================== ============ ===============================================

Both levels carry an M6 routing obstruction over the reserved band, so
neither the grid nor the router puts M6 there. The slice also obstructs its
own M6 over the top band. The slice LEF is written without these
obstructions, so the top can route its band over the slices, and its M6
obstruction is limited to the slice's own straps. Its obstructions follow
the drawn shapes, and the pin shapes are cut out of them, so that the
slice's own wire on a pin never blocks the top's connection to it. The top rounds the reserved
band out to whole M6 tracks (32.000 to 64.120), and over each slice it
closes M6 outside its own band and the slice's straps, as section 6.4 gives.

8 Power grid
============

8.1 Slice grid
--------------

The slice grid is listed below. Every M5 strap runs the whole core height,
through the gap and the band. The M6 straps are the slice's supply pins,
which the top joins from M7.

===== ======== ======== ============== ===============================================
Layer Width    Pitch    Direction      Extent
===== ======== ======== ============== ===============================================
M1    0.018    rows     horizontal     every row
M2    0.018    rows     horizontal     every row, over M1
M5    0.504    1.728    vertical       over each way column, 10 pairs
M5    0.408    2.700    vertical       between the columns, 11 pairs
M6    0.288    5.600    horizontal     VDD and VSS pairs, 0.288 apart, outside both bands
===== ======== ======== ============== ===============================================

The way macros have their supply pins on M4 rails, 0.768 apart over their
whole height, and are joined to every M5 strap that crosses them. One M6
pair stands just outside each edge of the reserved band (VDD at 30.56 and
64.16), and these two pairs feed everything under the band over M5 alone.
The pitch of 5.600 puts both of them outside the band and drops the lowest
pair wholly inside the top's band, where the obstruction removes it. The
grid script finds the columns from the placed ways and spaces the straps
over them from their edges.

8.2 Slice IR share
------------------

The slice takes 0.75 % of the 0.70 V supply, 5.25 mV on each rail, with each
way at 2.0 mW (2.86 mA). M5 is taken at 0.46 ohm per square (19.3 ohm/um at
its 0.024 minimum width). The worst place for a way is the stretch of M5
between the two band-edge VDD straps (centres 30.70 and 64.30, 33.6 apart),
which carries the part of way 1 (or 5) above 30.70 and the part of way 2 (or
6) below 64.30. It is fed from both ends and loaded almost evenly, so its
drop in the middle is the sheet resistance times current times length over
eight times the total VDD width of M5 over the column. The M5 part is given
2.0 mV, which leaves 3.25 mV for the M6 straps between the top's M7 feeds,
the vias and the rails.

================================================= =========== =====================================
Item                                              Value       Derivation
================================================= =========== =====================================
current of the stretch                            4.28 mA     (16.72 + 15.63) / 21.6 of a way
VDD M5 width needed over a column                 4.16        0.46 x 4.28 mA x 33.6 / (8 x 2.0 mV)
stock straps, 0.312 at 2.700                      1.93        drop 4.31 mV, over the share
chosen straps, 0.504 at 1.728                     5.04        10 straps over the column, drop 1.65 mV
================================================= =========== =====================================

The logic between the columns hangs on M5 over the same 33.6 under the
band. Straps of 0.312 at 2.700 there left 5.9 mV in the analysis below, and
0.408 at the same pitch about 4.3 mV. Denser straps overflowed global
routing, because the via stacks from M2 up to M5 block M3 and M4 under
every strap.

The analysis runs on the placed slice (``make ir-snoop_slice``) at the
typical corner, with the way powers set on the instances, the logic at an
input activity of 0.1 (9.4 mW), and a source every 10.8 on each M6 strap,
where the top's M7 straps will cross them. The sign-off IR check uses the
activity of the testbench's workload and the same sources. Both results on
the final layout are given below.

================================================= =========== =========== ============
Item                                              VDD         VSS         Share
================================================= =========== =========== ============
ways, placed analysis                             2.50 mV     2.82 mV     0.40 %
whole slice, placed analysis                      6.54 mV     4.01 mV     0.93 %
whole slice, sign-off with the workload           4.17 mV     4.17 mV     0.60 %
================================================= =========== =========== ============

The ways keep well within the share. The placed analysis overstates the
logic, because its assumed activity runs unchecked through the XOR trees of
the check-bit encoders, and its worst spot (6.54 mV) is one row of such
cells between two VDD straps. Between placements this figure ranged from
3.98 to 6.54 mV. The sign-off figure is the measured one, and the way powers
in it are the stated ones, so it is an estimate as well.

8.3 Top grid
------------

The top grid is listed below. M1, M2, M5 and M6 are cut where a slice or a
register file stands, and M7 to M9 run over the whole die.

===== ======== ======== ============== =========================================================
Layer Width    Pitch    Direction      Extent
===== ======== ======== ============== =========================================================
M1    0.018    rows     horizontal     top region and channels
M2    0.018    rows     horizontal     top region and channels
M5    0.600    2.700    vertical       top region and channels
M6    0.288    5.400    horizontal     top region and channels, outside both bands
M7    0.544    1.808    vertical       whole die, joined to the slices' M6 pairs
M8    2.000    6.200    horizontal     whole die
M9    2.000    6.200    vertical       whole die, supply pins
===== ======== ======== ============== =========================================================

The M7 pitch is the slice pitch over 44 (79.488 / 44, on a 0.004 grid), so
the straps stand alike over every slice, and a VDD and a VSS strap sit in the
middle of each channel, 0.452 either side of its centre. Over a slice the
straps stay clear of its edges, where the top's M6 straps end and a via
breaks into pieces that violate the cut spacing. Over each slice the top
closes M6 except on the slice's own M6 straps, so the top's M6 straps end at
the slice edges. The sign-off IR check takes each slice's own power into
the top grid on the line through the slice's centre, one point on each of
the slice's M6 straps, and each point's current flows along the strap to
the nearest V6 vias of the top's M7 straps. With 11 straps to a slice pitch
every slice read about 18 mV, and doubling the straps brought this to
12.2 mV (run 045). With 44 straps to a slice pitch every M6 strap meets
twice the crossings again, and the slices read 10.4 mV on VDD and 8.0 mV
on VSS (run 047). Wider straps would do better, but M7 may be at most
0.640 wide.

The default via arrays break the via spacing rules above M6, so the M6 to M7
connections use a cut pitch of 0.078 and the M8 to M9 connections a cut
pitch of 0.114. The register files are joined from M5 to their M4 pins, like
the slice ways. M8 and M9 are 2.0 wide, the widest that the kit allows, and
stand 1.1 apart, because metal 1.0 wide or more needs 1.0 of spacing.

8.4 Top IR share
----------------

The top takes 1.75 % of the supply, 12.25 mV on each rail. The mesh is fed
from bumps on the 40 um pitch that the integration notes assume, with VDD
and VSS alternating like a checkerboard. The bumps are taken as pads of 16,
and the block holds as many rows and columns of them as fit whole pads on
the die, centred: 3 rows by 10 columns, 15 VDD and 15 VSS bumps. Each bump
feeds the M9 straps of its net under its pad along the pad's whole height,
one feed point for every 2.0 of strap, which is how a pad contacts the
straps under it. The final stage writes these points
(``power_sources.toml``), which the sign-off configuration gives to the IR
check as its sources.

================================================= =========== =====================================
Item                                              Value       Derivation
================================================= =========== =====================================
block power                                       118 mW      4 x (8 + 8 x 2.0) slices, 15 + 3 x 2.5 top
power density                                     2.96 W/mm2  over 414.7 x 96.1
current per VDD bump                              11 mA       15 VDD bumps over the die
mesh sheet resistance, each direction             1.24 ohm/sq 0.4 ohm/sq x 6.2 / 2.0
================================================= =========== =====================================

With the register files in one column, translation way 0 stood in the
reserved M6 band, and the sign-off IR check read 2.91 % on VDD at its
pins, where they reach the M6 straps over M5 alone, 14 to 19 um each way.
Widening M5 or M6 moved that point by less than 1 mV in the project's own
estimate, while moving way 0 out of the band halved it. With the register
files out of the band and two M7 straps to each of the old ones, the check
read 1.746 % on VDD and 1.540 % on VSS, both at slice 3 (run 045). With
44 M7 straps to a slice pitch it reads 1.49 % on VDD and 1.14 % on VSS,
both at the slices (run 047).

9 Scan
======

The layout flow inserts scan without scan commands of the router. After the
floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` is rebuilt as the scan flop of
the same drive (``SDFHx1`` to ``SDFHx3``) under its own name, and its SE pin
is joined to ``scan_en``. The synchronizer flops (instance names that match
``*_sync.*``) keep their plain cells and stay out of the chains. After global
placement the flops are split into horizontal stripes of equal count, one a
chain, and each stripe is ordered west to east in columns of 4, alternately
up and down. ``scan_en`` is buffered as a tree by the design repair, with a
fanout of at most 24.

The chains are listed in the table.

======= ========= ============================================================ =====================
Chain   Clock     Path                                                         Flops at placement
======= ========= ============================================================ =====================
0 to 3  clk       scan_in (north edge), top stripe, lockup latch, slices 0      1423 top, 782
                  to 3 (each its own stripe and lockup latch), scan_out (east)  in each slice
4       hclk      scan_in, AHB flops, lockup latch, slice feedthroughs,         79
                  scan_out
======= ========= ============================================================ =====================

Every segment ends in a ``DLLx1`` lockup latch, which is open while its clock
is low, on the clock net of the last flop of the segment. ``SDFH`` has only
QN, so every scan flop inverts the shifted data. Where a segment holds an
odd number of flops, an inverter is added before its latch, so every segment
passes data unchanged and a chain can be flushed without counting its
flops. The order of each chain, with the polarity of every flop relative to
the chain input, is written to ``scan_chains.txt`` beside the placed layout.

10 Checks
=========

``scripts/check_floorplan.tcl`` reads a placed DEF and the flow's settings
and holds them to the targets below (``make check-floorplan-snoop_slice`` and
``check-floorplan-snoop_top``). It exits with 1 when one fails.

======================= ==============================================================================
Check                   Rule
======================= ==============================================================================
aspect_ratio            slice die height over width from 1.27 to 1.33
reserved_band           the flow's band covers the middle third of the die height
utilization             slice cells and taps within 3 points of 52 % of the standard-cell area
keepouts                no standard cell within 1.08 of a macro
macro_orientation       west ways MY, east ways R0, register files MY, slices R0
channel_widths          every channel wider than 0 and at most 10
pin_sides               every port on its edge (sections 4 and 6)
pins_outside_bands      no side pin in the reserved band, nor a slice side pin in the top band
pin_straps              every slice east pin at the y of its west partner
routing_layers          top signal layer M6 for the slice and M7 for the top
band_m6_free            no M6 wire, strap or via of the level in a band it may not use
signal_layers           no signal wire above the top signal layer
chain_N                 the chain runs from scan_in to scan_out through its flops, one lockup latch
                        per level and, at the top, the four slices in order
chains_complete         every scan flop but the spare flops lies on a chain
synchronizers_out       no synchronizer flop is a scan flop
======================= ==============================================================================

11 Slice clock tree
===================

The slice's ``clk`` pin lies on the south edge at x 37.116, under the top's
band, where the channel's clock repeater drives it. The tree is built by
``flow/snoop_slice/clock.tcl`` after placement, and its sinks are the 3,128
scan flops and the four lockup latches, behind 40 clock gates for the
queue entries and pointers, the tag pipeline stages, the sweep counter and
the fields of the input and response launch registers. The choices are listed below.

======================== ================================ ==============================================
Item                     Choice                           Reason
======================== ================================ ==============================================
root and tree cells      BUFx12, BUFx8, BUFx4 (RVT)       strong edges at the registers, no SLVT on the tree
leaf driver              BUFx8                            one size for every cluster of sinks (section 13)
sink clusters            20 sinks within 20 um            leaf nets stay short on the narrow logic area
leaf slew                36 ps aim, 45 ps limit           the aim is 4/5 of the limit
wire estimate            M5, 19 ohm/um                    the platform's 51 ohm/um overstates the tree
clock routing layers     M4 to M6                         outside both M6 bands, like all slice nets
skew bound               30 ps                            registers on port paths within 30 ps of the mean
way clock pins           a BUFx4 beside each pin, on      the ways' clock is ungated, and a macro tree of
                         the nearest ungated leaf         their own would clock them well ahead of the
                                                          registers
======================== ================================ ==============================================

Each way clock pin loads 25 fF, so it is taken off its net before the tree
is built and driven afterwards by a buffer of its own, placed beside the
pin. The buffer's input joins the leaf net of the nearest register whose
clock passes only buffers and inverters on its way from the port, because
most registers sit behind clock gates and the ways must not. The
constraints are then read again with propagated clocks, so that the port
budgets count from the tree's mean arrival, and setup and hold are repaired
at the slow and fast corners with a hold margin of 10 ps.

The table gives the tree as built.

======================== ==================
Figure                   Value
======================== ==================
clock buffers            336 and 8 for the ways
latency (estimate)       212.0 to 235.2 ps
skew of the tree         23.1 ps
slew at a register       34.6 ps at most
clock wire               7,918 um
======================== ==================

12 Spare cells and decap
========================

12.1 Spare clusters
-------------------

Both levels carry clusters of spare gates, so that a later change can be
made in the metal layers alone. The slice is one master, so a slice change
is made in all four places alike. Every cluster holds the same gates, in
RVT, listed below with the kind of fix each serves.

=============== ======================== ===== ===============================================================
Member          Master                   Count Use
=============== ======================== ===== ===============================================================
``nand2_0/1``   NAND2xp5_ASAP7_75t_R     2     valid, ready and enable terms of the probe queue and the
                                               reorder buffer
``nor2_0/1``    NOR2xp33_ASAP7_75t_R     2     the same terms of the other polarity, and reset qualifiers
``inv_0/1``     INVx1_ASAP7_75t_R        2     polarity of any of the above, or a delay on a hold path
``buf``         BUFx2_ASAP7_75t_R        1     a repeater or a hold buffer
``aoi22``       AOI22xp5_ASAP7_75t_R     1     the reconcile's set compare and match terms, the
                                               correction stage's bit select
``oai22``       OAI22xp5_ASAP7_75t_R     1     the same of the other polarity
``mux2``        AO22x1_ASAP7_75t_R       1     a 2:1 select with an inverter of the cluster, for the
                                               reconcile's priority, the queue's entry select or the
                                               reorder buffer's slot select (the kit has no mux cell)
``xor2``        XOR2xp5_ASAP7_75t_R      1     a compare bit of the reconcile or the tag compare, a
                                               syndrome bit of the SEC-DED correction
``flop``        SDFHx1_ASAP7_75t_R       1     a pipeline stage or a state bit, with the scan pins of the
                                               other flops
``tie_0/1``     TIELOx1_ASAP7_75t_R      2     the tied inputs of the cluster
=============== ======================== ===== ===============================================================

Every instance is named ``spare_NNN_member``, with ``NNN`` the cluster's
number, so that a later check of a frozen layout can except them by name.
Every input of a cluster is tied low through one of its two tie cells
(``spare_NNN_low_0`` and ``_1``, 15 and 14 inputs), so that a metal change
can cut an input off its tie and join it to a signal. The outputs are left
open. The spare flop's clock pin is tied too, so it is no clock sink and
the tree and its figures are the same as without it. The gates and ties are
marked dont_touch with their tie nets, so that repair neither sizes nor
removes them. The flop stays unmarked, because the tree builder stops on a
marked flop, and it is kept by its lock and its tied clock.

The clusters are made by ``flow/lib/spares.tcl`` after global placement,
before repair. The count comes from the share of the cell area that the
level's settings give. The sites are chosen by farthest-point selection
over the level's registers: the first site is the register nearest the
registers' mean, and each further one the register farthest from every
site so far, until the count is reached and every register lies within
14 um of a site. Each cluster is a block of two rows (the flop and the wide
gates below, the small gates and ties above, 2.97 um wide), placed on the
legal rows nearest its site, clear of macros, blockages, taps and fixed
cells, and locked. Legalizing then moves the other cells around it. At the
top these clusters stay in the top region, west of channel 0.

The reset stations of slices 1 to 3 lie 88 to 247 um from the top region's
clusters, so each channel west of a slice holds one more cluster, beside
its reset station, and the stations are judged like every other register.
These four clusters hold the same cells and are numbered after the top
region's. Each is placed by the top's placement script in the two rows
above the scan enable buffer (y = 3.240 and 3.510 um), centred in the
channel and locked. The channel rows are 3.024 um wide between the
slices' keep-outs, less their end caps, so the flop shares the lower row
with the AO22, XOR2 and AOI22 (2.646 um), and the other gates and ties
take the upper row (2.106 um).

The share is 2 % of the placed cell area in the slice, which keeps the
slice's utilization at placement at 52 %. The top's cells grow by a fifth
between placement and routing, so its share at placement is 2.4 %, to
come to 2 % of the routed cells.

12.2 Decap
----------

Decap cells (``DECAPx10`` down to ``DECAPx1``) are placed after the last
detailed placement before detailed routing, in the slice's global routing
stage and in the top's routing stage, by ``insert_decap_near_clocks``. The
free stretches of every row are ranked: first those within 3 um of a clock
tree buffer, nearest first, then those within 2 um of a register, then the
others nearest a register, and last the rest from the south-west. Each
stretch keeps at least 35 % of its width, and never less than 0.432 um,
free for later hold buffers, and decap stops at 30 % of the level's free
row area. Release 1.2 kept half of each stretch and stopped at a quarter,
which left the base's slice at most 1,116 cells against release 1.2's
1,165 (run 057). A decap cell takes the threshold of the cell beside it, so that
the implant stays continuous, and is locked, so that later legalizing and
the removal of fill leave it. Fill closes the rest of the rows after
routing, as before.

No dynamic drop analysis runs on this machine, so the effect of the decap
on supply noise is not measured. The static drop does not depend on it.

12.3 Figures and check
----------------------

``scripts/check_spares.tcl`` (``make check-spares``) reads each routed level
and fails unless every cluster is complete, in RVT and within 6 um across,
every spare input is tied to a tie cell of its cluster, no spare output has
a load, every spare flop's clock is tied, the gates and ties are marked
dont_touch, the spares are 1.5 % to 2.5 % of the standard-cell area (fill,
taps, decap and macros aside), and every register, the reset stations in
the channels included, lies within 25 um of a cluster, measured from its
centre to the farthest cell of the nearest cluster (Manhattan). It also
reports the decap and fill. The check was seen to fail on the routed levels
of release 1.0, which have no spares, on test layouts with a tie removed, a
cell moved 40 um off its cluster and too few clusters, and on a copy of
the routed top of the release 1.3 trial without the cluster of channel 2,
where reset station 2 lies 81.35 um from the nearest cluster.

The check also fails a level with less decap than release 1.2's (1,165
cells in the slice, 4,820 at the top), and was seen to fail on a first
build of the base's slice with 1,043 cells.

The table gives the figures of the routed levels of the release 1.3 base
(run 057).

================================ ================== ==================
Figure                           Slice              Top
================================ ================== ==================
clusters                         31                 84, 4 of them in
                                                    channels
spare cells                      434                1,176
spare area                       39.8 um2           107.8 um2
share of standard-cell area      1.78 %             2.06 %
largest distance to a cluster    12.9 um            13.2 um, the reset
                                                    stations included
registers measured               3,132              5,786
utilization at placement         52.2 %             (no target)
decap cells                      1,198              5,377
decap area                       154.5 um2          857.3 um2
================================ ================== ==================

12.4 Spares used by engineering change 1
----------------------------------------

Release 1.2 builds engineering change 1 from spares (interface
specification, section 11). The ECO stage reports the clusters and gates
used, the ties cut and the nets rerouted in ``build/eco/LEVEL/layout/eco.rpt``.

The slice's scrub condition needs the registered hit, hit way, error way
and error flag of the correction stage, whose registers stand at x = 26 to
30 um and y = 70 to 83 um. The two nearest clusters, ``spare_011`` and
``spare_014``, give the 3-bit way compare (two XOR2, two INV and the AO22
as an XNOR), the hit with a corrected error (NOR2 of the inverted
outputs), the match (NOR2, NAND2) and the write-back enable
(OAI22 with one input left on its tie, and an INV). The top's revision
uses ``spare_070``, beside the read-data gates of ID bits 8 and 9: an INV
whose input stays tied gives a constant 1, and an OAI22 with an INV adds
the ID select to bit 9.

The base spare check (``make check-spares``) runs unchanged on release
1.1's rebuilt levels. The patched levels have a check of their own,
``eco/check_spares_eco.tcl`` (``make eco-check-spares``), which reads the
patch's list of used spares, holds every other spare to the base rules
(tied inputs, open outputs, tied flop clock, dont_touch, RVT, place) and
requires each used spare to have lost the ties of exactly the inputs that
the patch names. It was seen to fail on a patched layout checked against
a patch list with a used gate left out, and on the base layout checked
against the patch list (run 051).

The table gives the figures of the patched levels (run 051).

================================ ================== ==================
Figure                           Slice              Top
================================ ================== ==================
clusters used                    2 (011, 014)       1 (070)
spare gates used                 10                 3
spare inputs cut from ties       20                 4
area of the used spares          1.0 um2 (0.044 %)  0.3 um2 (0.005 %)
spare area left                  38.8 um2 (1.77 %)  101.1 um2 (1.94 %)
clusters untouched               29 of 31           78 of 79
spare flops used                 none               none
================================ ================== ==================

13 Clock tree plan
==================

Both levels build their link trees to the plan below, which release 1.3
sets after the base's top tree came out as 374 BUFx12f and no smaller
buffer. Every setting of the table is passed to the tree builder, so no
stock value stands in its place.

=========================== ================================== ==================================
Item                        Slice                              Top
=========================== ================================== ==================================
buffer list                 BUFx4, BUFx8, BUFx12 (RVT)         BUFx6f, BUFx8, BUFx12f (LVT)
root                        BUFx12                             BUFx12f
leaf driver                 BUFx8                              BUFx6f
leaf slew                   36 ps aim, 45 ps limit             36 ps aim, 45 ps limit
sinks per leaf              20, within 20 um                   20
skew bound                  30 ps                              25 ps
sinks balanced              3,128 scan flops, 4 lockup         the top's registers and the
                            latches and 40 gates; the ways     branches of its 182 gates; the
                            are driven apart (section 11)      trunk, slices and register files
                                                               are off the tree (section 6.4)
=========================== ================================== ==================================

The leaf driver is one cell, so the builder does not size the leaves up for
skew, and the larger buffers are left to the upper levels. The leaf slew is
aimed at 4/5 of the limit, because without an aim the builder takes the
libraries' pace of 33.1 ps, which only BUFx12f meets over 20 sinks.

A clock gate stays where placement puts it, between its enable's source and
its registers, and the builder drives it from the ungated tree and builds
the gated branch from its output. The wire from a gate to its registers
therefore switches only at the enable's duty. In the slice a gate lies 22
um from the centre of its registers (median, 35 um at most), the farthest
being the probe queue's entry gates, and in the top 4.2 um (median, 59 um
at most, run 059).

The trees before and after the plan are compared below. Power is that of
the tree's buffers at ``test=spread`` by the power breakdown, in each slice
context and in the top's own logic with the AHB tree.

=========================== ============================ ============================
Figure                      Base (run 057)               Release 1.3 (run 059)
=========================== ============================ ============================
slice buffers               23 BUFx12, 227 BUFx8,        6 BUFx12, 324 BUFx8,
                            90 BUFx4 (340)               6 BUFx4 (336)
slice latency               223.9 to 239.9 ps            212.0 to 235.2 ps
slice skew                  16.1 ps                      23.1 ps
slice tree power            0.506 to 0.514 mW            0.397 to 0.412 mW
top buffers with AHB tree   374 BUFx12f, 7 BUFx8 (381)   50 BUFx12f, 2 BUFx8,
                                                         479 BUFx6f (531)
top latency                 193.0 to 202.0 ps            207.0 to 222.3 ps
top skew                    9.0 ps                       15.3 ps
top tree power              1.890 mW                     1.205 mW
=========================== ============================ ============================

