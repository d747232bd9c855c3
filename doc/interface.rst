.. ===========================================================================
.. interface.rst : ports, registers and ordering of the responder
.. ===========================================================================

==========================================
Snoop-invalidate responder: interface
==========================================

1 Overview
==========

The responder answers the host's translation-kill (TKILL) and castout-push
(CPUSH) commands for one OpenCAPI device cache. Every command names one
128-byte line by its effective address (EA). The block looks the command up
in the translation-tag copy at the top level and in the line-tag copy of
the slice that owns the line, updates both copies, and acknowledges the
command in acceptance order. The cache controller keeps both copies current
through the update port. Configuration and error status are read and
written over AHB-Lite.

All ports are synchronous to ``clk`` except the AHB-Lite port, which is
synchronous to ``hclk``. A transfer on a valid/ready port completes at a
rising edge of its clock at which both valid and ready are sampled high.
A transfer on the valid-only update port completes at every edge at which
``upd_valid`` is sampled high. Edges are numbered from the edge at which
the command transfer completes (edge 0).

2 Ports
=======

The top level ``snoop_top`` has the ports below.

============== ===== ====== ======= ===================================================
Port           Dir   Width  Edge    Description
============== ===== ====== ======= ===================================================
clk            in    1      west    link clock, 805.66 MHz
rst_n          in    1      west    link reset, active low, asynchronous assertion
cmd_valid      in    1      west    command valid
cmd_ready      out   1      west    command ready (register output)
cmd_data       in    96     west    command word (section 3.1)
ack_valid      out   1      west    acknowledgment valid (register output)
ack_ready      in    1      west    acknowledgment ready
ack_data       out   32     west    acknowledgment word (section 3.2)
upd_valid      in    1      north   update valid
upd_data       in    80     north   update word (section 3.3)
upd_credit     out   1      north   one pulse for each update credit returned
hclk           in    1      north   AHB clock, 25 to 500 MHz, asynchronous to clk
hresetn        in    1      north   AHB reset, active low, asynchronous assertion
ahb_hsel       in    1      north   slave select
ahb_haddr      in    12     north   byte address
ahb_htrans     in    2      north   transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite     in    1      north   write
ahb_hwdata     in    32     north   write data
ahb_hready     in    1      north   previous transfer complete
ahb_hrdata     out   32     north   read data
ahb_hreadyout  out   1      north   transfer done
ahb_hresp      out   1      north   0 OKAY, 1 ERROR
test_mode      in    1      north   test mode, 0 in function
scan_en        in    1      north   scan shift enable, 0 in function
scan_in        in    5      north   scan chain inputs
scan_out       out   5      east    scan chain outputs
============== ===== ====== ======= ===================================================

The slave supports single 32-bit transfers. ``HSIZE``, ``HBURST``,
``HPROT`` and ``HMASTLOCK`` are not connected, and every transfer is taken
as a word access to ``haddr[11:2]``.

3 Data formats
==============

3.1 Command word
----------------

The command word is laid out as follows.

========== ============ ===========================================================
Bits       Field        Description
========== ============ ===========================================================
3:0        opcode       1 TKILL, 2 CPUSH, any other value is unknown
19:4       tag          host tag, returned in the acknowledgment
26:20      context      context of the translation and of the line
83:27      ea           EA[63:7]
95:84      reserved     must be zero
========== ============ ===========================================================

The EA fields used by the block are derived as below.

================== ========== ======================= =========================
Field              EA bits    cmd_data bits           Use
================== ========== ======================= =========================
slice              EA[8:7]    28:27                   slice that owns the line
line set           EA[15:9]   35:29                   128 sets per slice
line tag           EA[63:16]  83:36                   48 bits
translation set    EA[21:16]  41:36                   64 sets
translation tag    EA[63:22]  83:42                   42 bits
================== ========== ======================= =========================

A command with an unknown opcode or a nonzero reserved field is rejected.
It reads and writes neither copy, is acknowledged in order with status
REJECT, and sets ``ERR_STATUS.bad_command``.

