.. ===========================================================================
.. protocol_models.rst : Murphi models of the responder protocol
.. ===========================================================================

==============================================
Snoop-invalidate responder: protocol models
==============================================

1 Models
========

The ordering rules of the responder are checked with two Murphi models.
Rumur explores every reachable state of each model. Both models keep a
reference copy of the translation entries and the line, which is updated
in the order of the ordering points: an update at its transfer edge and a
command at its reconcile edge, the command first when both fall on one
edge. Every lookup is compared with this reference.

``model/messages.m`` holds the messages between the host, the responder and
the cache controller. Each message is one atomic step, in any order. The
host sends TKILL, CPUSH and unknown-opcode commands with tags and takes
acknowledgments. The controller sends translation and line updates against
credits. It starts with no credit after the link reset, and the block
returns them once its initialization has finished. Inside the responder, a
command reconciles in one step, at which the pending-table merge, the kill
write-back and the retire of older updates take place. Probes and line
updates then pass through the steer order and the slice queue, under
queue credits. The reorder buffer acknowledges in acceptance order. A
message that its receiver does not expect stops the search. Examples are an
update without a credit or a free entry, a credit beyond the table size, an
acknowledgment with no command outstanding, and a response for an idle
slot.

``model/pipeline.m`` follows the pipeline of the specification (section 3)
edge by edge. One rule is one rising edge of ``clk``, with the command,
the update and the old or new result of a same-cycle macro read chosen
freely at each edge. The model holds these registers and tables:

* two-entry intake buffer, read stage and reconcile register
* both translation ways with one write port each, write-backs ahead of
  updates, and the previous-write register
* pending table in age order, with the retire of older updates at the
  write-back edge and update credits returned one edge after the entry
  frees
* steer order of line updates and probes, probe-queue credits and the
  two-cycle command bus
* slice input register, probe queue with bypass, read and write slots, the
  compare stage with forwarding, write-back five edges after the read, and
  the line-write waits
* two-cycle response bus, completion array, acknowledgment register and
  the reorder buffer limit

2 Sizes
=======

Both models use one translation set with two ways, one page (P) with one
line, and one slice with one way and one line set. The controller never
installs P in both ways. Line state E behaves exactly as M for both
commands, so it is left out. The sizes below are the smallest at which
requests collide and the cases of section 4 can be reached.

The scaled sizes are listed in the following table.

=========================== ============ ============ =====================
Item                        Design       messages.m   pipeline.m
=========================== ============ ============ =====================
Commands outstanding        128          2            3 (2 in the drain run)
Pending-table entries       32           2            2
Probe-queue credits         16           1            3
Translation words           any tag      I, P, Q      I, P
Line updates                I, S, E, M   I, S, M      I, M
Commands                    3 kinds      3 kinds      TKILL, CPUSH
=========================== ============ ============ =====================

The pipeline model needs three probe-queue credits. A credit taken at the
launch edge is back at the top five edges later, after the bus, the read
and the response bus. With two credits, three probes never reach one slice
at one probe every two cycles, so the forwarding of case (b) cannot be
reached.

Both models leave out link and AHB resets in mid-traffic, ECC errors and
injection, more than one slice, line set, line way or translation set,
and the configuration registers. The pipeline model also leaves out
rejected commands and a second page, which the messages model covers, and
holds ``ack_ready`` high. Because there is one translation set, every
command is subject to the same-set hold, and the rate of commands spread
over sets is not modelled. Rumur's own liveness check did not finish
within five minutes on the pipeline model, so deadlock freedom there is
checked by a drain run at two outstanding commands (section 3).

