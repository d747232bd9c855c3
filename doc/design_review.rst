.. ===========================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ===========================================================================

=========================================
Snoop-invalidate responder: design review
=========================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. The review showed nine faults (R1 to R9).
Three further cases (C1 to C3) were raised against the plan afterwards and
are fixed in the specification. No requirement was eased to close any of
them.

A row is covered when the test that it names exercises the failing case and
passed in the run given. It is open when no test does, and the status then
gives the reason. The runs named are the following:

* Run 049, the whole sign-off run of both levels that recorded the figures
  of release 1.1 (commit ``163070a``), in which both levels ended in
  SIGNOFF PASS. It ran every testbench run (``+test=NAME``) on the RTL and
  on the synthesized and routed netlists of both levels, the project's
  checks of the routed layouts and the hand-off views.
* ``make model`` on commit ``0364148``, which ran both protocol models and
  their negative controls with the results of
  *Snoop-invalidate responder: protocol models*, section 4. The models are
  unchanged since.

The table gives each failing case with its severity, its fix, the test that
covers it and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
     - Status
   * - R1
     - A translation update to the entry that a TKILL hits arrives just after
       the TKILL's pending-table match and is written before its write-back.
       The write-back then clears the new translation, and a later TKILL of
       the new page misses.
     - serious
     - The reconcile edge is the one ordering point. An update before it is
       merged into the lookup, and one at or after it is written after the
       write-back, which takes the write port first (interface
       specification, sections 6.2 and 6.3). The first fix, which dropped
       the write-back, failed in case C1.
     - ``+test=collide``, an update that replaces the entry the kill hits at
       every edge from 3 before to 15 after acceptance, followed by pushes
       of the pages involved. Pipeline model, cover point (a).
     - covered, run 049 and ``make model``
   * - R2
     - The update that gave a TKILL its hit still waits for the write port
       when the write-back clears the entry. It is written afterwards, and
       the killed translation is valid again.
     - serious
     - The write-back retires every older pending update to its set and way
       and returns their credits (interface specification, section 6.3).
     - ``+test=collide``, a kill that hits through a pending update while
       eight earlier write-backs hold the way-0 port, with the update at
       every edge from 10 before to 4 after that kill. The testbench waits
       for all 32 credits between cases. Messages model, fault 1.
     - covered, run 049 and ``make model``
   * - R3
     - One youngest-match rule over all pending updates lets a younger line
       update in the same page hide a pending translation update, and an
       update to one way hide one to the other. The TKILL misses and the
       translation stays valid.
     - serious
     - Each way takes its own youngest pending update, or the previous
       write, and the command is compared with both merged words. Line
       updates take no part (interface specification, section 6.2).
     - ``+test=collide``, updates to both ways and to a line of the page on
       three consecutive edges, the first at every edge from 5 before to 1
       after the kill, with and without write-backs on both ways ahead of
       it. Pipeline model.
     - covered, run 049 and ``make model``
   * - R4
     - Probes to one line each wait for the write-back before them, so the
       slice reads every five cycles and 1000 such commands take about 5000
       cycles against 2000.
     - moderate
     - Reads and write-backs alternate on the macro port, and a probe takes
       the written word of an older probe to its set. Line writes still wait
       (interface specification, section 7).
     - ``+test=shared``, whose second half is a stream to one line and then
       to the eight lines of its set (``shared_line_cycles_per_kcmd``).
       ``+test=collide`` checks the forwarded words with probes to one line
       set at every spacing from 1 to 6. Pipeline model, cover point (b).
     - covered, run 049 and ``make model``, with 2000 cycles for 1000
       commands. Only 16 of the 501 timed commands write back, so the
       forwarding of a write-back in every probe is checked for its
       results, not its rate.
   * - R5
     - With a toggle handshake, a reset of one domain alone leaves the two
       sides out of step. After a link reset the last write is repeated, and
       after an AHB reset each transfer returns the data of the one before.
     - serious
     - A four-phase request and acknowledge, reset to zero on both sides.
       The AHB side starts only on a zero acknowledge and ends a transfer
       with ERROR while the link domain is busy
       (*Snoop-invalidate responder: specification*, section 6.2).
     - ``+test=link_reset`` and ``+test=ahb_reset``. At seed 1, two of the
       four link resets in mid-traffic and five of the six AHB resets fall
       after an odd number of transfers. An AHB transfer starts in the first
       ``hclk`` cycle after each release, and the registers are read back
       afterwards.
     - covered, run 049
   * - R6
     - The link reset falls while ``cmd_valid`` is high, and the registered
       ``cmd_ready`` still reads 1 at the next edge. The command is taken as
       the intake clears and is never acknowledged.
     - serious
     - The reset synchronizer's output, asserted without waiting for an
       edge, forces ``cmd_ready``, ``ack_valid`` and ``upd_credit`` low
       (interface specification, section 9).
     - ``+test=link_reset``, which fails on any handshake at a ``clk`` edge
       with ``rst_n`` low. At seed 1, two of its four resets fall while
       ``cmd_ready`` is high and a command is presented at the next edge.
       The same run asserts both resets in shift mode between edges and
       checks the outputs at once. The four-state reset test
       (``make xprop``) shows only that the outputs are known after reset.
     - covered, run 049
   * - R7
     - The fabric's M6 band covered only the slices and channels, and the
       top region's 89.6 um macro column pushed top nets onto M6 at band
       heights. A fabric track at y = 59 um could not cross the die.
     - serious
     - The band runs over the whole die. The west pins lie outside it, and
       top nets pass the macro column on M4, or on M6 outside the band
       (*Snoop-invalidate responder: floorplan*, section 7).
     - Floorplan check of both routed layouts (``make check-routed``):
       ``band_m6_free`` over the whole die and ``pins_outside_bands``. For
       the top's LEF view, a count by hand of its M6 obstructions that
       overlap the band.
     - covered for both layouts and the top's LEF view, run 049 (0 M6
       shapes and 0 M6 obstructions in the band,
       *Snoop-invalidate responder: integration notes*, section 8).
   * - R8
     - Budgets taken from slice 3's context see tie constants on the
       feedthrough lanes, so 336 of the 408 bus inputs get no arrival, and a
       slow feedthrough shows only in flat timing.
     - moderate
     - Each lane takes its setup budget from the place where it carries live
       data, and each feedthrough pair is bounded to its share of the far
       path, 150 ps from pin to pin
       (*Snoop-invalidate responder: budgets*, sections 4 and 5). The
       plan's 85 ps covered little more than a buffered feedthrough, which
       takes 80 to 90 ps after global routing, so the share was widened to
       leave room for the routed wires.
     - Sign-off timing of the slice against its per-lane budgets and
       feedthrough bounds, and flat timing of both routed levels per slice
       and bus (``make flat-timing``)
     - covered, run 049. The slice meets setup by 12.3 ps at SS, its worst
       end being a command feedthrough, and every bus to and from every
       slice has at least 200 ps of flat setup slack
       (*Snoop-invalidate responder: bus plan*, section 6).
   * - R9
     - A single column of four way macros puts two of them under the M6-free
       band. Feeding them on M5 drops about 6.4% against the slice share of
       0.75%.
     - serious
     - Each column is split into a north and a south pair with the gap under
       the band, and the M5 strap width is derived from the share
       (*Snoop-invalidate responder: floorplan*, section 8.2).
     - Static IR drop of the slice in its sign-off, at the stated 2.0 mW per
       way and the workload's activity
     - covered, run 049, with 0.58 % on VDD and 0.60 % on VSS. An
       estimate, because the ways' power is the stated one.
   * - C1
     - Under the first fix of R1, the older update that gave a TKILL its hit
       drains to the macro between the match and the write-back. It counts
       as a younger write and cancels the write-back, and the killed
       translation stays valid.
     - serious
     - The pending table is matched in the reconcile cycle, and the
       write-back goes at the edge after the reconcile edge ahead of any
       update. Only updates ordered after the kill are written after it
       (interface specification, sections 6.2 and 6.3).
     - ``+test=collide``, the kill and update case of R1 at every offset.
       Pipeline model, cover point (a) and fault 1.
     - covered, run 049 and ``make model``
   * - C2
     - Slice reads at edges 6, 8 and 10 met an older probe's write-back at
       edge 10 on the same port. Moving the write-back to free the port broke
       the forwarding to the probes behind it.
     - serious
     - Fixed read and write slots alternate on the port, the write-back is at
       edge 11, and a probe forwards from the two probes read before it
       (interface specification, section 7, and
       *Snoop-invalidate responder: specification*, section 3).
     - ``+test=collide``, three probes to one line two edges apart and two
       kills four edges apart. ``+test=shared`` with its one-line stream.
       Pipeline model, faults 2 and 3.
     - covered, run 049 and ``make model``
   * - C3
     - A pending-table match one edge before the reconcile gave each command
       two ordering points, so a translation update and a line update in
       that cycle could fall on different sides of the command in the two
       copies.
     - serious
     - One ordering point, the reconcile edge, for both copies (interface
       specification, section 6.2).
     - ``+test=collide``, a translation and a line update of one page on
       consecutive edges at every offset from 3 before to 15 after the
       kill, and while the kill is held or stalled. Pipeline model, fault 4.
     - covered, run 049 and ``make model``

