.. ===========================================================================
.. integration.rst : what the chip needs from and gives the block
.. ===========================================================================

==============================================
Snoop-invalidate responder: integration notes
==============================================

1 Design
========

The responder answers the host's translation-kill (TKILL) and castout-push
(CPUSH) commands for one OpenCAPI device cache. It is delivered as one hard
block, ``snoop_top``, which contains four placed copies of the hardened
partition ``snoop_slice``. The chip carries two instances, one for each x8
link. The instances share no signal, clock or reset, and each is placed with
its west edge against the transaction layer of its link.

The ports, formats, registers and ordering rules are given in
*Snoop-invalidate responder: interface*.

2 Outline and pins
==================

The first-cut outline is about 450 um wide and 118 um tall. The LEF view
gives the final size and every pin position. The pins are grouped by edge as
listed below.

======= ========================================================================== ======
Edge    Ports                                                                      Pins
======= ========================================================================== ======
west    ``clk``, ``rst_n``, ``cmd_valid``, ``cmd_ready``, ``cmd_data[95:0]``,      134
        ``ack_valid``, ``ack_ready``, ``ack_data[31:0]``
north   ``upd_valid``, ``upd_data[79:0]``, ``upd_credit``, ``hclk``, ``hresetn``,  174
        the ``ahb_`` ports, ``test_mode``, ``scan_en``, ``scan_in[4:0]``
east    ``scan_out[4:0]``                                                          5
south   none                                                                       0
======= ========================================================================== ======

The north pins lie over the top region at the west end of the block. The west
pins lie outside the fabric's M6 band of section 3.

3 Routing over the block
========================

The middle third of the block's height (y of about 39 to 79 um) is kept free
of M6 over the whole width, from the west edge to the east edge. The fabric
can use every M6 track in this band for its east-west routes. Every other
layer over the block belongs to the block. Its signals use M1 to M7, and
it draws an M8 and M9 power mesh. The top keeps a second M6 band at the south
edge (y from 1 to 4 um) for its clock trunk, slice resets and test controls,
which the chip cannot use.

4 Power
=======

The block has one supply, VDD, and its ground, VSS. Its M8 and M9 mesh must
be fed from bumps directly over the block on a pitch of 40 um or finer, which
is the pitch assumed in the drop analysis. The static drop limit of 2.5% of
the supply is shared between the levels as given below, counted from the
bumps. Any drop ahead of the bumps belongs to the chip budget.

============ ======== ===============================================================
Level        Share    Path
============ ======== ===============================================================
top          1.75%    bumps, M9 and M8 mesh, M7 straps, top region and channel rails
slice        0.75%    slice M6 straps down to the cell rails and macro pins
============ ======== ===============================================================

The drop analysis takes the macro powers below. The power of the logic comes
from the activity of the sustained workload and is not yet measured.

=============================== ======= ============== ============
Macro                           Count   Each (mW)      Total (mW)
=============================== ======= ============== ============
single-port 128x64 (line tags)  32      2.0            64.0
1R1W 64x64 (translation)        2       2.5            5.0
1R1W 128x64 (reorder buffer)    1       2.5            2.5
all macros                      35                     71.5
=============================== ======= ============== ============

5 Clocks and resets
===================

The chip must deliver the clocks below to their pins. The block builds its
clock trees from the pins, and its Liberty views give the insertion delay.

============ ============== ============== ===================================================
Clock        Pin            Frequency      Requirement
============ ============== ============== ===================================================
link         ``clk``        805.66 MHz     lane rate of 25.78125 Gb/s divided by 32
AHB          ``hclk``       500 MHz        asynchronous to ``clk``, no phase relation needed
test         both pins      100 MHz        in shift mode only, the same clock on both pins
============ ============== ============== ===================================================

Both resets are active low. Each can be asserted at any time, alone and in
mid-traffic, and released at any time, because the block synchronizes the
release. The chip must keep to the rules below:

* Hold ``rst_n`` low for at least eight ``clk`` cycles and ``hresetn`` low
  for at least eight ``hclk`` cycles, with the clock running, because the
  flops are reset synchronously.
* After ``rst_n`` is released, wait for ``cmd_ready`` before sending
  commands. The block first sweeps both tag copies (128 cycles in each
  slice) and collects the slice queue credits, which takes about 150 cycles.
