.. ===========================================================================
.. integration.rst : what the chip needs from and gives the block
.. ===========================================================================

==============================================
Snoop-invalidate responder: integration notes
==============================================

1 Design
========

The responder answers the host's translation-kill and castout-push commands
for one OpenCAPI device cache. It is delivered as one hard block,
``snoop_top``, which contains four placed copies of the hardened partition
``snoop_slice`` in a row east of the top logic. The chip carries two
instances, one for each x8 link. The instances share no signal, clock or
reset, and each is placed with its west edge against the transaction layer
of its link.

The ports, formats, registers and ordering rules are given in
*Snoop-invalidate responder: interface*. Figures in these notes come from
run 049, the whole sign-off run of both levels that recorded the figures of
release 1.1 (commit ``163070a``), unless another run is named. Section 13
gives the figures of the release 1.3 base (run 057) that differ, and these
hold for the block that main builds. Both levels ended in SIGNOFF PASS in
both runs, and all of the project's own checks passed. Figures that rest on the macros' typical-only timing views, their
stated power or their empty GDS are marked as estimates.

2 Outline and pins
==================

The block is a rectangle with its origin at the lower left corner. Its
outline in run 049 is given below.

=================== ======================= ======================================
Item                Value                   Note
=================== ======================= ======================================
die                 414.720 x 96.120 um     39,863 um2, one slice tall
signal layers       M1 to M7                the slices M1 to M6
supply layers       M8 and M9               supply pins on M9
=================== ======================= ======================================

The signal pins are grouped by edge as listed below, from the LEF written
from the routed top of run 049. No pin lies in the reserved M6 band of
section 8.

======= ======= ======================================================= =================== ======
Edge    Layer   Ports                                                   Range (um)          Pins
======= ======= ======================================================= =================== ======
west    M4      ``clk``, ``rst_n``                                      y 3.2 to 3.4        2
west    M4      ``ack_valid``, ``ack_ready``, ``ack_data[31:0]``        y 5.1 to 18.8       34
west    M4      ``cmd_valid``, ``cmd_ready``, ``cmd_data[95:0]``        y 64.7 to 83.3      98
north   M5      ``upd_valid``, ``upd_data[79:0]``, ``upd_credit``       x 2.1 to 45.7       82
north   M5      ``hclk``, ``hresetn``, the ``ahb_`` ports,              x 45.8 to 89.4      92
                ``test_mode``, ``scan_en``, ``scan_in[4:0]``
east    M4      ``scan_out[4:0]``                                       y 80.6 to 81.0      5
south   none                                                                                0
======= ======= ======================================================= =================== ======

The north pins lie over the top region at the west end of the block, and
the command and acknowledgment pins face the transaction layer.

3 Supplies and bumps
====================

The block has one supply, ``VDD``, and its ground, ``VSS``, with no power
domains. Its supply pins are the M9 straps of its mesh, which run over the
whole height. The supply and the mesh are listed below.

=================== ====================================== =======================================
Item                Value                                  Note
=================== ====================================== =======================================
supply              0.70 V at TT (25 C)                    0.63 V at SS (100 C), 0.77 V at FF (0 C)
M7 straps           0.544 um, 1.808 um pitch each net      vertical, whole die, 44 to a slice pitch
M8 mesh             2.0 um straps, 6.2 um pitch each net   horizontal, whole die
M9 mesh             2.0 um straps, 6.2 um pitch each net   vertical, whole die, supply pins
=================== ====================================== =======================================

The mesh must be fed from bumps directly over the block. The drop analysis
of section 4 assumes the pattern below, and holds only for it or a denser
one. Each pad is taken to contact the M9 straps of its net under it along
its whole height.

=================== ======================================================================
Item                Assumed pattern
=================== ======================================================================
pitch               40 um in both directions
pad                 16 x 16 um
array               3 rows by 10 columns, centred on the die
centres             x = 27.36 + 40 i (i from 0 to 9), y = 8.06 + 40 j (j from 0 to 2)
nets                VDD where i + j is even and VSS elsewhere, 15 bumps of each
=================== ======================================================================

The block's power and the macro powers taken in the analysis are listed
below. The macro powers are those of the specification and not
characterized, so every figure in this table is an estimate.