3.2 Acknowledgment word
-----------------------

The acknowledgment word is laid out as follows.

========== ============= ==========================================================
Bits       Field         Description
========== ============= ==========================================================
15:0       tag           tag of the command
17:16      status        0 MISS, 1 HIT, 2 REJECT, 3 ERROR (section 4.3)
18         xlate_hit     the translation copy held the command's page
19         xlate_way     way of the translation hit, 0 on a miss
22:20      line_way      way of the line hit, 0 unless status is HIT
24:23      old_state     line state before the command, 0 unless status is HIT
25         corrected     a single-bit error was corrected in a way that was read
26         uncorrectable a double-bit error was found in a way that was read
31:27      zero          always 0
========== ============= ==========================================================

Line states are encoded 0 I, 1 S, 2 E and 3 M. A rejected command has every
field but tag and status at zero.

3.3 Update word
---------------

Bit 0 of the update word selects the copy. A translation update is laid
out as follows.

========== ============ ===========================================================
Bits       Field        Description
========== ============ ===========================================================
0          copy         0 translation
6:1        set          translation set
7          way          way 0 or 1
8          valid        entry valid
15:9       context      context
57:16      tag          translation tag, EA[63:22]
79:58      reserved     ignored
========== ============ ===========================================================

A line update is laid out as follows. A line update with state I removes
the line.

========== ============ ===========================================================
Bits       Field        Description
========== ============ ===========================================================
0          copy         1 line
2:1        slice        slice
9:3        set          line set
12:10      way          way 0 to 7
14:13      state        new state
21:15      context      context
69:22      tag          line tag, EA[63:16]
79:70      reserved     ignored
========== ============ ===========================================================

3.4 Entries
-----------

A translation entry is one 64-bit word of a translation macro: valid in
bit 0, context in bits 7:1, tag in bits 49:8 and zero in bits 63:50. Each
of the two macros holds one way of all 64 sets.

A line entry is one 64-bit word of a slice macro: tag in bits 47:0, state
in bits 49:48, context in bits 56:50 and the check bits in 63:57. Each of
the eight macros of a slice holds one way of all 128 sets.

The check bits form an extended Hamming code over the 57 data bits
d[56:0] = word[56:0]. The data bits take, in order, the codeword positions
1 to 63 that are not powers of two. Check bit c[k], for k from 0 to 5, is
the exclusive OR of the data bits whose position has bit k set, and sits at
position 2^k. Check bit c[6] is the exclusive OR of all 57 data bits and
c[5:0]. The word holds c[6:0] in bits 63:57.

On a read, the syndrome s[5:0] is the recomputed c[5:0] exclusive-ORed
with the stored one, and s[6] is the exclusive OR of all 64 stored bits.

============= ============= ==================================================
s[6]          s[5:0]        Meaning
============= ============= ==================================================
0             0             no error
1             any           single error, at position s[5:0] (0 is c[6]), corrected
0             nonzero       double error, uncorrectable
============= ============= ==================================================

The all-zero word is a valid codeword of an invalid line, which is what
the initialization sweep writes.

4 Commands
==========

4.1 Translation lookup
----------------------

Every accepted command that is not rejected looks up its translation set.
A way hits when its merged word (section 6.2) is valid and its context and
tag equal the command's. At most one way hits because the controller never
installs one page in both ways of a set. If both hit, way 0 is reported.

A TKILL that hits writes the hit way's merged word back with valid cleared.
A CPUSH only reports the lookup.

4.2 Line lookup
---------------

Every command that is not rejected probes its slice. The slice reads the
eight ways of the line set, corrects each word, and compares it with the
command. A way hits when its state is not I and its context and tag equal
the command's. A way with an uncorrectable error never hits. If more than
one way hits, the lowest-numbered one is reported.

The new state of a hit line is given below. A new state equal to the old
one writes nothing, unless the probe scrubs the line (section 11). A
written word carries the corrected tag and context and fresh check bits.