Engineering change 1 of release 1.2 (*Snoop-invalidate responder:
interface*, section 11) adds a write-back only for a probe that logs a
corrected error in its hit way. Both models leave out ECC errors, and in a
slice without errors release 1.2 behaves as release 1.1, so both models
stand for both releases and the change leaves them as they are. A scrub
is written in the probe's own write cycle, as a state change is, so its
order against later line writes is the write-back order that the pipeline
model checks. The scrub itself, its forwarding to the probes behind and a
line update of its set right after it are covered by the bench
(``+test=scrub_push``, ``scrub_update`` and the other tests of the run
``change_1``). The results of section 4 were not rerun for release 1.2,
since neither model changed.

3 Properties
============

Each property is checked in every reachable state or at every step named
below.

=============== =================================================================
Class           Property
=============== =================================================================
Ownership       A translation way is written only by a kill write-back, at the
                edge after its reconcile edge, or by the oldest pending update
                to that way. A slice way is never read and written in one port
                cycle. A line write waits for every earlier probe to write back.
                At most one response is launched per cycle.
Data            Each translation lookup at the reconcile edge equals the
                reference for both ways. The merged view (youngest pending
                update, else the macro) equals the reference whenever no
                write-back is in flight, so a kill leaves no valid entry that
                was ordered before it, and an update ordered after a kill is
                never lost. Each line lookup at the compare stage equals the
                reference, and the line equals the reference when the slice
                path is empty.
Order           Acknowledgments arrive in acceptance order. Translation and
                line results are both taken from the reference at the one
                ordering point.
Deadlock        Update and queue credits are conserved. In the messages model,
                every state can reach the empty state (Rumur liveness). In the
                pipeline model, idle inputs empty every table and return every
                credit within 40 edges from every reachable state.
=============== =================================================================

The cases raised against the architecture plan are cover points of the
pipeline model, and a cover point that is never hit fails the run.

==== ==================================================================
Case Cover point
==== ==================================================================
a    A kill writes back after the update that it matched was written at
     its reconcile edge.
b    A probe compares while the probes read two and four edges before it
     are in flight and the older one writes (full rate). A probe
     compares with only the probe read four edges before it in flight
     (one probe per slice every four cycles).
c    A kill reconciles after a translation update of P and then a line
     update of P arrived during its wait. A line update of P arrives at
     the reconcile edge of a kill that waited for a translation update
     of P.
==== ==================================================================

4 Results
=========

``make model`` runs each model and each negative control with four threads
and a limit of 300 seconds. A negative control passes only when it stops
with the expected failure. The figures below are from one run on a shared
machine.

================== ========== ========== ====== ======================================
Run                States     Rules      Time   Result
================== ========== ========== ====== ======================================
messages           1,243,729  4,739,041  17 s   no error, liveness proved
pipeline           4,678,147  13,799,505 58 s   no error, all cover points hit
pipeline drain     675,353    1,649,411  48 s   no error, every state drains
messages fault 1   131        175        0 s    fails: kill left the page valid
messages fault 2   92         133        0 s    fails: credits conserved
pipeline fault 1   2,905      3,832      0 s    fails: translation view
pipeline fault 2   472,465    1,172,709  4 s    fails: read and write in one cycle
pipeline fault 3   899,246    2,285,715  9 s    fails: line lookup
pipeline fault 4   88         87         0 s    fails: translation lookup
pipeline fault 5   9          9          0 s    fails: drain
================== ========== ========== ====== ======================================

The state counts of the negative controls change from run to run, because
four threads search in parallel and the first failure stops them. Each
cover point was hit between 5,568 and 193,266 times. No run of the
models as written found an error, so the specification holds at these
sizes for cases (a), (b) and (c).

The negative controls are selected by the constant ``FAULT`` and are
listed below.

======= ========= ==================================================================
Model   FAULT     Broken rule
======= ========= ==================================================================
msgs    1         A kill write-back keeps the older pending updates of its way.
msgs    2         A line update returns its credit on arrival.
pipe    1         A kill drops its write-back when an update to its way is written
                  after its match (the cancel rule of the architecture plan).
