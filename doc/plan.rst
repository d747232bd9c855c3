.. ===========================================================================
.. plan.rst : specification of the snoop-invalidate responder
.. ===========================================================================

================================================
Snoop-invalidate responder: specification
================================================

1 Design
========

The responder answers translation-kill (TKILL) and castout-push (CPUSH)
commands for one OpenCAPI device cache and keeps two copies of the cache's
tags. The translation-tag copy, 2 ways by 64 sets, sits at the top level in
two 1R1W 64x64 macros. The line-tag copy, 8 ways by 128 sets in each of four
address-interleaved slices, sits in eight single-port 128x64 macros per
slice. The ports, formats, registers and ordering rules are given in the
interface specification (*Snoop-invalidate responder: interface*). This
document gives the structure that implements them. The chip carries two
instances of the block, one for each x8 link.

2 Levels and units
==================

The block has two levels. ``snoop_top`` holds the command path, the
translation copy, the pending table, the reorder buffer, the AHB-Lite
registers and four instances of ``snoop_slice`` (``u_slice0`` to
``u_slice3``, west to east). Each slice is the same hardened partition,
placed in R0. The units below each sit in a file of their own name under
``rtl/``.

===================== ======= ================================================================
Module                Level   Function
===================== ======= ================================================================
snoop_pkg             both    widths, field positions, ``PROBE_DEPTH``
snoop_top             top     top level, slice instances, channel stations
snoop_intake          top     two-entry command buffer, decode, same-set hold
snoop_xlate_copy      top     two translation way macros, sweep, write port
snoop_pending_table   top     32-entry pending CAM, age order, credits
snoop_reconcile       top     merge of each way and compare, registered at the ordering point
snoop_steer           top     slice order of probes and line updates, slice credits, launch
snoop_rob             top     reorder buffer macro, completion array, acknowledgment register
snoop_regs            top     link-domain registers and error log
snoop_ahb_slave       top     AHB-Lite slave and its four-phase handshake (hclk domain)
snoop_slice           slice   slice top, feedthrough lanes, input and response registers
snoop_probe_queue     slice   ``PROBE_DEPTH`` entries, read and write slots
snoop_tag_pipe        slice   eight way macros, correction, compare, write-back, forwarding
snoop_secded_encode   slice   check bits of a line entry
snoop_secded_decode   slice   syndrome and correction of a line entry
snoop_reset_sync      top     reset synchronizer with test bypass (wrapper)
snoop_sync            top     two-flop synchronizer (wrapper)
snoop_clock_gate      both    integrated clock gate with test enable (wrapper)
snoop_sram_1p_128x64  slice   single-port line-tag macro (wrapper)
snoop_rf_64x64        top     1R1W translation macro (wrapper)
snoop_rf_128x64       top     1R1W reorder buffer macro (wrapper)
===================== ======= ================================================================

3 Pipeline
==========

The table gives the edge at which each result is registered, for a
command accepted at edge 0 in an otherwise idle block.

====== ======= ====================================================================
Edge   Level   Stage
====== ======= ====================================================================
0      top     command taken into the two-entry intake buffer
1      top     translation set address clocked into both way macros, command
               registered beside them
2      top     reconcile: pending-table match and priority, each way merged and
               compared, result registered (ordering point)
3      top     translation write-back, reorder buffer entry written, command in
               its slice's launch register
4      top     command station at the top region's east edge, partly in channel 0
5      slice   slice input register
6      slice   probe queue bypassed when empty, eight ways read (read slot)
7      slice   raw words registered
8      slice   eight words corrected
9      slice   eight compares, hit select, next state
10     slice   response launch register, write-back word and enable, the
               enable taking the scrub of engineering change 1
11     slice   write-back (write slot); top response station
12     top     response register, completion array written
13     top     acknowledgment register
14     top     acknowledgment transfer with ``ack_ready`` high
====== ======= ====================================================================

A slice reads at even and writes at odd edges of its own slot counter, so a
probe that reaches its input register in a write cycle reads one edge
later, and its acknowledgment transfer completes at edge 15. Both are
within the 18-cycle limit.

The pending-table match is made in the reconcile cycle, in parallel with
the macro read, so translation and line updates share one ordering point.
The write-back is written at the edge after the reconcile edge and takes
the write port ahead of any update, so an update ordered after a TKILL is
always written after its write-back.

4 Top-slice buses
=================

4.1 Command lane
----------------

Each command lane is 72 bits wide and is laid out as follows.

======== =========== ==================================================================
Bits     Field       Description
======== =========== ==================================================================
0        valid       lane carries an item this cycle
2:1      kind        0 probe-kill, 1 probe-push, 2 line write, 3 configuration
9:3      set         line set
16:10    context     context
64:17    tag         line tag
71:65    rob         probe: reorder buffer slot
67:65    way         line write: way
69:68    state       line write: new state
71:70    inject      line write: ``ECC_INJECT.mode`` taken for this write
======== =========== ==================================================================

