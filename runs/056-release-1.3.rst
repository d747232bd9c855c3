.. ===========================================================================
.. 056-release-1.3.rst : power levers and the release run of release 1.3
.. ===========================================================================

=====================================================
Run 056: release 1.3, power levers and release run
=====================================================

The levers of this run were made in ``rtl/`` and then taken out again
(``0a1f87f``), since the plan makes release 1.3 in two steps and the
recovery's target follows the base's breakdown. The run stands as a trial
of the recovery, kept in the history at ``cb14d3e``, and its figures are
the reachable saving of the specification, section 10.1. Where this
record says release 1.3 below, it means that trial.

1 Changes
=========

Release 1.3 takes the levers that the breakdown of run 055 ranked, at
unchanged function, clocks, bench, macro powers, scan, spares and decap.
Each RTL change names the figure of run 055 that calls for it.

========================================= =========================================================
Change                                    Registers and reason
========================================= =========================================================
buses (``4034c1a``)                       fields of the command and response stations, the top's
                                          response register and the slice's input and launch
                                          registers hold while valid is low, each lane behind its
                                          own gate opened by the registered valid bit; valid and
                                          credit load every cycle (review R15)
clock (``a9cfd67``, ``54747e8``)          gates on the probe queue pointers and occupancy, the
                                          sweep counter, the pending table's sequence numbers,
                                          the register block's read data, error log and scratch,
                                          and the AHB slave's address, write and read data
credit-count path (``46990ce``)           a line grant is charged to its slice's counter one edge
                                          later, from the registered grant, so the order head no
                                          longer reaches the counters
channel spare clusters (``544bbef``)      a full cluster beside each reset station in channels 0
                                          to 3, and the spare check judges every register
top equivalence (``0d2de81``)             ``make equiv-snoop_top`` proves the routed top, with
                                          slice 0's scan inputs left open in both designs
========================================= =========================================================

On the final top the counters' worst setup path reads +290.6 ps at SS by
the layout tool, from the reconcile stage's fence register, against
+58.0 ps in release 1.2 and +148.7 ps on release 1.0's order-head path.

The threshold and size recovery of the layout tool was tried on the slice
in run 055 and saved 0.004 mW, so it was not taken. The credit counters
stay ungated (review R17).

2 Layout faults met on the way
==============================

Three faults stopped the top's flow after the levers, and each was traced
to its cause.

- ``scan_out[4]`` missed setup by 3.8 ps in function mode. The path starts
  at the AHB domain's lockup latch on the falling edge of ``hclk`` and
  crosses all four slices' chain 4 feedthroughs, whose view arcs grew from
  53-60 ps (release 1.1) to 73-86 ps, because the slice's input buffer of
  chain 4 now sits 12.6 um from its pin beside the new lane gates, and the
  view lumps that wire onto the pin. Taking the AHB gates out (a trial
  build) left the path at -2.6 ps, so they were kept. A tighter bound on
  the slice's chain 4 feedthrough (80 ps) failed the slice by 6.6 ps, and
  placing every feedthrough's last buffer beside its output pin left the
  arc unchanged and cost the slice 21 ps, so both were dropped.
  ``scan_out[4]`` now takes 310 ps outside, as the other chain outputs
  and the sign-off configuration's port entry for scan outputs do, in
  place of a quarter of the AHB period. A setup false path, as for chains
  0 to 3, was tried first, and moved the layout into the next fault.
- The router left 12 to 14 markers where each clock trunk meets its
  slice's ``clk`` pin (cut short and spacing on V4 inside the slice). The
  slice's LEF had joined 30 um of the slice's own clock wire to the pin,
  so the router aimed at its middle and jogged onto it through V4, which
  the LEF closes over the whole slice. A via inside the pin
  (``-via_in_pin_bottom_layer M5``) did not help. The LEF now joins only
  the first 0.5 um of a pin's own wire, and the rest stays an obstruction.
  The top then routed with no marker.
- Shift-mode hold fell to -128.8 ps at SS after detailed routing, on
  paths from the AHB write data to the scratch register, which cross from
  ``hclk`` to ``clk`` in shift mode, where both ports carry the test clock.
  The top's ECO stage repaired it in one round (+49.1 ps at SS, +14.6 ps at
  FF, 712 cells changed, 0 router violations). The final top, rebuilt
  after the pending-table change below, met shift hold after routing and
  needed no ECO round.
- The sign-off command's ``rtl`` check of the top stopped with an error:
  its RTL model read the pending table's sequence numbers, one array
  written on the 32 entries' gated clocks, as a memory that it could not
  map. Each entry now keeps its sequence number in a register of its own
  (``cc49f21``), and the check passes.

The bus plan report also failed on the held command fields, because the
lane's valid bit now reaches a clock gate as well as its register. Paths
that end at a clock gate are no longer taken as a lane's register.

3 Power
=======

``make power-breakdown`` on the release databases gives the block's power
below (mW), with macros at their stated figures. The generated report is
``056-breakdown.rst``.

============ ============= ============= ================== ================
Workload     Logic, base   Logic, 1.3    Change             Block total, 1.3
============ ============= ============= ================== ================
spread       11.098        9.216         -1.882 (-17.0 %)   80.716
shared       9.493         7.422         -2.071 (-21.8 %)   78.922
latency      7.833         5.711         -2.122 (-27.1 %)   77.211
============ ============= ============= ================== ================