pipe    2         A probe writes back four edges after its read, in a read slot.
pipe    3         A probe takes forwarded words from the previous probe only.
pipe    4         The pending-table match is made at the read stage (two ordering
                  points).
pipe    5         A line write returns no probe-queue credit.
======= ========= ==================================================================

With its conservation invariant removed, messages fault 2 fails on its
own consequence instead: the third update finds the table full.

5 Decisions
===========

The models had to fix the points below, which the specification leaves
open. Each one should be stated in the specification.

1. The same-set hold is counted at the reconcile edge. Two commands of one
   translation set never reconcile at adjacent edges, also when the first
   was stalled in the read stage. If the hold were counted at acceptance
   only, a command that follows a stalled one could reconcile at the edge
   at which the first command's write-back is written. That write is then
   neither in the macro read nor in the previous-write register, and the
   kill is missed. This variant was reasoned through, not run. (Interface
   specification, section 4.4.)
2. A command waits in the read stage while an earlier probe still waits in
   the steer order for a probe-queue credit. This is the only stall before
   the reconcile edge. While it waits, the read stage clocks the set
   address into the macros again at every edge, so the previous-write
   register covers the write at the last read edge. (Specification,
   section 3.)
3. The translation merge takes, for each way, the youngest pending update,
   else the previous-write register, else the word read. A same-cycle read
   may return the old or the new word, and both give the same result.
   (Interface specification, section 6.2.)
4. A write-back retires exactly the pending updates to its way that were in
   the table during its reconcile cycle, less the one written at the
   reconcile edge. An entry freed at the reconcile edge can be allocated
   again at the next edge, so an implementation with one match bit per
   entry must clear the bit of the entry written at the reconcile edge, or
   it retires a newer update. (Interface specification, section 6.3.)
5. A probe enters the steer order at its reconcile edge, and a line update
   at its transfer edge, after a probe that reconciles at the same edge.
   The launch register takes the head of the order when the slice has a
   credit. (Interface specification, section 6.4.)
6. Forwarding is set by time. A probe takes the next-state word of each
   probe read in the four edges before its own read, the youngest first.
   With alternate slots that is at most the two previous read slots. The
   text "the two probes read before it" must not be read as the last two
   probes whatever their age, because an older probe has already written,
   and a line write may follow it. (Interface specification, section 7.)
7. A line write is done at its write slot, and its done response is
   launched at that edge. Probe responses launch in read-slot parity and
   line-write responses in write-slot parity, so the one response lane
   never carries two responses in a cycle. The queue credit of a line
   write is returned when it leaves the queue. (Specification, section 4.2.)
8. ``PROBE_DEPTH`` must be at least 3 for one probe every two cycles,
   because the credit round trip is five edges. (Interface specification,
   section 7.)

6 Testbench cases
=================

Each counterexample and each cover point gives one directed testbench
case below. Edges are counted from the acceptance of the first command
(edge 0) in an idle block after initialization, with ``ack_ready`` high and
every update credit returned. P is a page in translation set s, and L is a
line of P in slice n. Expected values follow from the reconcile edges of
the specification, section 3. The testbench must also accept any other
outcome that is allowed by the ordering point of section 6.2 of the
interface specification. The updates ordered before a command are then
always a prefix of the updates in transfer order, and the same prefix
holds for both copies.

6.1 Kill and update drained at the reconcile edge (case a, pipe 1)
------------------------------------------------------------------

Set s is invalid in both ways.

====== ===============================================================
Edge   Action and expectation
====== ===============================================================
0      TKILL K for L is accepted.
1      Translation update: set s, way 0, valid, P.
2      K reconciles and matches the update, which is written to way 0
       at the same edge.
3      The write-back of K clears way 0.
14     K is acknowledged with ``xlate_hit`` 1 and ``xlate_way`` 0.
later  CPUSH for L is acknowledged with ``xlate_hit`` 0.
====== ===============================================================