Kind 3 is not sent by this top and a slice takes no action on it.

4.2 Response lane
-----------------

Each response lane is 40 bits wide and is laid out as follows.

======== ============== ===============================================================
Bits     Field          Description
======== ============== ===============================================================
0        valid          lane carries a response this cycle
1        kind           0 probe result, 1 line write done
8:2      rob            reorder buffer slot of the probe
9        hit            a way hit
12:10    way            hit way
14:13    old_state      state of the hit line before the probe
15       corrected      a single error was corrected in a way read
16       uncorrectable  a double error was found in a way read
17       credit         one probe-queue entry freed, independent of valid
24:18    log_set        line set of the logged error
27:25    log_way        lowest way with an error
34:28    log_syndrome   syndrome of that way
39:35    zero           always 0
======== ============== ===============================================================

4.3 Slice ports and feedthroughs
--------------------------------

Each slice has four command lanes in and four response lanes out on its
west edge, and three command lanes out and three response lanes in on its
east edge. Lane 0 on the west edge is the slice's own. West command lane k
(k from 1 to 3) leaves on east command lane k-1, and east response lane j
(j from 0 to 2) leaves on west response lane j+1. The feedthroughs hold
repeaters only, so the same master serves every place. The top drives
slice n's lane 0 with the command station for slice n through slices 0 to
n-1. It ties west command lane 3 of slices 1 to 3 and the three east
response lanes of slice 3 to zero, and leaves the east command lanes of
slice 3 unconnected.

================ ===== ======= ======= =============================================
Port             Dir   Width   Edge    Description
================ ===== ======= ======= =============================================
clk              in    1       south   link clock, from the top's trunk
rst_n            in    1       south   synchronous reset from the channel station
test_mode        in    1       south   test mode
scan_en          in    1       south   scan shift enable
west_cmd_in      in    288     west    command lanes 0 to 3, lane k in bits 72k+71:72k
east_cmd_out     out   216     east    command lanes 0 to 2
west_rsp_out     out   160     west    response lanes 0 to 3, lane k in bits 40k+39:40k
east_rsp_in      in    120     east    response lanes 0 to 2
scan_in          in    5       west    scan chain inputs
scan_out         out   5       east    scan chain outputs
================ ===== ======= ======= =============================================

Both bus directions take exactly two cycles in every slice: the launch
register to the station, and the station to the receiving register.

5 Ordering and throughput
=========================

5.1 Order of results
--------------------

Acknowledgments leave in acceptance order. Each accepted command takes the
next reorder buffer slot, and its acknowledgment fields are written into the
128x64 macro at edge 3. A flop completion array marks the slot when the
slice result is registered at edge 12. A rejected command never reaches a
slice, and its slot is marked complete when it is written. The head slot is
read ahead of its completion, so the acknowledgment register is loaded in the
cycle after the head completes.

Updates and commands are ordered at the reconcile edge, as the interface
specification gives in section 6.2. The mechanisms below keep that order.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Mechanism
     - Unit
   * - Translation update pending at the reconcile
     - Each way of the set takes its youngest pending update, or the
       previous cycle's write when that is younger, in place of the word
       read. Line updates take no part.
     - ``snoop_reconcile``
   * - TKILL hit
     - The merged word is written back with valid cleared at the edge after
       the reconcile edge, ahead of any update. Older pending updates to the
       same set and way retire with it and return their credits.
     - ``snoop_xlate_copy``, ``snoop_pending_table``
   * - Command in the translation set of the command before it
     - Held for one cycle, so the earlier write-back reaches it through the
       previous-write register and not through a macro read that may return
       either word.
     - ``snoop_intake``
   * - Line update
     - Sent to its slice on the command lane among the probes, in the order
       of their ordering points. It leaves the pending table when the slice
       reports it written.
     - ``snoop_steer``
   * - Probe to a set written by one of the two probes read before it
     - Takes the written word in place of the word read for that way.
     - ``snoop_tag_pipe``
   * - Line write, or probe behind a line write to its set
     - Waits until the earlier write has been done.
     - ``snoop_probe_queue``

5.2 Throughput
--------------

Both throughput figures sit exactly at their limits, so no stage on the
command path may lose a cycle in either stream.

In the spread stream consecutive commands differ in translation set and
rotate over the slices. The intake accepts a command at every edge, the
translation macros read and write on separate ports, and the reorder buffer
writes one slot and reads one head every cycle. Each slice receives every
fourth command against a capacity of one probe every two cycles. A probe that
lands on a write slot waits one cycle in the queue, which adds latency but
takes no cycle from the stream. 1000 commands are therefore accepted in 1000
cycles, which equals the limit for ``spread_cycles_per_kcmd``.