2 Engineering change 1
======================

The plan of engineering change 1 (interface specification, section 11) was
reviewed against the interface document, the slice pipeline, the spare
clusters and the frozen-layout check before the change was made. The
review showed five faults (R10 to R14), each fixed in the plan. Three
further risks of the change (E1 to E3) are listed with the test that
covers them. The runs named are run 051, the whole sign-off of both ECO
configurations that recorded the figures of release 1.2, run 053, the
release run from a fresh clone, and run 062, the whole sign-off of both
levels of the current RTL, whose bench holds ``+test=change_1`` with the
change's tests in it (``runs/``).

The table gives each case with its severity, its fix, the test that covers
it and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
     - Status
   * - R10
     - A scrub condition taken from the hit select at edge 9 adds a way
       compare built from spares up to 13 um away behind the eight tag
       compares, where the slice has 12.3 ps of setup. The logged way reads
       0 when no way has an error, so every clean hit in way 0 would write.
     - serious
     - The scrub is computed from the registered hit, hit way, error way and
       error flags in the cycle after the compare, and needs a logged
       corrected error. It joins the write-back enable and the forwarding
       select.
     - ``+test=scrub_clean``, clean hits in way 0 that must write nothing.
       The slack of the forwarding select before and after the patch, in
       the ECO stage's report.
     - covered, run 051. The forwarding select keeps 86.9 ps of setup at
       SS (302.8 ps before), and the slice's worst setup stays 12.3 ps.
   * - R11
     - Two builds of release 1.1 from one commit write different GDS
       headers, so a digest cannot show that the rebuilt base is release
       1.1.
     - serious
     - A layout XOR of each level's rebuilt GDS against a build of
       ``163070a`` in a fresh clone, with the base sign-off figures equal to
       run 050's.
     - ``make eco-base-xor``
     - covered by the layout XOR, run 051: no difference at either level.
       The base figures against run 050's: equal to the last printed
       digit at both levels, run 053, whose layout XOR of the rebuilt base
       also found no difference at either level
   * - R12
     - An edit in place to the bench, a model, a check script or a base
       sign-off configuration would pass a diff limited to RTL, constraints,
       flow and tools. The spare check fails a used spare, so counting used
       spares would mean editing it.
     - serious
     - The diff from ``163070a`` touches only the ECO's files, the
       documents and the run records, and the ECO'd levels have a spare
       check of their own that reads the patch's list of used spares. The
       base spare check runs unchanged on the base.
     - ``make eco-base-diff`` and ``make eco-check-spares``, both seen to
       fail on bad inputs
     - covered, run 051
   * - R13
     - A spare flop beside the correction registers joins the correction
       stage's gated clock, loads only at correction edges and holds the
       wrong probe's value. It has no reset and only QN, and a new chain
       member changes the chains of all four slices.
     - serious
     - The change needs no flop. If one is ever needed, it is clocked like
       the stage whose value it holds, ``clock_tree`` stays kept with that
       flop excepted by name, and the scan description changes with the
       chain.
     - The frozen check's ``clock_tree`` item in both ECO configurations
     - covered, run 051, with no cell added and no exception
   * - R14
     - Fill closes every free stretch of the rows after routing, so a new
       cell removes fill, and a frozen placement that keeps every start cell
       fails.
     - moderate
     - A placement ECO, only as the fallback, keeps ``placement`` with the
       removed fill excepted by pattern and reason and drops
       ``base_layers``.
     - Only if the fallback is taken
     - not needed: both levels were patched from spares alone
   * - E1
     - A probe one or two read cycles behind a scrub reads the stale word
       from the macro and reports the corrected error again.
     - moderate
     - The scrub joins the forwarding select, so the probe behind takes the
       scrubbed word and reports no error for that way.
     - ``+test=scrub_push`` within ``+test=change_1``, probes of a line with
       a single error at gaps of one, two and more read cycles, in every
       slice
     - covered, run 062: the sign-off bench at RTL and on both netlists of
       both levels
   * - E2
     - A line update of the same set right after a scrub is overwritten by
       the scrub's write-back.
     - moderate
     - Write-backs keep probe order, so the later update is written last.
     - ``+test=scrub_update`` within ``+test=change_1``, an update of the
       same way and of another way at each offset after the scrubbing push
     - covered, run 062: the sign-off bench at RTL and on both netlists of
       both levels
   * - E3
     - The router, rerouting the touched nets, draws M6 in the reserved
       fabric band.
     - moderate
     - The ECO routes with the routing obstructions of the floorplan, which
       hold both M6 bands.
     - ``make eco-check-routed`` (``band_m6_free``) on both patched layouts
     - covered, run 051