================================================ ============ =========================================
Item                                             Value        Basis
================================================ ============ =========================================
block, sustained workload at TT                  169.5 mW     run 049, each slice at its own figure
one slice, sustained workload at TT              35.6 mW      run 049
single-port 128x64 macro (32 in the slices)      2.0 mW each  specification
1R1W 64x64 and 128x64 macros (3 at the top)      2.5 mW each  specification
================================================ ============ =========================================

4 Static IR drop
================

The static drop limit is counted from the bumps and shared between the
levels, whose drops add. Any drop ahead of the bumps
belongs to the chip. The top's share covers the bumps, the M9 and M8 mesh,
the M7 straps and the top region and channels. The slice's share covers its
M6 straps down to the cell rails and way macro pins.

The shares and the drops measured in run 049 are listed below. They are
estimates, because the macro powers are the stated ones.

=============== ======== ================== ================== ===========================
Level           Share    VDD                VSS                Worst point
=============== ======== ================== ================== ===========================
top             1.75 %   1.487 % (10.4 mV)  1.141 % (7.99 mV)  VDD at slice 3, where its
                                                               supply enters the top grid,
                                                               VSS at translation way 1
slice           0.75 %   0.576 % (4.03 mV)  0.595 % (4.17 mV)  way macros 1 and 2
both levels     2.50 %   2.06 %             1.74 %             sum of the two rows above
=============== ======== ================== ================== ===========================

The top keeps 1.8 mV of its 12.25 mV share on VDD and 4.3 mV on VSS. A
change to the bump pattern, the pad size or the slices' power still needs
the drop check again. The two levels were analysed separately and their
drops added, and the grid was not solved as one.

5 Clocks
========

The chip must deliver the clocks below to their pins. The block was signed
off with the uncertainty given, and the chip's clock jitter must fit within
it.

============ ============ ============ ========== ============ ============ ===========================
Clock        Pin          Frequency    Period     Setup        Hold         Relation
                                                  uncertainty  uncertainty
============ ============ ============ ========== ============ ============ ===========================
link         ``clk``      805.66 MHz   1241.2 ps  37 ps        8 ps         lane rate of 25.78125 Gb/s
                                                                            over 32
AHB          ``hclk``     500 MHz      2000 ps    37 ps        8 ps         asynchronous to ``clk``,
                                                                            25 MHz at the lowest
test         both pins    100 MHz      10 ns      37 ps        8 ps         shift mode only, one clock
                                                                            on both pins
============ ============ ============ ========== ============ ============ ===========================

The block builds its clock trees from the pins, and its Liberty views carry
the insertion delay. The mean clock arrival at the top's registers in run
049 is listed below. The port budgets of section 9 count from it.

============ ============ ============ ============
Clock        SS           TT           FF
============ ============ ============ ============
``clk``      257.4 ps     183.0 ps     142.6 ps
``hclk``     64.1 ps      46.6 ps      36.6 ps
============ ============ ============ ============

6 Resets
========

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer, so it can be asserted and released at any
time, alone and in mid-traffic. Inside the block each is bounded to one
period of its clock and has no hold check. The chip must keep to the rules
below:

* Hold ``rst_n`` low for at least eight ``clk`` cycles and ``hresetn`` low
  for at least eight ``hclk`` cycles, with the clock running, because the
  other flops are reset synchronously and the handshake synchronizers, which
  have no reset, must sample the other domain before the release.
* After ``rst_n`` is released, wait for ``cmd_ready``. The block first
  sweeps both tag copies (128 cycles in each slice) and then collects 24
  probe-queue credits from each slice, one a cycle, so ``cmd_ready`` rises
  no sooner than 152 cycles after the release.
* Clear the cache controller's update credit count whenever ``rst_n`` is
  asserted. The block returns all 32 credits on ``upd_credit`` in 32
  consecutive cycles after ``cmd_ready`` rises.
* Expect ``ahb_hreadyout`` and ``ahb_hresp`` low from the assertion of
  ``hresetn`` until the second ``hclk`` edge after its release. A transfer
  placed in that window waits in its address phase.
* Hold both resets high in shift mode, where the synchronizers are
  bypassed.