========== ============ ============
Command    Old state    New state
========== ============ ============
TKILL      S, E, M      I
CPUSH      E, M         S
CPUSH      S            S
========== ============ ============

4.3 Status
----------

The acknowledgment's status is REJECT for a rejected command, HIT when a
line way hits, ERROR when no way hits and at least one way read has an
uncorrectable error, and MISS otherwise. ``corrected`` and
``uncorrectable`` report every way read by the probe, whatever the status.
Every corrected or uncorrectable error also sets its bit in ``ERR_STATUS``
and loads ``ERR_LOG`` (section 8). ``ERR_STATUS`` and ``ERR_LOG`` take a
probe's errors no later than the edge at which its acknowledgment is
presented.

4.4 Latency and throughput
--------------------------

With ``ack_ready`` held high and no other command or update in the block,
the acknowledgment transfer of a command accepted at edge 0 completes at
edge 14, or at edge 15 when its probe reaches the slice in a write cycle
(section 7). A rejected command's acknowledgment transfer completes at
edge 6. No command waits more than 18 edges from acceptance to its
acknowledgment transfer unless the host holds ``ack_ready`` low, another
command is ahead of it, or the update port takes its resources.

The block accepts one command every cycle while consecutive commands name
different translation sets and the commands rotate over the four slices. A
command whose translation set equals that of the command accepted just
before it is held for one cycle, so a stream in one translation set runs at
one command every two cycles. A stream to a single line runs at one
command every two cycles too.

At most 128 commands are outstanding, counted from acceptance to the
acknowledgment transfer. ``cmd_ready`` is low while 128 are outstanding.

5 Acknowledgments
=================

Acknowledgments are issued in acceptance order, one per cycle at most.
``ack_valid`` and ``ack_data`` are register outputs, and hold their values
while ``ack_valid`` is high and ``ack_ready`` is low.

6 Updates and ordering
======================

6.1 Credits
-----------

The block returns one credit on ``upd_credit`` for each free entry of its
32-entry pending table, at most one pulse a cycle. After a link reset the
controller holds no credit. Once the initialization of section 9 has
finished, the block returns 32 credits on 32 consecutive cycles. Later, a
credit returns for each entry freed, in a later cycle than the one in
which the entry was freed.

The block counts the credits that the controller holds. Outside reset and
initialization (section 9), an update that arrives while that count is
zero is dropped and sets ``ERR_STATUS.update_dropped``. Every other update
takes one credit and enters the pending table at the edge at which it is
transferred.

6.2 Ordering point
------------------

Each command has one ordering point, its reconcile edge, at which the
result of its translation lookup is registered. An update transferred at an
edge earlier than a command's reconcile edge is ordered before the
command in both copies. An update transferred at the reconcile edge or
later is ordered after it. The translation merge and the line order below
both follow from this single point.

In an otherwise idle block the reconcile edge of a command accepted at edge
0 is edge 2. A command held by the same-set rule or by a stall reconciles
later. Seen from the ports, an update transferred no later than the
command's acceptance edge is always ordered before it, and one transferred
after the command's acknowledgment has been issued (first presented with
``ack_valid``) is always ordered after it. In between, either order can be
seen, and the same order holds for both copies.

The translation lookup of a command uses, for each way of its set, the
word written by the youngest update to that entry that is ordered before
the command, or by the youngest earlier write-back to it, whichever came
later, or the word from the initialization sweep if there is neither.

6.3 Translation write port
--------------------------

Each translation way has one write port. A TKILL write-back is written at
the edge after its reconcile edge and takes the port ahead of any update.
Updates wait in the pending table and are written oldest first for each
way. A write-back retires, without writing them, all pending translation
updates to the same set and way that are ordered before its command, and
returns their credits. An update ordered after the command is always
written after the write-back, and so is never lost.

6.4 Line updates
----------------