In the shared-set stream every command after the first is held for one cycle
by the same-set rule, so commands are accepted every second cycle and 1000
take 2000 cycles, the limit for ``shared_cycles_per_kcmd``. The translation
write port then carries at most one write-back every two cycles. When the
stream also names a single line, all probes go to one slice and one line set.
The slice reads in every read slot, writes back five cycles later in a write
slot and forwards the next-state words of the two probes before, so it keeps
pace at one probe every two cycles and its queue holds at most one entry.

The top takes a slice credit when a command enters its launch register at
edge 3. The slice dequeues the probe at edge 6 or 7 and sends the credit
back over the two-cycle response bus. A credit is therefore
away for fewer than ten cycles, and a slice fed every second cycle holds at
most five. The smallest ``PROBE_DEPTH`` is 8, so slice credits never stall
either stream. At 15 cycles of latency and one command a cycle, at most 15 of
the 128 reorder buffer slots are in use.

5.3 Latency
-----------

The table counts the cycles from acceptance to the acknowledgment transfer
of a command in an otherwise idle block with ``ack_ready`` high.

====================================================== ======= ======= ======
Segment                                                From    To      Cycles
====================================================== ======= ======= ======
Intake, translation read, reconcile                    0       2       2
Launch register and command bus                        2       5       3
Slice read, correction, compare, response register     5       10      5
Response bus                                           10      12      2
Acknowledgment register and transfer                   12      14      2
Total                                                  0       14      14
====================================================== ======= ======= ======

A probe that reaches its slice in a write slot reads one edge later, which
gives 15. The limit of 18 leaves 4 and 3 cycles. The latency run sends
isolated commands in both slot phases, so ``ack_latency_cycles`` is expected
to read 15.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two functional clocks, asynchronous to each other, and a test
clock that drives both clock ports in shift mode.

============ ============== ============ ========== ===========================================
Clock        Port           Frequency    Period     Logic clocked
============ ============== ============ ========== ===========================================
clk          ``clk``        805.66 MHz   1.2412 ns  everything except the AHB-Lite slave
hclk         ``hclk``       500 MHz      2.0 ns     AHB-Lite slave and its side of the handshake
test clock   both           100 MHz      10 ns      every flop, in shift mode
============ ============== ============ ========== ===========================================

The link clock is the lane rate of 25.78125 Gb/s divided by 32. Its trunk
runs east in the top's M6 band at the south edge, and a clock repeater in
each channel drives the slice's ``clk`` pin. Every clock gate sits behind
``snoop_clock_gate`` and has a test enable.

The register groups behind clock gates are listed below with the condition
that opens each gate.

===================================== ========== =========================================================
Group                                 Level      Gate opens on
===================================== ========== =========================================================
probe queue entry                     slice      push into that entry
read item register                    slice      issue from the queue or its bypass
compare item register                 slice      an item in the compare stage
raw words                             slice      a probe in the read stage
correction registers                  slice      a probe in the correction stage
write-back registers                  slice      an item in the write-back stage, or reset
pending table entry                   top        allocation of that entry
completion array slot                 top        slot written by a probe result
command launch data                   top        probe or line write launched on the lane
===================================== ========== =========================================================

Every other flop is clocked at every edge (section 10 gives their count).
The slice credit counters of the top are among them, because their load
condition, the launch of a probe, settles late in the cycle. A line grant
is charged to its slice's counter one edge after the grant, from the
registered grant, and the credit checks take that credit off the count
until then. The counters keep release 1.0's setup slack of at least
148.7 ps at SS, so the top's layout repairs setup at their clock pins
against an uncertainty of 207 ps, 170 ps above the constraints' 37 ps,
which leaves room for what routing takes.

6.2 Clock domain crossings
--------------------------

All configuration and status registers sit in the link domain. The AHB-Lite
slave passes each transfer across by a four-phase request and acknowledge.
Every signal that crosses between the domains is listed below.

========================================= ====== ====== ===================================
Signal                                    From   To     Scheme
========================================= ====== ====== ===================================
request                                   hclk   clk    two-flop synchronizer, no reset
acknowledge                               clk    hclk   two-flop synchronizer, no reset
link busy (reset or initialization)       clk    hclk   two-flop synchronizer, no reset
address, write flag, write data           hclk   clk    held while the request is high
read data, response                       clk    hclk   held while the acknowledge is high
``rst_n`` release                         pin    clk    reset synchronizer
``hresetn`` release                       pin    hclk   reset synchronizer
========================================= ====== ====== ===================================

The held data paths are bounded by a maximum delay of 1.2412 ns, the shorter
of the two periods. A request or acknowledge spends at least one period of its
receiving clock in its synchronizer, so the data is stable before it is
sampled.

A transfer runs as follows:

1. The AHB side waits for a synchronized acknowledge of zero, registers the
   address, write flag and write data, raises the request and holds
   ``ahb_hreadyout`` low.