While the link domain is in reset or initializing, an AHB transfer ends
with ERROR. Updates sent during that time are ignored and set no flag.

7 Test
======

In shift mode the chip drives ``test_mode`` and ``scan_en`` to 1 and the
100 MHz test clock on both clock pins. In function mode both test inputs
must be 0. The chains of run 049 are listed below. Each segment passes
its data unchanged, so no chain inverts.

======= ================== ================== ======= ======== ===================================
Chain   In                 Out                Domain  Length   Segments
======= ================== ================== ======= ======== ===================================
0 to 3  ``scan_in[3:0]``   ``scan_out[3:0]``  clk     4550     1422 top flops, then 782 in each
                                                               slice, a lockup latch after each
                                                               of the five segments
4       ``scan_in[4]``     ``scan_out[4]``    hclk    79       AHB flops and a lockup latch, then
                                                               through the slices without flops
======= ================== ================== ======= ======== ===================================

In shift mode every port takes 2.0 ns of the 10 ns period outside the
block. The chains were flushed in a simulation of the routed netlists of
both levels without cell delays, with one seed (run 049). The spare flops
of section 11 have their clocks tied and lie on no chain. No test patterns
are delivered.

8 Routing over the block
========================

The fabric's band over the middle third of the block's height (y from
32.040 to 64.080 um, 500 M6 tracks at 0.064 um) is kept free of M6 at both
levels, over the whole width. The block itself keeps M6 out of y 32.000 to
64.120 um, the band rounded out to whole tracks. The fabric can use every M6
track in the band for its east-west routes. Every other layer over the block
belongs to the block. The floorplan check of both routed levels found no M6
shape in the band (run 049).

The LEF view written from the routed top leaves the band open. Its M6
obstructions end at y = 31.968 um and start again at y = 64.160 um, and
none of the 777 lies in the band (run 049). The chip can therefore route
the fabric over the block from the view as delivered.

The block also keeps an M6 band of its own along the south edge (y from 1.0
to 4.0 um) for the link clock trunk, the slice resets, ``scan_en`` and
``test_mode``, and five channels between and beside the slices. Both belong
to the block, and the chip can use neither, apart from the reserved band
where it crosses the channels. The channels are listed below.

=========== ============ ======== =========================================================
Channel     x from (um)  Width    Contents
=========== ============ ======== =========================================================
0           91.584       5.184    clock repeater, reset station, scan enable buffer
1 to 3      171.072,     5.184    as channel 0, and ties of the unused command lane
            250.560,
            330.048
4           409.536      5.184    ties of slice 3's unused response inputs
=========== ============ ======== =========================================================

9 Port budgets and timing
=========================

The budgets of the function ports are the specification's, and the test
ports take a quarter of their period. Each budget gives the time outside
the block, counted from the mean clock arrival at the block's registers
(section 5), and every input is driven by ``BUFx2_ASAP7_75t_R`` in the
analysis. The budgets hold in function mode and are listed below.

=================================== ======== ========== ========== =========
Ports                               Clock    Max (ps)   Min (ps)   Load (fF)
=================================== ======== ========== ========== =========
``cmd_*`` and ``ack_*``             clk      560        0          4
``upd_*``                           clk      620        0          8
``ahb_*``                           hclk     1000       0          8
``scan_en``, ``test_mode``          clk      310        0
``scan_in[3:0]``                    clk      310        0
``scan_out[3:0]``                   clk      310        0          8
``scan_in[4]``                      hclk     500        0
``scan_out[4]``                     hclk     430        0          8
=================================== ======== ========== ========== =========

Setup to ``scan_out[3:0]`` is false in function mode, because those outputs
carry only what slice 3's lockup latches pass on the falling edge.
``scan_out[4]`` carries what the AHB domain's lockup latch passes on the
falling edge of ``hclk`` and takes 430 ps outside in release 1.3 (310 ps
in its base, 500 ps in release 1.2), what the slices' views leave less
100 ps. Setup is
signed off at SS and hold at SS and FF, with 5 % on-chip variation. Paths through the macros take 10 % instead and are
estimates, because the macros have typical views only. The slices' own port
budgets are internal to the block and are given in
*Snoop-invalidate responder: budgets*.

