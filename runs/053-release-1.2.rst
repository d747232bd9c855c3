.. ===========================================================================
.. 053-release-1.2.rst : clean-checkout sign-off of release 1.2
.. ===========================================================================

=================================================
Run 053: clean-checkout sign-off of release 1.2
=================================================

1 Purpose
=========

This run is release 1.2's clean-checkout sign-off: ``make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``b392bbf`` with an
empty ``build/``, in one uninterrupted call, with nothing else running on
the machine. The call rebuilds release 1.1 to GDS and signs it off at both
levels under the release bars, with the own checks, views, bus plan and
cell count of the base, then applies both ECOs of engineering change 1 and
signs off both ECO configurations under the release bars, with the own
checks, views and bus plan of the patched levels and the check of the diff
from ``163070a``. The check that the new bench tests fail on release 1.1's
RTL is not part of ``make signoff``; CI runs it (run 052, on
``b392bbf``). Commit ``b392bbf`` holds the figures that run 051 recorded.
Run 052, the first try, was stopped before its end and is not a release
run.

2 Sequence
==========

The call was started at 15:40:10 and ran to its end in one call, exit
status 0, at 20:35:27. The step times below are read from the sign-off
command's report times and the layouts' file times.

=========================================== ================ ==========
Step                                        Wall time        Result
=========================================== ================ ==========
synthesis and layout of both levels to GDS  11 min           built
base slice sign-off, release bars           23 min           PASS
base top sign-off, release bars             99 min           PASS
base own checks, views, bus plan, cells     10 min           pass
slice ECO stage, patched sources            under 1 min      built
slice ECO sign-off, release bars            21 min           PASS
top ECO stage                               4 min            built
top ECO sign-off, release bars              114 min          PASS
ECO own checks, views, bus plan, base diff  12 min           pass
whole call                                  4 h 55 min       exit 0
=========================================== ================ ==========

Memory: the largest process took 7.7 GB (7,670,952 kB, the maximum
resident set size that ``/usr/bin/time -v`` reports), and the machine's
memory in use peaked at 12.6 GB (12,630 MB by ``free -m``), sampled every
10 s.

The layouts built in 11 minutes because the layout and synthesis steps
reuse results whose inputs' content is unchanged; the sign-off runs
themselves start from nothing. The top's two sign-off runs took 99 and
114 minutes against 54 for the base top in run 050. The routing group
(4606 s here, most of it in four tiles of 10 to 27 minutes each) and the DRC windows take
most of it, and the slice's run also took 23 minutes against 13 in run 050.
The design and its figures are those of run 050, so the time is the
sign-off run's or the machine's; the cause was not examined.

3 Check lines
=============