2. The link side sees the request, performs the register access, holds the
   read data and raises the acknowledge.
3. The AHB side sees the acknowledge, completes the transfer with OKAY and
   drops the request.
4. The link side sees the request low and drops the acknowledge.

While the synchronized link-busy flag is set, the AHB side ends its transfer
with an ERROR response and drops its request, and the link side ignores
requests. Each reset clears its own side's request or acknowledge register.
The three synchronizers have no reset. Their clocks run through either
reset, so at its release they hold a sample of the other domain and never
show a reset value in its place.

6.3 Resets
----------

Both resets are asserted asynchronously and released through two-flop
synchronizers (``snoop_reset_sync``). All other flops that have a reset
are reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. The handshake synchronizers have none (section 6.2). The
link reset synchronizer's output is asserted without waiting for an edge and forces
``cmd_ready``, ``ack_valid`` and ``upd_credit`` low directly, so no transfer
completes at an edge at which ``rst_n`` is low. The link reset reaches each
slice through a reset station in the channel west of it. Each reset must be
held for at least eight cycles of its own clock, with that clock running.

The table gives what each reset does when it is asserted alone.

=================================== =========================================== ==========================================
Item                                Link reset (``rst_n``)                      AHB reset (``hresetn``)
=================================== =========================================== ==========================================
Command, acknowledgment, update     ready, valid and credit low, updates        unchanged
                                    ignored without a flag
Pipelines and tables                pipelines, pending table, reorder buffer    unchanged
                                    and credits cleared
Translation and line copies         swept to the all-zero entry, 64 cycles at   unchanged
                                    the top and 128 in each slice
Registers                           zero, except ``ID``                         unchanged
AHB-Lite slave                      transfers end with ERROR until the link     returns to idle
                                    domain is ready
Transfer in progress                no effect, or OKAY if the link side had     completes if the link side has taken it,
                                    taken it, and the reset then clears what it otherwise no effect
                                    wrote
Handshake                           acknowledge to zero                         request to zero
After release                       ``cmd_ready`` and ``STATUS.ready`` rise     the first transfer is served normally
                                    once the sweeps end and every slice has
                                    returned its queue credits, then 32
                                    update credits follow
=================================== =========================================== ==========================================

6.4 Modes
---------

The block has two modes, selected by ``test_mode`` and ``scan_en``.

====== =========== ========= ======================================================================
Mode   test_mode   scan_en   Behaviour
====== =========== ========= ======================================================================
func   0           0         functional clocks, reset synchronizers in use
shift  1           1         test clock on both ports, reset synchronizers bypassed, clock gates
                             enabled through their test inputs, macro enables held inactive
====== =========== ========= ======================================================================

There are five chains. Chains 0 to 3 carry the link domain. Each starts at
a north-edge ``scan_in`` pin, passes through the top's flops and then through
slices 0 to 3, entering each on its west edge and leaving on its east edge,
and ends at an east-edge ``scan_out`` pin. Each slice segment ends in a
lockup latch. Chain 4 carries the AHB domain and crosses the slices without
flops. The flops are swapped for scan flops after the floorplan and stitched
by location after a first global placement.

7 Floorplan
===========

The block is a strip one slice tall with the top region at the west end and
the four slices abutting eastward, each with a top-owned channel to its west
and one more east of slice 3. The layout itself is given in
*Snoop-invalidate responder: floorplan*. The regions are listed below as
built.

============== ================== ======================================================
Region         Size (um)          Contents
============== ================== ======================================================
top region      91.584 x 96.120   command path, translation and reorder buffer macros,
                                  pending table, AHB-Lite, launch registers, stations
channel (x5)     5.184 x 96.120   clock repeater, reset station, scan enable buffer,
                                  spare cluster, ties, straps joining the slice lanes
slice (x4)      74.304 x 96.120   probe queue, eight way macros, correction, compare
die            414.720 x 96.120
============== ================== ======================================================

The slice pitch is 79.488 um, one slice and one channel, and the top region
ends at x = 91.584 um. The bus stations are placed on both sides of that
edge, partly in channel 0.

The first cut sized the slice from 21,000 cells at 0.13 um2 (2730 um2) and
eight 16.72 x 21.6 um macros (2889 um2). At 52% utilization these need about
10,800 um2, which at 1.3:1 gives about 91 x 118 um. The slice synthesized to
about 9,300 cells, so its outline is set by the macros instead. Two pairs of
ways in a column with their margins need at least 94.87 um of height, and
52% utilization of its cells sets the width. On the grid of 1.728 um and the
0.27 um rows this gives 74.304 x 96.120 um, a ratio of 1.294. The top region
takes the slice's height, and its width follows from the register-file
column and the top's own cells at 55%. Each channel is three grid steps
wide. These sizes are derived in *Snoop-invalidate responder: floorplan*,
sections 2 and 5.