3 Release 1.3
=============

The plan of release 1.3 (*Snoop-invalidate responder: specification*,
section 10) was reviewed against the release 1.2 RTL, the patch of
engineering change 1 and runs 051 to 054 before any change was made. The
review showed five faults (R15 to R19), each fixed in the plan. Three of
them (R15 to R17) bind the recovery of the second step, whose record is
run 059. Run 056 gives what their tests showed on a trial of the
recovery's levers, which stays in the history at ``cb14d3e``. The runs named are run 055 and run 057,
the base and its power breakdown, and run 056, the trial (``runs/``).

The table gives each case with its severity, its fix, the test that covers
it and its status.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
     - Status
   * - R15
     - The slice ORs its credit into the response launch register every
       cycle, with or without a valid response, and the top counts a credit
       without valid. Holding every field but valid while valid is low
       drops the initial credits after each link reset, so ``cmd_ready``
       never rises, and a held 1 in a station is counted every idle cycle.
     - serious
     - Credit is a control bit that loads every cycle, like valid, in the
       slice's launch register, the stations and the top's response
       register.
     - ``+test=link_reset`` and ``+test=credits`` of the locked bench, and
       held-register assertions that valid and credit are never held
     - closed, run 059: ``link_reset`` and ``credits`` pass in the
       sign-off's bench at RTL and at gate level, and the held-register
       checks of valid and credit in the slice's launch register, both
       stations and the response register hold at every edge on five bench
       runs, at RTL and on both routed netlists. Each check fired on a fault
       of its enable (``tests/faults``), for example ``slice_response_credit
       ... held 0, reference 1``
   * - R16
     - With the compare-stage registers gated to probes, a line write
       behind a scrubbing probe takes the probe's hit, error and way, and
       goes to the probe's way in its state, or is dropped.
     - serious
     - The compare-stage registers load for every item in the stage. Only
       the raw and correction registers skip line writes, as in release
       1.2.
     - ``+test=scrub_update`` of the locked bench, and the held-register
       assertions
     - closed, run 059: the compare-stage registers load for every item,
       ``scrub_update`` passes at RTL and at gate level, and the two
       held-register checks of the edge-9 registers, for probes and for line
       writes, pass at RTL and on the slice's netlist. Gating the stage to
       probes made ``compare_line_write_registers`` fire (held 00000,
       reference 00001)
   * - R17
     - A clock gate on the credit counters takes its enable from the order
       head, on the top's worst path, and saves little, since each counter
       loads on about 44 % of cycles at ``spread``.
     - serious
     - The credit counters stay ungated. The order head's fanout is cut
       for the credit path, and judged with the gates in place.
     - The credit path's slack at SS in the base's record and in the
       recovery's
     - covered, runs 057 and 059: the order head no longer reaches the
       counters, which stay ungated, and their worst setup path reads
       +231.4 ps at SS by the layout tool in the recovery (+209.0 ps in the
       base, +58.0 ps in release 1.2)
   * - R18
     - A cut of 15 % fixed before any breakdown may rest on no lever,
       because release 1.2 already gates most flops and threshold swaps
       reach only the SLVT cells.
     - serious
     - The breakdown and the census of ungated flops come first, on the new
       base, and the target is set from what they show is reachable, with
       the figure that each lever must remove.
     - ``make power-breakdown`` on the base, and the recovery plan with its
       reachable saving (specification, section 10)
     - covered, runs 055 and 057: breakdown and census on the base, and
       the reachable saving of each lever in the plan. The target is set
       with the recovery
   * - R19
     - The slice's power is taken in slice 0's context, which carries three
       live feedthrough lanes each way, and the top counts it four times,
       so the bus lever's saving would show about twice over.
     - serious
     - The slice's power is taken in each of its four contexts, the block's
       as the top's own logic plus the four contexts.
     - ``make power-breakdown``, section 2 of its report, and its bus
       lanes section
     - covered, run 057: the slice's logic takes 1.27 to 1.36 mW over its four
       contexts at ``spread`` on the base


