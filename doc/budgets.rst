.. ===========================================================================
.. budgets.rst : port budgets of the slice and the top
.. ===========================================================================

======================================
Snoop-invalidate responder: budgets
======================================

1 Slice boundary
================

The four slices are copies of one hardened master, so each slice port has
one budget that must hold wherever the master is placed. A command lane
carries live data only in some places, because slice n passes its west
lanes 1 to 3 on to slice n+1 and the top ties the lanes that run past
slice 3. Each setup budget is therefore taken from the place where its lane
carries live data furthest from the top, and each hold budget from the
place where data arrives earliest. The figures are estimates at the slow
corner until flat timing of the routed levels replaces them.

The geometry is that of the floorplan document, section 2.

================================== ============ ==============================
Item                               Value        Note
================================== ============ ==============================
Slice width                        74.304 um
Channel width                      5.184 um     one west of each slice
Slice pitch                        79.488 um    one slice and one channel
Far path, station to slice 3       243.6 um     channel 0 and three pitches
================================== ============ ==============================

2 Delay figures
===============

The budgets are built from the delays below. Cell delays are those of the
kit's slow corner with the 5% late derate.

======================================== ========= ===============================
Figure                                   Value     Basis
======================================== ========= ===============================
Period of ``clk``                        1241.2 ps
Setup uncertainty                        37 ps     paid once on any flat path
Clock to output of a station flop        70 ps     DFFHQNx1, RVT, 65 ps before derate
Setup of a receiving flop                28 ps
Station to the west pins of slice 0      15 ps     station output and channel 0
Slice feedthrough, pin to pin            150 ps    the slice's share
Channel                                  5 ps
Slice and channel                        155 ps    used for every slice a lane crosses
Slice pin to its register                20 ps
Skew between a station and a slice       100 ps    allowance until flat timing
Earliest clock to output (fast corner)   28 ps     5% early derate
Hold of a receiving flop                 13 ps     slow corner, the larger
Hold margin, flat against block          10 ps     flat hold was 4 to 6 ps worse
======================================== ========= ===============================

A buffered feedthrough of this width takes 80 to 90 ps from pin to pin after
global routing, including the input pin's driver, so the share of 150 ps
leaves room for the routed wires.

3 Far path
==========

The far path runs from the command station at the top's east edge through
channel 0, slices 0 to 2 and channels 1 to 3 into the input register of
slice 3, and the response path runs the same way back. It is one clocked
path in flat timing, so it pays the setup uncertainty once. It closes as
follows, for either direction.

=========================================== ============
Part                                        Delay (ps)
=========================================== ============
Launch, clock to output                     70
Station to slice 0, or slice 0 to station   15
Three slices and channels, 3 x 155          465
Slice pin to register, or register to pin   20
Setup                                       28
Skew allowance                              100
Setup uncertainty                           37
Total                                       735
Available (period)                          1241.2
=========================================== ============

The far path therefore has 506 ps of margin at the slow corner.

4 Command and response lanes
============================

West command lane k of slice n carries the command for slice n+k. It is
live in slices 0 to 3-k, and arrives latest at slice 3-k, after 3-k
slices. East command lane j of slice n feeds lane j of slice n+1 and
reaches its register in slice n+j+1, after j more slices. East response
lane j of slice n carries the response of slice n+j+1 and is live in
slices 0 to 2-j. West response lane k of slice n carries the response of
slice n+k to the response station, and has furthest to go from slice 3-k.

The setup budgets are then the following.

* West command input, lane k: 70 + 15 + 155 (3 - k) + 100 = 185 + 155 (3 - k) ps.
* East command output, lane j: 5 + 155 j + 20 + 28 + 100 = 153 + 155 j ps.
* East response input, lane j: 70 + 20 + 5 + 155 j + 100 = 195 + 155 j ps.
* West response output, lane k: 155 (3 - k) + 15 + 28 + 100 = 143 + 155 (3 - k) ps.

The lane budgets in ps are listed below.

====== ============= ============== ============== ===============
Lane   Command in    Command out    Response in    Response out
====== ============= ============== ============== ===============
0      650           153            195            608
1      495           308            350            453
2      340           463            505            298
3      185           none           none           143
====== ============= ============== ============== ===============

West command lane 0 enters the slice's own input register and west
response lane 0 leaves its response launch register. Command lanes 1 to 3
pass through to east lanes 0 to 2, and east response lanes 0 to 2 to west
lanes 1 to 3. These feedthroughs hold repeaters only.

The valid bit of a lane (bit 0) opens the clock gate of the lane's fields
where it is received. In the slice that is ``u_cmd_gate``, behind west
command lane 0, and in the top the response station's gate of each lane.
A gate is checked at its own clock pin, which is reached before the flops
behind it, and its setup is longer than a flop's. The valid bit's budgets
are set against that check as follows.

* West response output, valid bit of every lane: the lane's budget plus
  60 ps, so 668, 513, 358 and 203 ps for lanes 0 to 3. The 60 ps were
  taken from the first routed build of the recovery (run 058), where the
  station's gates (ICGx2 to ICGx5) had 41 ps of setup at SS against the
  28 ps of a flop (section 2) and were clocked up to 47 ps ahead of the
  top's mean arrival. They come out of the far path's skew allowance
  (section 3), and the feedthrough bound of the valid bit grows by the same
  60 ps, so that the slice's share stays 150 ps.
* West command input, valid bit of lane 0: the lane's 650 ps. The gate is
  inside the slice, and the slice's own timing checks it at the gate's
  clock with its setup.

On the layout of release 1.3 (run 059) the gates' checks read as follows at
SS. The top's figures are its own timing with the slices' views.