The top region's three register files stand 7.992 um from the west edge
with their pins facing east. The reorder buffer is placed in the south
third, where its head reaches 3.7 um into the fabric's band, and the two
translation ways stand side by side in the north third.

Two M6 bands run east-west. The fabric's band is the middle third of the
height over the whole die, y 32.04 to 64.08 um in the slice, which the top
widens to whole M6 tracks (y 32.000 to 64.120 um). Neither level draws M6
there. The top's own band (y from 1 to 4 um) carries the clock trunk, the
slice resets, ``scan_en`` and ``test_mode``. In each slice the way macros
stand in a west column (MY) and an east column (R0) with their pins facing
the centre, and each column is split into a north and a south pair with the
gap under the fabric's band. The slice routes M1 to M6, the top M1 to M7, and
M8 and M9 carry the power mesh. The static drop limit of 2.5% is shared as
1.75% for the top and 0.75% for the slice. The buses, with their routed
lengths and delays, are given in *Snoop-invalidate responder: bus plan*.

8 Verification
==============

8.1 Testbench
-------------

The self-checking testbench drives ``snoop_top`` and compares every
acknowledgment, register read and credit with a reference model written from
the interface specification. Each run is chosen by a plusarg and is listed
below.

============== ===============================================================================
Run            Content
============== ===============================================================================
spread         sustained stream over all slices and translation sets, activity for power
shared         stream in one translation set, including a stream to one line
latency        isolated commands at both slice slot phases
collide        updates of both copies at every offset against TKILL and CPUSH, both ways,
               write port held busy
ecc            single and double errors injected through ``ECC_INJECT``, status and error log,
               and a back-door flip of every stored bit position in every way of every slice
backpressure   ``ack_ready`` held low at random, 128 commands outstanding
credits        update credits, updates without a credit, slice queue credits, a burst to one
               idle slice at one command a cycle, a full pending table of line updates
reject         unknown opcodes and nonzero reserved bits among valid commands
link_reset     link reset alone in mid-traffic, an access in the first cycle after release,
               both resets asserted in shift mode between clock edges
ahb_reset      AHB reset alone in mid-transfer, an access in the first cycle after release
random         constrained random mix of commands, updates, register accesses and stalls
============== ===============================================================================

Three runs print a figure, which is judged against the limit below.

========================== ======== ======= ========== ========================================
Figure                     Run      Limit   Expected   Measured as
========================== ======== ======= ========== ========================================
spread_cycles_per_kcmd     spread   1000    1000       cycles from the 1st to the 1001st acceptance
shared_cycles_per_kcmd     shared   2000    2000       cycles from the 1st to the 1001st acceptance
ack_latency_cycles         latency  18      15         longest acceptance to acknowledgment
                                                       transfer, without contention
========================== ======== ======= ========== ========================================

8.2 Protocol models
-------------------

Two Murphi models, ``model/messages.m`` (the messages between host,
responder and controller) and ``model/pipeline.m`` (the top pipeline cycle by
cycle with its tables), are described in *Snoop-invalidate responder:
protocol models*. They run outside CI by ``make model``. Each counterexample
that they give becomes a directed case of the ``collide`` run.

8.3 Own checks
--------------

The project's own scripts cover what the sign-off command does not measure.

=========================== =====================================================================
Check                       Content
=========================== =====================================================================
scan shift simulation       a pattern through every chain of both levels in shift mode, length
                            and inversions equal to the scan report
four-state reset            the simulator in four states, no control output unknown after
                            either reset
flat timing                 routed netlists of both levels with each slice instance's own
                            parasitics, one corner a session, port budgets from the top's own
                            registers, setup at SS, hold at SS and FF of paths between
                            registers, from input ports and to output ports, flat slack per bus
spare clusters              complete clusters, tied inputs, open outputs, 1.5 to 2.5 % of the
                            cell area, every register within 25 um of a cluster, and the count
                            and area of decap, on both routed levels
bus latency                 exactly two cycles each way between the top and every slice port
handshake reset             AHB reset released at every clk offset from 15 cycles before link
                            readiness to 3 after, at five hclk phases, over a write to
                            ``SCRATCH``, ``ECC_INJECT`` or ``ERR_STATUS`` held in its address
                            phase, no effect and no injected error after an ERROR response, the
                            effect after OKAY, and OKAY for a release after readiness
held registers              every held register and narrowed clock enable equal to a reference
                            register that loads whenever the ungated one would, while it is
                            read, on five bench runs at RTL and on both routed netlists, with
                            every check read with a changing value and seen to fail on a fault
                            of its enable
floorplan check             utilization, keep-outs, pin sides, macro orientation, chains,
                            routing layers, reserved M6 band, channels of 10 um at most,
                            SLVT share of 28% at most