At both levels an ECO stage between routing and the final stage repairs
the timing that routing leaves short. In run 049 the top's ECO stage
repaired hold in shift mode in one round, by the flow's own timing from
-76.7 to +49.7 ps at SS and from -58.9 to +16.0 ps at FF, with 509 cells
changed. Hold at FF in function mode rose from +5.1 to +13.9 ps in the
same round. The slice's ECO stage made no change.

The worst slacks of run 049 are listed below, and release 1.3's sign-off
slacks in section 14.2. The sign-off rows time the
top with the slices as their views. The flat rows come from flat timing of
both routed levels (``make flat-timing``), which counts the port budgets
from the register nearest the mean clock arrival at the top's own
registers and judges every path. The flat figures are those of function
mode, and shift mode reads the same or more.

=========================================== ============ ===========================================
Check                                       Slack        Worst end
=========================================== ============ ===========================================
setup at SS, any path                       +58.0 ps     ``u_steer`` credit count of slice 0, from
                                                         the pending table's order head
output setup at SS                          +93.3 ps     ``scan_out[4]``, from its lockup latch
input hold at SS                            +39.2 ps     ``ahb_hwdata[13]``
output hold at FF                           +56.9 ps     ``ack_data[28]``
hold at FF, function mode                   +14.0 ps     ``ahb_hwdata[13]`` into the AHB write data
hold at FF, shift mode                      +15.9 ps     scan path between two of the steering's
                                                         launch registers
flat setup at SS, between registers         +42.0 ps     the path of the first row
flat hold at FF, between registers          +11.7 ps     within the probe queue of each slice
flat setup at SS, from input ports          +58.3 ps     ``ack_ready`` into the reorder buffer
                                                         macro, an estimate
flat hold at FF, from input ports           +13.8 ps     ``ahb_haddr[10]``
flat setup at SS, to output ports           +84.7 ps     ``scan_out[4]``, from its lockup latch
flat hold at FF, to output ports            +43.9 ps     ``ack_data[28]``
=========================================== ============ ===========================================

10 Hand-off views
=================

10.1 Delivered views
--------------------

``make views`` writes the views of both levels to ``build/views/snoop_top/``
and ``build/views/snoop_slice/``. The chip needs the top's views, and the
slice's views are delivered for flat analysis. Each level gets the files
below, in which ``LEVEL`` stands for the level's name.

=============== ============================= ===============================================
View            File                          Made from, corner
=============== ============================= ===============================================
GDS             ``LEVEL.gds``                 the routed DEF merged with the kit's cell GDS,
                                              and at the top with the slice's GDS, with the
                                              way and register file macros as empty cells
LEF             ``LEVEL.lef``                 abstract of the routed database, written in
                                              the SS session
Liberty         ``LEVEL_SS.lib``,             timing model of the routed database with its
                ``LEVEL_TT.lib``,             SPEF and the function-mode constraints, one
                ``LEVEL_FF.lib``              session a corner, without port drivers
netlist         ``LEVEL.v``                   routed netlist with scan, the top holding the
                                              slices as instances
SPEF            ``LEVEL.spef``                extracted from the routed database, one file
                                              for every corner
SDC, standalone ``LEVEL_func.sdc``,           the values that the timer resolved for each
                ``LEVEL_shift.sdc``           mode on the routed layout at SS, read back
                                              beside the project's constraints
SDC, project    ``constraints/`` in the       the constraints of each mode as the flow and
                repository                    sign-off read them, with the sign-off
                                              command's SDC helper
routed database ``LEVEL.odb``                 the layout tool's database of the final stage,
                                              after routing and the ECO stage
manifest        ``build/views/MANIFEST``      every delivered file with its size and SHA-256
                                              checksum
=============== ============================= ===============================================

The corners are those of section 3. The kit has one set of extraction rules, so one SPEF serves every
corner. The top's Liberty views read the slice's view of the same corner.
The slice's LEF leaves out its M6 band obstructions, cuts its pin shapes out
of its obstructions and closes M1 to M3 and V1 to V4 whole, so that the top
connects only at the pins. The Liberty views cover function mode only.
Every arc in them that passes a macro is an estimate. The kit has no GDS for
the way and register file macros, so the GDS needs their layouts from their
supplier before chip DRC and LVS. The block's own DRC and LVS in run 049
took the macros as black boxes. In the same run each standalone SDC, read
back on the routed layout at SS, gave the worst setup and hold of the
project's constraints and the same delay at every port.