=============================== ========== ========== ================ ==========
Gate                            Cell       Setup      Clock vs. flops  Slack
=============================== ========== ========== ================ ==========
slice ``u_cmd_gate``            ICGx3      46.4 ps    114.7 ps ahead   327.6 ps
station lane 0, 1, 3            ICGx2, x3  41.1-41.5  67 ps ahead      216.6 ps
station lane 2                  ICGx8DC    74.2 ps    52 ps ahead      439.8 ps
=============================== ========== ========== ================ ==========

Every gate's enable, whatever drives it, keeps one setup margin at SS in
flat timing, counted after the gate's own check at its own clock pin:

========================================= ========
Item                                      Value
========================================= ========
Setup margin of every clock gate enable   30 ps
========================================= ========

``make flat-timing`` reports the worst enable of the top's gates and of the
slices' gates in both modes and fails below the margin. The bus plan lists
every gate that a bus reaches, per slice, beside the lane's data paths.

5 Feedthroughs
==============

A budget from the place where a lane is live leaves the slice free to spend
the whole period on a feedthrough, which would only show in flat timing.
Every feedthrough pair is therefore bounded to its share of the far path,
150 ps from pin to pin. For every pair, command or response, the input and
output budgets add up to 648 ps.

The bound is a maximum delay that ignores clock latency, and with it the
setup uncertainty, which the far path pays once (section 3). It still counts
both port delays, and once the tree is built these are taken from the
tree's mean arrival, which the constraints add back. The bound is therefore
648 + 150 = 798 ps plus the mean arrival of the slice's tree. The input
delay counts from the late arrival at the reference register, which lies
above the mean (by 44 ps on the routed slice), so the slice gets a little
less than its share.

6 Hold budgets
==============

Every input lane arrives earliest in the context of slice 0 or of its east
neighbour, straight from a station or a launch register over a channel. At
the fast corner that is 28 ps of clock to output and about 5 ps of wire.
Less the hold margin, every input takes a minimum delay of 20 ps.

Every output drives a flop within one channel in some context. Its minimum
delay is the receiving flop's hold and the margin less the wire, so the
output must hold for 20 ps after the edge (a minimum delay of -20 ps).

7 Other slice ports
===================

The other ports of the slice take the budgets below.

============== ======= ======= ==================================================
Port           Max     Min     Basis
============== ======= ======= ==================================================
rst_n          185     20      reset station in the channel west of the slice
scan_en        750     20      a quarter period at the top, then the band of up
                               to 400 um and the skew allowance
test_mode      750     20      as scan_en
scan_in        440     20      as a command lane entering the slice
scan_out       570     -20     as a command lane leaving the slice
============== ======= ======= ==================================================

Chain 4 crosses the slice without flops and is bounded like a feedthrough,
to 440 + 150 + 570 = 1160 ps plus the tree's mean arrival. The scan ports
carry no function data. They are timed at the link clock only so that the
flow repairs hold on the shift paths, and shift timing itself is judged in
the shift mode. There every port takes a fifth of the 10 ns period outside,
with the hold budgets of section 6.

Setup to ``scan_out[3:0]`` is a false path in function mode. Each of these
outputs is driven by the lockup latch at the end of a chain segment, which
opens at the falling edge of ``clk``, and it drives only ``scan_in`` of the
next slice. There the pin reaches only the SI input of the segment's first
scan flop, whose mux selects D while ``scan_en`` is 0. The claim is proved
by the equivalence check of the placed slice (``make equiv-snoop_slice``),
which holds ``scan_en`` at 0 against the RTL, where ``scan_in`` reaches no
register. Case analysis alone does not show it, because the timer keeps the
SI setup check of a scan flop whatever ``scan_en`` holds. Hold to
``scan_out`` stays checked.

At the top, ``scan_out[4]`` carries only what the AHB domain's lockup latch
passes on the falling edge of ``hclk``, through the four slices' chain 4
feedthroughs, so its path is half a period long. Its budget is set from the
slices' views. In the first routed build of the recovery (run 058) the path
took 64.3 ps through the latch, 77.3 to 82.8 ps through each slice's view
and 39.2 ps to the pin, and left 537 ps outside at zero slack. Less a margin
of 100 ps, the skew allowance of section 2, the budget is 430 ps. On the
views of release 1.3 (65.6 to 74.0 ps a slice, run 059) the port keeps
163.9 ps at SS. Release 1.2 gave it 500 ps and the base of release 1.3
310 ps, against views of 59 to 75 ps.

8 Top ports
===========

The top ports take the specification's budgets, counted from the mean clock
arrival at the registers. They are listed below.

=================================== ======== ========== =========== =========
Ports                               Clock    Max (ps)   Min (ps)    Load (fF)
=================================== ======== ========== =========== =========
cmd_valid, cmd_data, cmd_ready      clk      560        0           4
ack_valid, ack_data, ack_ready      clk      560        0           4
upd_valid, upd_data, upd_credit     clk      620        0           8
ahb_* inputs and outputs            hclk     1000       0           8
scan_en, test_mode, scan_in[3:0]    clk      310        0
scan_out[3:0]                       clk      310        0           8
scan_in[4]                          hclk     500        0
scan_out[4]                         hclk     430        0           8
=================================== ======== ========== =========== =========

Every input is driven by BUFx2_ASAP7_75t_R. The test ports take a quarter of
their period outside.

The two clocks are asynchronous. Every path between them passes a two-flop
synchronizer or is held stable by the four-phase handshake, and is bounded
to one link period, 1241.2 ps, with no hold check. ``rst_n`` is bounded to
one link period and ``hresetn`` to one AHB period in the same way.