power breakdown             power of both routed levels at TT on three bench runs at gate level,
                            by slice context, group, unit, clock gate and bus lane (section 10)
=========================== =====================================================================

9 Sign-off
==========

Sign-off is the installed ``signoff`` command, run on the slice with
``signoff/snoop_slice.toml`` and then on the top with
``signoff/snoop_top.toml``, which reads the slice's views. The limits come
from the locked ``signoff/snoop_slice.limits.toml`` and
``signoff/snoop_top.limits.toml`` and are never relaxed. On every landing CI
runs the lock, design, bench, coverage and mutant checks of both levels,
the early check of each level, the placed-design and floorplan checks of
the slice, builds both levels to GDS, proves the routed slice equal to the
RTL, and runs the checks of section 8.3 on the routed layouts. It leaves
out the whole sign-off run, which takes up to 36 GB. ``make signoff``
rebuilds both levels from a clean checkout to GDS, runs the command at both
levels and the checks of section 8.3, and writes the hand-off views.

The RTL is frozen from commit ``7d32c04``, which holds the reset
synchronizers with their kept bypass cells. From there on a change to the
RTL is made as an ECO: the frozen RTL and scripts stay as they are, so that
make rebuilds the frozen database, and the change is a script on that
database, with any RTL or test change as a patch that make applies to a
copy, and a sign-off configuration of its own with the same limits. The
outline of each level
(slice 74.304 x 96.120, top 414.720 x 96.120) joins the locked limits at
this point.

Release 1.1 changes the layout scripts only. It is a new base built from
the frozen RTL, with spare clusters and decap in both levels for later
metal-only changes (*Snoop-invalidate responder: floorplan*, section 12),
so the sign-off command's equivalence checks still compare the routed
netlists with the frozen RTL. Release 1.0 is rebuilt from its own commit.

Release 1.2 brings engineering change 1 (interface specification,
section 11) as the first change after tape-out, made on release 1.1 in the
metal layers alone. In every slice a probe whose hit way holds the
corrected single error that it logs writes the hit line back with its
corrected word, so that a second error in that word cannot later make it
uncorrectable. Release 1.1 writes nothing on a hit whose state does not
change, and leaves the error in the macro. At the top the ID register's
revision field reads 0x02 in place of 0x01. The frozen RTL, bench and scripts stay as they are, so
make rebuilds release 1.1's databases unchanged. The RTL, reference model
and bench changes are a patch in ``eco/`` that make applies to a copy under
``build/eco/src``. A scripted ECO stage in ``eco/`` reads each level's
rebuilt final database and applies a gate-level patch built from spare
gates and tie cells of the nearest clusters, routes the changed nets
incrementally within the level's layers and writes the patched database
under ``build/eco``. Each level's change has a sign-off configuration of
its own (``signoff/snoop_slice_eco.toml`` and
``signoff/snoop_top_eco.toml``) with the same locked limits and a frozen
table that keeps ports, clock tree, placement, base layers, pins, pin order
and outline of release 1.1, with no cell added, removed, resized or moved.
The patched slice serves all four places, and the top takes its views, LEF
and GDS.

Release 1.3 is the next base. Its RTL is release 1.2's with engineering
change 1 in the RTL proper, and its bench is release 1.2's, locked in
``tb/``. Both levels are synthesized, placed, clocked and routed anew. It
is made in two steps: the base with its power breakdown and the recovery
plan of section 10, and then the recovery of the block's logic power to a
target set from that breakdown, at unchanged function, clocks, targets and
floorplan. The base also takes the credit-count path's fix (section 6.1),
a spare cluster beside each channel's reset station and the proof of the
routed top against the RTL. The change's patch and its ECO configurations
leave ``make signoff``, and release 1.2 is rebuilt from its own commit.
The ECO stage and the ECO spare check in ``eco/`` stay for the next
metal-only change.

The design is signed off when both levels report SIGNOFF PASS and the own
checks pass. Until then each miss stands in ``tb/pending`` with its
figure. The macros have typical timing views only and take 10% derates, so
every figure that rests on a macro path is an estimate.

10 Power
========

Power is taken at TT on the routed netlists of both levels with their
extracted parasitics, on the gate-level ``test=spread`` run at the link
clock's period of 1.2412 ns. The sign-off command counts each macro at its
Liberty power and at the stated figure together (2.0 mW for a single-port
way macro, 2.5 mW for a register file). ``make power-breakdown`` counts
each macro at its stated figure alone, takes each slice instance in its own
context and splits the logic by group, unit and clock gate, at ``spread``,
``shared`` and ``latency``. It also gives the switching power of every
top-slice lane, from its station or launch register to its receiving
register, in the top, in each slice that it crosses and in each channel.