The case is repeated with the update at every edge from -1 to 4. From
edge 2 on the update is ordered after K, so K reports a miss and the later
CPUSH reports a hit.

6.2 Kill with an older update still pending (msgs 1)
----------------------------------------------------

Way 0 of set s holds page Q, and P is not installed.

====== ===============================================================
Edge   Action and expectation
====== ===============================================================
0      TKILL K0 for a line of Q is accepted.
1      TKILL K for L is accepted and held for one cycle.
2      K0 reconciles. Translation update U1: set s, way 0, invalid.
3      Write-back of K0. Translation update U2: set s, way 0, valid, P.
4      U1 is written. K reconciles and hits through the pending U2.
5      The write-back of K clears way 0 and retires U2.
later  K0 and K report ``xlate_hit`` 1 on way 0. A CPUSH for L then
       reports ``xlate_hit`` 0, and exactly one credit returns for each
       of U1 and U2.
====== ===============================================================

6.3 Two probes four cycles apart (case b, pipe 2 and pipe 3)
------------------------------------------------------------

L is installed in slice n, way 0, state M, before edge 0.

====== ===============================================================
Edge   Action and expectation
====== ===============================================================
0      TKILL A for L is accepted.
4      TKILL B for L is accepted.
6      A reads the eight ways (read slot).
10     B reads, before A has written. A write in this slot would
       collide with B's read.
11     A writes L invalid (write slot).
13     B compares with the word forwarded from A.
later  A reports HIT with ``old_state`` M. B reports MISS.
====== ===============================================================

6.4 Three probes at the full rate (case b)
------------------------------------------

L is installed in slice n, way 0, state M, before edge 0. CPUSH A is
accepted at edge 0, CPUSH B at edge 2 and TKILL C at edge 4, all for L.
They read at edges 6, 8 and 10, and A and C write back at 11 and 15. A reports
HIT with ``old_state`` M and writes S. B reports HIT with ``old_state`` S and
writes nothing. C compares at edge 13, takes B's word (which carries A's),
reports HIT with ``old_state`` S, and writes I. A later CPUSH for L reports
MISS. The stream continues with further commands at two-cycle spacing, to
check the rate of one command every two cycles.

6.5 Updates of one page during a held kill (case c, pipe 4)
-----------------------------------------------------------

Set s and L are invalid.

====== ===============================================================
Edge   Action and expectation
====== ===============================================================
0      CPUSH X for any line of another page in set s is accepted.
1      TKILL K for L is accepted and held by the same-set rule.
2      Translation update: set s, way 0, valid, P.
3      Line update: slice n, set of L, way 0, state M, tag of L.
4      K reconciles, and both updates are ordered before it.
later  K reports ``xlate_hit`` 1 and HIT with ``old_state`` M. A later
       CPUSH for L reports ``xlate_hit`` 0 and MISS.
====== ===============================================================

In the second run of the case the line update is moved to edge 4, the
reconcile edge of K. K then reports ``xlate_hit`` 1 and MISS, and a later
CPUSH for L reports ``xlate_hit`` 0 and HIT with ``old_state`` M. A result
with ``xlate_hit`` 0 and a line hit is never correct, because the
translation update was transferred first.

6.6 Queue credits after line writes (pipe 5)
--------------------------------------------

After initialization, 2 x ``PROBE_DEPTH`` line updates to slice n are sent,
one per cycle as update credits allow, followed by ``PROBE_DEPTH`` + 1
CPUSH commands to slice n. Every command must be acknowledged. A queue
credit lost on a line write shows as a command that is never
acknowledged.

6.7 Update credits of line updates (msgs 2)
-------------------------------------------

After initialization, the controller model sends one update for each
credit as soon as it arrives, mixing line and translation updates, with
the slice held busy by a stream of probes. The number of credits that the
controller holds must never exceed 32, ``ERR_STATUS.update_dropped`` must
stay clear, and a line update's credit must not return before its slice
has reported the write.