The top sends each slice its line updates and probes in the order of their
ordering points. A line update leaves the pending table, and its credit
returns, when its slice reports it written. A line update with state I
writes the all-zero entry.

7 Slices
========

Each slice reads and writes its eight single-port way macros in alternate
cycles. A probe reads all eight ways in a read cycle and writes back at
most one way five cycles later, in a write cycle. A probe whose line set
equals that of one of the two probes read before it takes those probes'
written words in place of the words read, for the ways they write. A line
write waits until every earlier probe to its set has written back, and a
probe behind a line write to its set waits until that write has been done.
A slice therefore takes one probe every two cycles, also when every probe
names one line.

The top holds ``PROBE_DEPTH`` credits for each slice's probe queue and
takes one for each probe or line write that it sends. The slice returns a
credit each time it takes an entry out of its queue. A credit comes back
fewer than ten cycles after it was taken, and the slice takes one entry
every two cycles, so a burst of commands to one idle slice, each to a
different translation set, is accepted at one command a cycle for at least
39 commands at a ``PROBE_DEPTH`` of 24.

8 Registers
===========

The registers sit in the link domain and are reached through the AHB-Lite
port at the word addresses below. Addresses not listed read as zero and
ignore writes, with an OKAY response unless the link domain is busy
(section 9). Bits that a register does not list read as zero and ignore
writes.

========= ============= ====== ===========================================================
Address   Name          Access Fields
========= ============= ====== ===========================================================
0x000     ID            RO     [31:16] 0x534E, [15:8] revision 0x02, [7:0] PROBE_DEPTH
0x004     STATUS        RO     [0] ready: initialization finished, commands accepted
0x008     ERR_STATUS    W1C    [0] update_dropped, [1] bad_command, [2] corrected,
                               [3] uncorrectable
0x00C     ERR_LOG       RO     [0] valid, [1] uncorrectable: the logged way's error is a
                               double error, [3:2] slice, [10:4] set, [13:11] way,
                               [20:14] syndrome
0x010     ECC_INJECT    RW     [1:0] mode: 0 none, 1 single, 2 double, 3 injects nothing
0x014     SCRATCH       RW     [31:0] no function
========= ============= ====== ===========================================================

Every register resets to zero on a link reset, except ID. ``ERR_LOG`` holds
the most recent error reported by a probe. When one probe finds errors in
several ways, the lowest-numbered such way is logged. Reports of different
slices are logged in the order in which their results reach the top, which
can differ from command order. Of reports that reach the top in one cycle,
the lowest-numbered slice's is logged. ``ERR_LOG.valid`` clears when
``ERR_STATUS`` bits 2 and 3 are both clear after a write. The other fields
keep the last report.

A nonzero ``ECC_INJECT.mode`` applies to the next line update that the top
sends to a slice, and the register returns to zero at that moment. When
line updates to more than one slice are pending, which of them takes it is
free. Mode 1 inverts bit 0 of the stored word after its check bits are
computed, and mode 2 inverts bits 0 and 1, so a later probe of that entry
sees a single or a double error.

9 Resets and initialization
===========================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. While the synchronizer's output is low, ``cmd_ready``,
``ack_valid`` and ``upd_credit`` are forced low at once, without waiting
for an edge, so no transfer completes at an edge at which ``rst_n`` is
low. Updates transferred while the block is in reset or initializing are
ignored and set no flag.

A link reset clears every pipeline, the pending table, the reorder buffer,
the credits and the registers, and sweeps both copies to the all-zero
entry: 64 cycles at the top and 128 in each slice. Each slice then returns
its ``PROBE_DEPTH`` queue credits, one a cycle. ``STATUS.ready`` and
``cmd_ready`` rise only after the top's sweep has finished and every slice
has returned all its credits. Initialization ends at the edge at which
``cmd_ready`` rises, and the first update credits are returned from that
edge on.