The base of release 1.3 (run 057) takes 82.95 mW at ``spread`` by the
breakdown's count, of which the macros' stated figures are 71.50 mW and
the logic 11.45 mW. The sign-off command's figure is about 87 mW higher,
because it also counts the macros' Liberty power, drawn by their clock
pins at every edge. The macro clocks are not gated, because the bench's
stored-bit faults act at an idle macro edge. The logic at ``spread`` is
given below by context (mW).

=============== ===== ========== ============= ======= ======
Context         Clock Sequential Combinational Leakage Logic
=============== ===== ========== ============= ======= ======
top's own logic 1.992 2.735      1.457         0.025   6.208
slice 0         0.550 0.508      0.281         0.021   1.360
slice 1         0.540 0.497      0.230         0.021   1.288
slice 2         0.550 0.510      0.249         0.022   1.330
slice 3         0.541 0.502      0.201         0.022   1.265
block           4.173 4.751      2.417         0.111   11.452
=============== ===== ========== ============= ======= ======

Clock power is 7.81 mW of the logic: the trees (3.93 mW), the gates
(0.26 mW) and the flops' clock pins (3.62 mW). The census finds 218 of
3,159 slice flops and 2,233 of 5,865 top flops clocked at every edge, and
their clock pins take 0.193 mW in each slice and 1.96 mW at the top. The
two buses switch 0.147 mW on their lanes, from the stations and launch
registers to the receiving registers.

10.1 Recovery plan
------------------

The recovery takes the levers below at unchanged function, clocks,
targets, floorplan, bench, macro powers, scan, spares and decap. The
figures that each lever should remove are read from the base's breakdown
(run 057) where it gives them, and otherwise from a trial of the levers
routed at both levels (run 056, commit ``cb14d3e``), whose RTL does not
stand in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 30

   * - Lever
     - Registers or cells
     - Should remove at ``spread``
     - Timing cost
   * - buses
     - fields of the command and response stations (428 flops), the top's
       response register (88) and each slice's input and response launch
       registers (107), held while valid is low, each lane behind a gate
       opened by its registered valid bit; valid and credit load at every
       edge (R15)
     - 0.80 mW of the 0.836 mW at these registers' clock pins, and part of
       the lanes' 0.147 mW of switching (trial: 0.67 mW by unit)
     - the gate's enable is one register's output. Trial: the worst bus,
       the response from slice 3, kept +151.1 ps of flat setup (base
       +133.7 ps), and the slice's chain 4 feedthrough grew (see
       ``scan_out[4]`` in the budgets)
   * - clock
     - probe queue pointers and occupancy (72 flops a slice), sweep counter,
       pending table sequence numbers (192), register read data, error log
       and scratch (85), AHB address, write and read data (74, ``hclk``);
       the tree moves from these flops to their gates. Credit counters
       stay ungated (R17)
     - 0.54 mW at these flops' clock pins, less the new gates. The trees
       shrink with the leaves: trial 0.47 mW over four slices and 0.47 mW
       at the top
     - enables straight from registers or a shallow decode. Trial: slice
       setup +11.7 ps, top setup +69.7 ps at sign-off
   * - slice datapath
     - raw words and correction registers already load only for a probe's
       read slot (duty 0.18); the edge-9 compare registers keep loading for
       every item (R16)
     - none
     - none
   * - cells
     - threshold and size recovery on paths with slack, within the SLVT
       ceiling, no cell added
     - 0.004 mW a slice (trial on the slice, run 055), not taken
     - none taken

The reachable saving of logic power at ``spread``, measured on the trial
against the base, is given below (mW). The trial's top was clocked by a
tree of 188 BUFx12f and 203 BUFx8 buffers where the base's takes 378
BUFx12f, so part of the top's figure follows the tree builder's choice of
buffer and not the levers alone.

=============== ====== ===== =========
Context         Base   Trial Reachable
=============== ====== ===== =========
top's own logic 6.208  4.963 1.245
slice 0         1.360  1.113 0.247
slice 1         1.288  1.031 0.257
slice 2         1.330  1.091 0.239
slice 3         1.265  1.018 0.247
block           11.452 9.216 2.236
=============== ====== ===== =========

The breakdown alone supports about 1.3 mW (buses 0.80 mW, clock flops
0.5 mW), 11 % of the base's logic. The trial reached 2.24 mW (19.5 %),
the rest coming from smaller trees. The target of the recovery is set from
these two figures. Every narrowed enable gets an assertion beside the
bench that a reader never takes the held register while its value is
stale, and valid and credit load at every edge.

10.2 Targets
------------

The recovery's goals are those of the architecture plan (section 11.1),
taken at TT on the final databases over the whole bench run, with each
slice in its own context. Logic is the breakdown's count, without the
macros. ``make power-breakdown``, and with it ``make signoff``, fails
above any goal, on a missing context, report or workload, and on a line
that it cannot parse. It was seen to fail on the base's databases, on all
eight goals (run 059).