10.2 Hold in the slice's timing view
------------------------------------

The slice's Liberty views are written with the parasitics that the final
stage extracts, so every input check in them equals the slice's own timing
(run 046). A view still lumps the wire behind each pin onto the pin. The
top's driver into a slice pin then sees all of that wire's capacitance at
once and switches later than in flat timing, so hold into a slice can read
slightly better by the view. To offset this, the top's constraints give
the slice's arcs twice the early derate (0.90), as they do for the
typical-only macros.

``make view-check`` times the routed top once with the slices by their
views and once flat, and compares the worst hold at each of the 1,664 slice
inputs. Paths from and to the block's ports are left out, because their
budgets count from the mean clock arrival, which the slices' registers move
in flat timing. The largest amounts by which the views read hold better in
run 049 are listed below.

============ ============ =============== ================================
Mode         Corner       View better by  Slice input
============ ============ =============== ================================
function     SS           6.5 ps          ``u_slice0/west_cmd_in[69]``
function     FF           3.9 ps          ``u_slice0/west_cmd_in[69]``
shift        SS           6.5 ps          ``u_slice0/west_cmd_in[69]``
shift        FF           3.9 ps          ``u_slice0/west_cmd_in[69]``
============ ============ =============== ================================

The residual lies within the 8 ps hold uncertainty, so a slice timed by its
views needs no margin beyond it. The top's hold repair keeps 15 ps of hold
uncertainty at the slices' clock pins (8 ps and the residual, rounded up),
because the top is laid out against the views.

11 Spare cells and metal-only changes
=====================================

From release 1.1 both levels carry clusters of spare gates and decap, so
that a change after tape-out can be made in the metal layers alone. The
placement, contents and figures are given in *Snoop-invalidate responder:
floorplan*, section 12. The table sums them up for the delivered block.

================================ ====================== ======================
Item                             Slice (each of four)   Top
================================ ====================== ======================
spare clusters                   31                     84, of them one in
                                                        each of channels 0 to 3
cells in a cluster               12 gates and 2 ties    12 gates and 2 ties
largest register-to-cluster      12.9 um                13.2 um, every register
distance                                                and reset station
decap cells                      1,198 (154.5 um2)      5,377 (857.3 um2)
================================ ====================== ======================

The figures are those of the release 1.3 base (run 057).

Every spare instance is named ``spare_NNN_member`` and is listed in the
delivered netlist and routed database of its level, with its inputs tied
low through the cluster's ``TIELOx1`` cells and its outputs open. A change
cuts an input from its tie net, joins it to the signal, and routes the new
wires on M1 to M5, or M1 to M7 at the top outside the slices. No wire to a
spare may use M6 in the reserved band. A change inside the slice is the
same in all four instances, because they are one master, and changes the
slice's GDS, LEF and timing views, which the top then reads again.

The routed netlists keep the spares, so a chip-level equivalence check
must expect unloaded cells and one register per cluster with a tied clock
in each level. The decap has no signal pins. Its effect on supply noise is
not measured, because no dynamic drop analysis runs on this machine.

12 Release 1.2: engineering change 1
====================================

12.1 What changes for the chip
------------------------------

Release 1.2 carries engineering change 1 (interface specification,
section 11): a line scrub on correction in every slice and revision 0x02
in the ID register. Ports, pins, outline, supplies, clocks, resets, scan
chains, port budgets, latency, throughput and credits are those of release
1.1. Software tells the releases apart by the ID register's field [15:8].

The change is made in the metal layers alone on release 1.1's routed
databases, from spare gates and tie cells of the clusters of section 11.
No cell of release 1.1 is added, removed, resized or moved, and the base
layers of both levels are release 1.1's, as the sign-off command's frozen
check of each level shows (run 051). A chip that has taped out release
1.1 takes release 1.2 with new masks for the metal and via layers only.