The base slice's run, whose record check compared its 20 figures with
``runs/signoff.csv`` (release 1.1's rows of run 049 and 050):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 258 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  mutants      2 of 2 items passed, 1363 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base top's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2429 s
   PASS  routing      6 of 6 items passed, 4606 s
   PASS  ir           2 of 2 items passed, 5032 s
   PASS  drc          3 of 3 items passed, 5879 s
   PASS  mutants      2 of 2 items passed, 5923 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of the base:

.. code-block:: text

   BUS LATENCY PASS
   XPROP PASS
   PASS  slvt_share  5.9 % of 12517 cells (at most 28 %) in build/snoop_slice/layout/final.def
   PASS  slvt_share  1.6 % of 36536 cells (at most 28 %) in build/snoop_top/layout/final.def
   check_floorplan snoop_slice: all passed            (and snoop_top)
   PASS  check_spares           snoop_slice, 0 failed
   PASS  check_spares           snoop_top, 0 failed
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS                                   (slice, then top)
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   STANDALONE SDC PASS for snoop_slice in mode func  (and three more)
   BUS PLAN PASS: build/bus_plan/bus_table.rst
   Logic cells of the whole block: 83762, against the estimate of about 102000 (82 %).

The slice ECO configuration's run, whose record check compared its 20
figures with the ``snoop_slice_eco`` rows of run 051:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 1186 s
   PASS  drc          3 of 3 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1281 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS snoop_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top ECO configuration's run, whose record check compared its 19
figures with the ``snoop_top_eco`` rows of run 051:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 297 s
   PASS  rtl          6 of 6 items passed, 310 s
   PASS  slack        42 of 42 items passed, 341 s
   PASS  routing      6 of 6 items passed, 5157 s
   PASS  ir           2 of 2 items passed, 5391 s
   PASS  gatesim      24 of 24 items passed, 5813 s
   PASS  drc          3 of 3 items passed, 6690 s
   PASS  mutants      2 of 2 items passed, 6840 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS snoop_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of the patched levels:

.. code-block:: text

   BUS LATENCY PASS
   XPROP PASS
   PASS  slvt_share  5.9 % of 12517 cells (at most 28 %) in build/eco/snoop_slice/layout/final.def
   PASS  slvt_share  1.6 % of 36536 cells (at most 28 %) in build/eco/snoop_top/layout/final.def
   check_floorplan snoop_slice: all passed            (and snoop_top)
   PASS  other_cells            32291 compared, 0 with another master, place or orientation, 0 added, 0 removed
   PASS  tie_cuts               20 inputs cut in 2 clusters (011: 8, 014: 12), 0 clusters differing from the patch
   INFO  spare_share_left       1.771% (38.8 of 2191.8 um2 of standard cells), 29 of 31 clusters untouched
   PASS  check_spares_eco       snoop_slice, 0 failed
   PASS  other_cells            159137 compared, 0 with another master, place or orientation, 0 added, 0 removed
   PASS  tie_cuts               4 inputs cut in 1 clusters (070: 4), 0 clusters differing from the patch
   INFO  spare_share_left       1.938% (101.1 of 5217.0 um2 of standard cells), 78 of 79 clusters untouched
   PASS  check_spares_eco       snoop_top, 0 failed
   FLAT TIMING PASS in mode func
   FLAT TIMING PASS in mode shift
   SCAN SHIFT PASS                                   (slice, then top)
   VIEW CHECK PASS: no slice input reads hold more than 8 ps better by the view
   STANDALONE SDC PASS for snoop_slice in mode func  (and three more)
   BUS PLAN PASS: build/eco/bus_plan/bus_table.rst
   BASE DIFF PASS: 24 files differ from 163070a, all ECO files

4 Figures
=========

The base's figures equal run 050's to the last digit that the sign-off
command prints, and the ECO configurations' equal run 051's:

====================== ============== ============== ============== ==============
Figure                 base slice     base top       slice ECO      top ECO
====================== ============== ============== ============== ==============
setup, ps              +12.258        +57.997        +12.257        +57.997
hold, ps               +10.733        +14.003        +10.661        +14.003
power, mW              35.647         169.524        35.647         169.526
cell area, um2         2,191.8        5,217.0        2,191.8        5,217.0
wire length, um        138,657        210,904        138,770        210,907
synthesized cells      9,297          21,640         9,286          21,521
timed endpoints        14,492         24,517         14,492         24,517
====================== ============== ============== ============== ==============

The frozen check of the patched levels: slice 0 cells added, removed, resized and moved, 65 nets rerouted; top 0, 0, 0, 0 and 8 nets rerouted, as in run 051.

5 Probe: the patched slice against the patched RTL
==================================================

The sign-off command's ``rtl`` group of the slice, base and patched,
passes with the note that it is not a full proof: 483 of 10,352 compare
points, the correction stage's error registers among them
(``u_tag_pipe.error_corrected_q``, ``u_tag_pipe.error_syndrome_q``), rest
on 20,000 random cycles. The project's own equivalence target proves the
routed base slice equal to release 1.1's RTL in full (``make
equiv-snoop_slice``), but has no target for the patched slice. As a probe
outside make, its command was run with the patched routed netlist
(``build/eco/snoop_slice/layout/final.v``), the patched synthesis stages
and the patched RTL under ``build/eco/src``. The equivalence tool found
them equivalent, with its certificate checked, scan_en held at 0 and the
registers matched freely after a reset of four cycles; the 8 way macros
were compared at their pins. The same command with release 1.1's routed
slice in place of the patched one found them not equivalent, as it must,
first at the write enable of way 0's macro
(``u_tag_pipe.g_way[0].u_sram.u_macro.we_in``), with exit status 1. Both probes ran on the build of run 051, whose
patched databases are built from the same content as this run's.

So the patched routed slice is proven equal to the patched RTL in full.
The probe is not a make target, since the equivalence target's script
lies in the files frozen at ``163070a``; the patched top has no such probe
(its base has none either).

6 Layout XOR
============

After the call, ``make eco-base-xor`` compared this clone's rebuilt base
with the build of ``163070a`` in a fresh clone that run 051 used, and
found no difference at either level:

.. code-block:: text

   time 33.3 s, largest resident size 335 MB, tiles of 40 um on 4 threads
   GDS XOR PASS: no difference on 37 layers                (slice)
   time 215.8 s, largest resident size 950 MB, tiles of 40 um on 4 threads
   GDS XOR PASS: no difference on 48 layers                (top)

The diff check counts 24 files at ``b392bbf``; run 051 counted 26 on its
working tree, which held two run records that ``b392bbf`` does not.

7 Not checked
=============

The top's DRC ran on the sign-off command's default draw of windows only.
The decap's effect on supply noise is not measured. The scan shift
simulation has no cell delays and runs one seed. The macros' figures rest
on typical-only views and empty GDS and are estimates. No CI run went
beside this run; CI of ``b392bbf`` passed in run 052.