While the link domain is in reset or initializing it is busy. An AHB
transfer to any address that starts while the link domain is busy, or
during which it becomes busy, ends with an ERROR response and has no
effect. A transfer that the link domain took before a link reset can still
end with OKAY, and the reset clears what it wrote. A transfer that starts
within two ``hclk`` cycles after initialization ends can still end with
ERROR.

``hresetn`` is asserted asynchronously and released through a two-flop
synchronizer. ``ahb_hreadyout`` and ``ahb_hresp`` are low from the
assertion of ``hresetn`` until the second ``hclk`` edge after its release,
so a transfer placed in that window stays in its address phase and is
served once the slave has left reset. An AHB reset alone returns the AHB
slave to idle and leaves every register unchanged. A write that the link
domain has taken before the AHB reset completes. A transfer cut by the AHB
reset before the link domain took it has no effect.

Each reset can be asserted alone, at any time, in mid-traffic. The first
transfer after an AHB reset, and the first that starts two ``hclk`` cycles
or more after initialization ends, is served normally.

10 Test mode
============

In shift mode ``test_mode`` and ``scan_en`` are 1 and both clock ports
carry the 100 MHz test clock. The reset synchronizers are bypassed, so an
asserted ``rst_n`` or ``hresetn`` forces ``cmd_ready``, ``ack_valid``,
``upd_credit``, ``ahb_hreadyout`` and ``ahb_hresp`` low at once, without an
edge. Every
clock gate is enabled through its test input, and the macros' read, write
and chip enables are held inactive. Chains 0 to 3 hold the link domain's
flops: each starts at ``scan_in``, passes through the top's flops and then
through slices 0 to 3, and ends at ``scan_out``. Chain 4 holds the AHB
domain's flops and crosses the slices without flops. Each slice's part of a
chain ends in a lockup latch. The flops of a chain are stitched by the
layout flow. A chain shifts one bit per test clock, and the scan report of
each level gives its length and the places where it inverts.

11 Engineering change 1
=======================

Engineering change 1 was brought by release 1.2 as a metal-only change of
release 1.1, and is part of the RTL from release 1.3 on. It adds a line
scrub to every slice and raises the revision in ``ID`` from 0x01 to 0x02.
Everything else seen at the ports and registers is unchanged. Release 1.3
changes no function, so ``ID`` keeps revision 0x02.

11.1 Line scrub on correction
-----------------------------

A CPUSH that hits a line in state S leaves its state unchanged, so in
release 1.1 it writes nothing. A single error in the hit way is corrected
for the compare but stays in the macro, and a second error in that word
later makes it uncorrectable. From release 1.2 on, a probe scrubs its hit
line when the hit way is also the way that the probe logs for its errors,
which is the lowest-numbered way with an error (section 8). The hit way
then holds a corrected single error, because a way with an uncorrectable
error never hits. A probe that finds no error never scrubs, so a clean
hit in way 0 writes nothing.

A scrubbing probe writes the hit way back in its own write cycle, as a
state change does (section 7), with the corrected tag and context, the
unchanged state and fresh check bits. When the probe also changes the
state, the single write carries the new state. A probe of the same line
one or two read cycles later takes the scrubbed word in place of the word
read, as it takes a written state, and reports no error for that way. A
later probe reads the scrubbed word from the macro.

The following cases are not scrubbed, and keep the error in the macro
until a write to that way:

- a corrected error in a way that does not hit,
- a corrected error in the hit way when a lower-numbered way also has an
  error (corrected or uncorrectable), since that lower way is logged.

A line update of the same set after a scrub is written after it, because
write-backs keep probe order (section 7), so the later one of the two
words stays in the macro.

The scrub changes no status, response field, latency, throughput or
credit. ``corrected`` and ``uncorrectable`` in the acknowledgment, and
``ERR_STATUS`` and ``ERR_LOG``, report what the probe read, as before.

11.2 Revision
-------------

``ID`` bits 15:8 read 0x02 from release 1.2 on, and 0x01 in releases 1.0
and 1.1. The other fields of ``ID`` are unchanged.