=============================== ============================= ==============================
Item                            Slice (each of four)          Top
=============================== ============================= ==============================
spare clusters used             ``spare_011``, ``spare_014``  ``spare_070``
spare gates used                10: two XOR2, three INV,      3: OAI22 and two INV
                                AO22, two NOR2, NAND2, OAI22
spare inputs cut from ties      20                            4
nets rerouted (ECO stage)       23, 197.4 um                  8, 25.3 um
nets rerouted (frozen check)    65                            8
cells added, removed, resized,  0                             0
moved
spare flops used                none                          none
spare share left                1.77 % of the cell area,      1.94 % of the cell area,
                                29 of 31 clusters untouched   78 of 79 clusters untouched
=============================== ============================= ==============================

The ECO stage counts the nets it routes again, and the frozen check every
net whose wires differ from the base, which includes neighbours that the
router moved aside. In the slice the change is the same in all four
instances, because they are one master.

12.2 Hand-off views of release 1.2
----------------------------------

Release 1.2's views are rebuilt from its own commit ``b392bbf``, whose
``make eco-views`` writes the views of both patched levels to
``build/eco/views/snoop_top/`` and ``build/eco/views/snoop_slice/``, the
same files as section 10.1, with ``build/eco/views/MANIFEST``. From release
1.3 on the change is part of the RTL, and this checkout holds neither its
patch nor its ECO configurations (section 13). The slice's
timing views are written from its patched database one session a corner,
and the top's from the patched top with those views. Each standalone SDC
is read back on the patched layout at SS beside the project's constraints.
These were the views handed off for release 1.2. In that commit ``make
views`` writes release 1.1's views of the rebuilt base to
``build/views/``, which serve only the comparison.

In run 051 each standalone SDC of the patched levels, read back at SS,
gave the worst setup and hold of the project's constraints (slice +10.3
and +36.6 ps in function mode, top +44.9 and +40.4 ps), and the patched
slice's views read hold at every slice input at most 6.5 ps better than
flat timing at SS and 3.9 ps at FF, as in release 1.1. Flat timing of both
patched levels gave the figures of release 1.1 between registers and at
the ports: +42.0 ps setup at SS and +11.7 ps hold at FF between
registers, +58.3 and +13.8 ps from input ports, +84.7 and +43.9 ps to
output ports, in function mode.

13 Release 1.3 base
===================

13.1 What changes for the chip
------------------------------

The base of release 1.3 is built anew at both levels, so every layer
changes. Its function is release 1.2's, engineering change 1 included,
and the ID register reads revision 0x02 as in release 1.2. Ports, pin
edges and layers, outline, supplies, clocks, resets, scan chains and their
lengths, latency, throughput and credits are those of release 1.2. The
function-mode budget of ``scan_out[4]`` is 310 ps outside (section 9),
each channel holds a spare cluster beside its reset station, and decap is
at least at release 1.2's count (section 11). The base is not a release:
release 1.2 stays the block to integrate until a release is named, and
``make views`` writes the base's views to ``build/views/`` as section
10.1 describes.

13.2 Figures
------------

The figures of the base that the chip sees are listed below, from run
057, the whole sign-off run of both levels on commit ``8aa14b6``.

=============================== ============================ ============================
Item                            Release 1.2 (run 051)        Base (run 057)
=============================== ============================ ============================
top setup / hold, sign-off      +58.0 / +14.0 ps             +114.0 / +4.5 ps
slice setup / hold, sign-off    +12.3 / +10.7 ps             +15.6 / +9.8 ps
top static drop                 1.49 % VDD                   1.49 % VDD
slice static drop               0.58 % VDD                   0.60 % VSS
top clock slew                  30.4 ps at TT                30.5 ps at TT
power, slice (sign-off count)   35.65 mW                     35.73 mW
power, block (sign-off count)   169.53 mW                    170.05 mW
block logic power at spread     n/r                          11.45 mW, macros 71.5 mW
``scan_out[4]`` budget outside  500 ps                       310 ps
spare clusters, top             79                           84
=============================== ============================ ============================


14 Release 1.3
==============

14.1 What changes for the chip
------------------------------