* Clear the cache controller's update credit count whenever ``rst_n`` is
  asserted, because the block returns a full set of credits after each link
  reset.
* Hold both resets high in shift mode, where the reset synchronizers are
  bypassed.

6 Command and acknowledgment ports
==================================

The command and acknowledgment ports face the transaction layer on the west
edge. Their figures are listed below.

================================================ =====================================
Item                                             Value
================================================ =====================================
commands in different translation sets           one per cycle
consecutive commands in one translation set      one per two cycles
idle latency to the acknowledgment transfer      14 or 15 cycles, by the slice's slot
                                                 phase
latency bound without contention                 18 cycles
commands outstanding                             128
outside delay of ``cmd_`` and ``ack_`` ports     560 ps of the 1241 ps period
================================================ =====================================

``cmd_ready`` and ``ack_valid`` are register outputs. ``cmd_ready`` is low
during reset and initialization and while 128 commands are outstanding.
Acknowledgments leave in command order, and ``ack_valid`` and ``ack_data``
hold while ``ack_ready`` is low. A command held back by ``ack_ready`` or by
the commands ahead of it can exceed the latency bound.

7 Update port
=============

The cache controller writes both tag copies through the 80-bit valid-only
update port on the north edge, with 620 ps of the period outside the block.
The port has no back-pressure and works by credits, as follows:

* The block has 32 credits. The controller holds none after a link reset.
* Once initialization has finished, the block returns all 32 on
  ``upd_credit`` in 32 consecutive cycles. Later it returns one pulse for
  each pending entry freed, at most one a cycle.
* Each update spends one credit. An update sent without a credit is dropped
  and sets ``ERR_STATUS.update_dropped``.
* Updates sent during reset or initialization are ignored and set no flag.

Where an update meets a command on the same entry, the order seen is given
in section 6.2 of the interface specification.

8 AHB-Lite port
===============

The AHB-Lite slave on the north edge takes single 32-bit transfers with a
12-bit address and has 1.0 ns of the 2 ns ``hclk`` period outside the block
in both directions. ``HSIZE``, ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not
connected. Each transfer crosses into the link domain and back, so it takes
wait states (``ahb_hreadyout`` low) whose number depends on the phase of the
two clocks. A transfer ends with ERROR while the link domain is in reset or
initializing.

9 Test
======

In shift mode the chip drives ``test_mode`` and ``scan_en`` to 1 and the
100 MHz test clock on both clock pins. Five chains run from ``scan_in[4:0]``
on the north edge to ``scan_out[4:0]`` on the east edge. Chains 0 to 3 carry
the link domain and chain 4 the AHB domain. The scan report of each level
gives the chain lengths and the places where a chain inverts. In function
mode ``test_mode`` and ``scan_en`` must be 0.

10 Hand-off views
=================

``make views`` builds the hand-off views of both levels from the routed
databases and writes them to ``build/views/snoop_top/`` and
``build/views/snoop_slice/``. The chip needs the top's views. The slice's
views are delivered for flat analysis. Each level gets the files below.

=============== ============================= ===============================================
View            File                          Content
=============== ============================= ===============================================
GDS             ``LEVEL.gds``                 layout, with the slices merged into the top
LEF             ``LEVEL.lef``                 outline, pins, obstructions, M6 band left open
                                              in the slice's
Liberty         ``LEVEL_SS.lib``,             timing at the slow, typical and fast corners,
                ``LEVEL_TT.lib``,             each written in a session of its own
                ``LEVEL_FF.lib``
netlist         ``LEVEL.v``                   routed netlist
SPEF            ``LEVEL.spef``                extracted parasitics; the kit has one set of
                                              extraction rules, so one file serves all corners
SDC             ``LEVEL_func.sdc``,           constraints for each mode
                ``LEVEL_shift.sdc``
=============== ============================= ===============================================

The constraints source the sign-off command's SDC helper, which must be
present where they are read. The Liberty views time every input against a
single clock arrival inside the level, so they read hold into a level up to
about 31 ps too well at FF. Hold at the chip must be judged with flat
timing, or with that margin at the level's clock pin, as the top does for
its slices (*Snoop-invalidate responder: bus plan*, section 6).

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. The macros have
typical timing views only and take 10% derates, so every figure in the
Liberty views that rests on a macro path is an estimate.