========================== ======== =========== ====================
Goal                       Workload Limit (mW)  Base, run 057 (mW)
========================== ======== =========== ====================
block logic                spread   9.45        11.452
top's own logic            spread   5.10        6.208
each slice context         spread   1.15        1.265 to 1.360
block logic                shared   7.9         9.841
block logic                latency  6.2         8.157
========================== ======== =========== ====================

The basis of the goals is the trial's saving of 1.88 mW by the levers
against its own base (run 055) and 0.25 mW by a smaller top tree. The
targets stay on the whole run, as the base and the sign-off command
measure it. The breakdown also gives the logic over the throughput window
of ``spread`` (first to 1001st acceptance), so that the saving in traffic
can be told from the idle saving of reset, sweep, fill and drain.

10.3 Recovery as built
----------------------

Each lever of the recovery is listed below with its gates, the enable duty
measured at ``test=spread`` and the saving of its register groups against
the base, summed over the four slice contexts for a slice lever (run 059).
A group's power counts its flops, clock pins included, and its gates. The
lanes' wires, the logic behind the held registers and the tree above the
gates are left out, so the levers add up to less than the saving by
context.

================================== ===== ===== ============= ==========
Lever                              Flops Gates Enable duty   Saving (mW)
================================== ===== ===== ============= ==========
command station lanes              288   4     0.203         0.202
response station lanes             140   4     0.203         0.101
top's response register            88    4     0.203         0.054
pending table sequence numbers     192   32    0.000 - 0.012 0.164
pending table order                160   1     0.021         0.150
intake entries                     178   2     0.363         0.079
translation copy last write        112   2     0.063         0.102
error log                          21    1     0.008         0.020
slice command fields               72    1     0.203         0.201
slice response result and log      35    1     0.203         0.099
probe queue pointers and occupancy 72    1     0.232 - 0.394 0.181
sweep counter                      8     1     0.092         0.024
edge-9 compare registers (R16)     17    none  every edge    none
all levers                                                   1.375
================================== ===== ===== ============= ==========

The clock trees are built to a plan (floorplan document, section 13) and
take 0.685 mW less at the top and 0.102 to 0.117 mW less in each slice
context. Threshold and size recovery was not taken, because the breakdown
shows the cells' share of logic power too small for it (0.004 mW a slice
in run 055). The logic at ``spread`` then reads as follows (mW).

=============== ====== ====== ====== ==============
Context         Base   Now    Saving Window saving
=============== ====== ====== ====== ==============
top's own logic 6.208  4.478  1.730  1.755
slice 0         1.360  1.115  0.245  0.231
slice 1         1.288  1.029  0.259  0.253
slice 2         1.330  1.094  0.236  0.219
slice 3         1.265  1.017  0.249  0.240
block           11.452 8.734  2.719  2.700
=============== ====== ====== ====== ==============

At ``shared`` the block's logic is 6.888 mW and at ``latency`` 5.188 mW.

Every top group that the census still finds clocked at every edge stays
ungated for the reason below. The slice keeps 34 such flops, in groups of
at most nine, where a gate would cost about what it saves.

=================================== ===== ===============================================================
Register group                      Flops Reason
=================================== ===== ===============================================================
``u_rob.done_q``                    128   one bit per slot, set by its own response and cleared at
                                          retirement, so each bit would need a gate of its own
``u_xlate_copy.write_word_q``,      112   loaded at every edge with the update or write-back word; the
``write_set_q``                           write decision comes from the order head, on the top's worst
                                          path, which a gate's earlier clock and setup would shorten
``u_reconcile.read_q``,             178   load with each issued command, about two thirds of the edges
``recon_q``                               at ``spread``, and the issue decision lies on the reconcile
                                          path
``u_pending_table`` status bits     256   ``valid_q``, ``arrived_q``, ``dead_q``, ``due_q``,
                                          ``issued_q``, ``sent_q``, ``superseded_q`` and
                                          ``line_select_q``, one bit per entry with a set and clear of
                                          its own
``u_pending_table`` line counters   72    arrival, send and done counts of each slice, six flops each,
                                          where a gate would save about 0.005 mW
``u_steer.credit_count_q``          20    the credit counters stay ungated (R17)
``u_ahb_slave.write_data_q``,       64    stay ungated (R22): in shift mode the AHB tree runs ahead of
``u_regs.scratch_q``                      the link tree, and a gate there broke hold
``u_ahb_slave.read_data_q``,        74    on the clock crossing of the register access, held to the
``address_q``,                            same rule as the write data (R22)
``u_regs.read_data_q``
``u_rob.ack_data_q``                32    loads with every acknowledgment, about two thirds of the edges
                                          at ``spread``
smaller groups                      138   fewer than 20 flops each, with the resets and synchronizers
=================================== ===== ===============================================================

The macro clocks are not gated, because the locked bench's macro models
apply their stored-bit faults at idle macro edges.