Release 1.3 is the base of section 13 with its logic power recovered. Its
function, ports, pin edges and layers, outline, supplies, clocks, resets,
scan chains and their lengths, latency, throughput and credits are those
of release 1.2, and the ID register reads revision 0x02. Both levels are
built anew, so every layer changes. The data fields of the top-slice
lanes, the stations and the response register hold while their lane is
idle, and further register groups sit behind clock gates (architecture
plan, section 11), all inside the block. Both clock trees are built to the
plan of the floorplan document, section 13, and the Liberty views carry
their new insertion delay.

The one budget that the chip sees change is that of ``scan_out[4]``: 430 ps
outside in function mode (section 9). The macro clocks are not gated,
because the locked bench's macro models apply their stored-bit faults at
idle macro edges, so the macros' Liberty power, 87.1 mW of the sign-off
command's 167.3 mW for the block at ``test=spread``, is release 1.2's.

14.2 Figures
------------

The figures of release 1.3 that the chip sees are listed below beside the
base's, from run 059, the record run on the release's design, with the
release run's figures in the README.

=============================== ============================ ============================
Item                            Base (run 057)               Release 1.3 (run 059)
=============================== ============================ ============================
top setup / hold, sign-off      +114.0 / +4.5 ps             +125.7 / +12.9 ps
slice setup / hold, sign-off    +15.6 / +9.8 ps              +17.8 / +9.2 ps
top static drop                 1.49 % VDD                   1.46 % VDD
slice static drop               0.60 % VSS                   0.59 % VSS
power, slice (sign-off count)   35.73 mW                     35.49 mW
power, block (sign-off count)   170.05 mW                    167.35 mW
block logic power at spread     11.45 mW, macros 71.5 mW     8.73 mW, macros 71.5 mW
link tree insertion, top        193 to 202 ps                207 to 222 ps
``scan_out[4]`` budget outside  310 ps                       430 ps
=============================== ============================ ============================


15 After release 1.3
====================

15.1 What changes for the chip
------------------------------

The three synchronizers of the AHB handshake have no reset, so that an AHB
write that ends with ERROR around the end of initialization has no effect.
They take a sample of the other domain while a reset is held, which the
reset rules of section 6 already give: each reset held low for eight
cycles of its own clock, with that clock running. Software may take an
ERROR response as a transfer without effect. The interface specification,
section 9, states the busy rule at its boundaries, and ``hclk`` may run at
25 to 500 MHz. A link reset keeps the link domain busy for at least 160
``clk`` cycles (198.6 ns): the reset held for eight cycles, then at least
152 cycles of initialization. At 25 MHz the AHB side's three
``hclk`` cycles to drop a request, one more for a metastable sample and
two ``clk`` cycles for the link side to see the drop take 162.5 ns, so a
request still pending when the link domain became busy has fallen before
it is ready. At a much slower ``hclk`` the request can still be high
when the link domain is ready, and a write can then end with ERROR and
still take effect.

The top is synthesized and laid out anew, so every layer of the top
changes, and the slice's layout, views and GDS are those of release 1.3.
Ports, pin edges and layers, outline, supplies, clocks, budgets, scan
chains and their lengths, latency, throughput and credits are unchanged,
and the ID register reads revision 0x02.

15.2 Figures
------------

The figures that the chip sees are listed below beside release 1.3's, from
run 062, the record run of the current design.

=============================== ============================ ============================
Item                            Release 1.3 (run 059)        Current (run 062)
=============================== ============================ ============================
top setup / hold, sign-off      +125.7 / +12.9 ps            +66.8 / +8.7 ps
slice setup / hold, sign-off    +17.8 / +9.2 ps              +17.8 / +9.2 ps
top static drop                 1.46 % VDD                   1.46 % VDD
slice static drop               0.59 % VSS                   0.59 % VSS
power, slice (sign-off count)   35.49 mW                     35.49 mW
power, block (sign-off count)   167.35 mW                    167.30 mW
block logic power at spread     8.73 mW, macros 71.5 mW      8.69 mW, macros 71.5 mW
link tree insertion, top        207 to 222 ps                201 to 219 ps
``scan_out[4]`` budget outside  430 ps                       430 ps
=============================== ============================ ============================