4 Release 1.3, step 2
=====================

The architecture plan's recovery (section 11) was reviewed against the
trial (run 056) and the base (run 057) before the levers went into
``rtl/``. The review showed five more faults (R20 to R24). The table gives
each with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 20 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test
     - Status
   * - R20
     - The base's top tree of BUFx12f alone may be a choice the base must
       keep, so a target that counts the trial's smaller tree may not be
       reachable by the levers, and the bus lever was counted at its clock
       pins rather than at its duty.
     - serious
     - The tree's cause is found first and both trees are built to a
       plan. The goals of the architecture plan (9.45, 5.10 and 1.15 mW
       at ``spread``, 7.9 mW at ``shared``, 6.2 mW at ``latency``) are
       checked, and each lever is given at its measured duty.
     - the tree record and ``make power-breakdown`` with its goals
     - covered, run 059: the builder's leaf slew aim of 33.1 ps, the
       libraries' pace, took BUFx12f alone; the planned top tree takes
       1.205 mW against 1.890 mW, and all eight goals are met (block
       8.734 mW at ``spread``)
   * - R21
     - The top's sign-off power figure counts slice 0 four times and each
       macro twice, and misses the slice reports; an own check on it would
       re-judge the sign-off command's figure.
     - serious
     - The sign-off command's power figures are recorded beside the
       breakdown's and not judged by an own check. A top figure without
       the four slice reports is not a measurement.
     - the breakdown's sign-off section and the release record
     - covered, run 059: the figures stand beside the breakdown's in its
       section 9, and only the breakdown's goals are judged
   * - R22
     - Gating the AHB write data and the scratch register broke hold in
       shift mode, where one test clock drives two trees of different
       insertion delay.
     - serious
     - Those registers, and with them the rest of the register access,
       stay ungated. Hold is met at SS and FF in both modes at each level
       and flat.
     - sign-off at both levels and ``make flat-timing`` in both modes
     - covered, run 059: flat hold between registers +37.6 ps at SS and
       +9.7 ps at FF in both modes
   * - R23
     - A station's gate is opened by a valid bit that crossed up to three
       slices; a gate is clocked earlier than its flops and has its own
       setup, and the bus plan stopped counting paths that end at a gate.
     - serious
     - One setup margin of 30 ps at SS for every gate enable, whatever its
       source. The bus plan lists every gate that a bus reaches, per slice.
       The response valid bit's budget takes 60 ps more outside.
     - ``make flat-timing`` (gate enables) and ``make bus-plan``
     - covered, run 059: the top's gates keep 120.4 ps and the slices'
       53.8 ps at SS; the check was seen to fail with a margin of 100 ps
       (run 058)
   * - R24
     - About a quarter of the ``spread`` run is reset, sweep, fill and
       drain, where every new gate is shut, so part of the saving is idle
       saving.
     - moderate
     - The breakdown gives the logic over the throughput window (first to
       1001st acceptance) for the base and the recovery beside the whole
       run. The goals stay on the whole run.
     - ``make power-breakdown``, section 8 of its report
     - covered, run 059: the block saves 2.700 mW in the window and
       2.719 mW over the whole run