The target of 9.9 mW at ``spread`` is met (``make power-target``). By
unit at ``spread`` the buses lever took the stations from 0.467 to
0.152 mW, the top's response register from 0.093 to 0.042 mW and the
slices' input and launch registers from 0.490 to 0.190 mW, 0.666 mW in
all. The clock lever took the queues from 0.561 to 0.413 mW, the
register block and AHB slave from 0.143 to 0.021 mW, the slices' clock
trees from 2.039 to 1.570 mW and the top's from 1.638 to 1.424 mW. The flops clocked every cycle fell
from 218 to 34 in the slice and from 2,233 to 1,385 at the top.

The sign-off command's power check, which counts the macros at their
Liberty power and the stated figure together, gave 35.49 mW for the slice
(35.73 mW in the base) and 25.87 mW for the top's own logic and register
files (26.77 mW in the base). The top's figure leaves the slices out in
this run, because the top's run could not tie the slice's GDS to a run of
its own (section 4).

4 Sign-off
==========

The whole sign-off ran with ``--record``, because the sign-off command
refuses ``--release`` together with ``--record`` and release 1.3's figures
had to be recorded first ("SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own").

The slice's whole run was made in a fresh clone of ``d837eee`` with an
empty ``build/``, by ``make signoff SIGNOFF_FLAGS=--record``, and ended in
SIGNOFF PASS in 19 minutes. Its figures are recorded in
``runs/signoff.csv``. The pending-table change of ``cc49f21`` touches only
the top, and the slice rebuilt from it is the same to the byte.

.. code-block:: text

   SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.011726 hold_slack_ns=0.008967 ir_drop_pct=0.5947 power_mw=35.489
   mutants_percent=96.67 control_mutants_percent=90.0 lines_percent=100 branches_percent=100

The top's whole run was made on ``cc49f21`` in the working build, with
the slice's report of the clean clone copied beside it, and ended in
SIGNOFF FAIL after 68 minutes, with 27 groups passing.

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 3437 s
     fail rules/Lef58EolKeepOut/M4: 3734 ... _05782_ and inst:u_slice3 at 408.952 4.512 um ...
   FAIL  levels       0 of 1 items passed, 0 s
     fail snoop_slice: no run of its own has judged this GDS
   SIGNOFF FAIL snoop_top (not signed off): 27 passed; failed: routing, levels
   setup_slack_ns=0.069678 hold_slack_ns=0.001187 ir_drop_pct=1.145 power_mw=25.866
   mutants_percent=100 control_mutants_percent=100 lines_percent=100 branches_percent=100

The routing markers come from the LEF change of section 2, which left
every pin with only 0.5 um of its own wire: the rest of the wire, now an
obstruction, meets the pin end and breaks the end-of-line rule where the
top's wires reach the slice's side pins. The router's own checker had
found none. Commit ``4525c76`` clips the clk pin alone and gives every
other pin its whole wire again, as before. The levels failure is an
artifact of the copy: the working build's slice GDS equals the clean
clone's in content but not in its header, and no slice run had judged it.
A ``make signoff`` call builds and judges both in one build.

The fixed top was rebuilt in the clean clone (``4525c76``) and the groups
that the fix and the rebuild can move were run on it alone:

============================ ==========================================================
Check on ``15ec04f``         Result
============================ ==========================================================
top layout                   0 router violations, setup +85.7 ps at SS, hold +10.9 ps
                             at FF after one ECO round (layout tool)
``slack``                    PASS, 42 of 42 items
``electrical``               PASS, 13 of 13
``clocks``                   PASS, 13 of 13
``sdc``                      PASS, 21 of 21
``lvs``                      PASS, 7 of 7
``routing``                  PASS, 6 of 6, no marker at the slice pins
``levels``                   FAIL: the slice's run predates ``cc49f21``, whose file
                             the slice's bench also reads
``goals``                    not judged: a partial run measures no bench figure
floorplan, bands, chains     pass
spare clusters               pass, worst reach 14.5 um, 2.03 % of cell area
SLVT share                   4.4 % slice, 1.9 % top
flat timing                  pass, +36.9 ps setup at SS and +9.7 ps hold at FF
                             between registers
slice views against flat     pass, at most 6.6 ps at SS and 4.2 ps at FF
routed top equal to RTL      equivalent
scan shift                   pass, 10 chains
power target                 pass, 9.177 mW of block logic at ``spread``
============================ ==========================================================

Before the ECO hold target, the same groups found hold at FF in shift mode
0.4 ps short at one endpoint (``upd_data[21]`` into a pending entry),
where the layout tool read +0.4 ps.

The project's own checks ran on the working build of ``cc49f21``, where
each passed: bus latency, four-state reset, held-register assertions (24,
all exercised), SLVT share (4.4 % slice, 4.0 % top), floorplan, bands and
chains, spare clusters (worst reach 12.8 um at both levels, every register
counted), flat timing (+36.9 ps setup at SS and +1.1 ps hold at FF between
registers), scan shift through all 10 chains, slice views against flat
timing (7.3 ps at SS, 4.7 ps at FF), power target (9.216 mW), equivalence
of both routed levels with the RTL, hand-off views and the bus plan. CI
of ``f175c15`` ended ``25 passed, 0 failed`` in 21 minutes, and CI of
``8f46f02`` ended the same way.

5 Not checked
=============

The top's whole run on the final commit (``4525c76``) and the release bars
were not run, and release 1.3 is not signed off. The fixed top was judged
only by the groups named in section 4. The sign-off command's power of the
whole block, with the slices counted, was not taken in this run. The
macros' typical-only views make every figure that holds them an estimate.
