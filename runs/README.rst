.. ===========================================================================
.. README.rst : run table of the snoop-invalidate responder
.. ===========================================================================

==========
Run table
==========

Each run that decided something has a record in this folder. ``signoff.csv``
holds the figures of the last whole sign-off run of each level, which the
sign-off command compares against.

The table lists the runs in order, with one row for each level that a run
covered, the stage it reached, its figures there and what it changed or
found.

===== ===== =============== ====== ====== ====== ======== ===== ============ ================================== ========================================
Run   Level Stage           WNS    TNS    Hold   Overflow DRC   Area         Record                             Result
===== ===== =============== ====== ====== ====== ======== ===== ============ ================================== ========================================
001   slice synthesis       +1     n/r    n/r    n/r      n/r   n/r          ``001-first-synthesis.rst``        PROBE_DEPTH set to 24 (9,792 cells)
001   top   synthesis       +34    n/r    n/r    n/r      n/r   n/r          ``001-first-synthesis.rst``        23,110 cells, 28 % over the estimate
010   slice placement       n/r    n/r    n/r    493      n/r   util 51.8 %  ``010-slice-outline-and-grid.rst`` outline cut to 74.3 x 96.1 um, M5
                                                                                                                straps of 0.504 over the ways
011   slice clock tree      +28.4  0      +10.0  n/r      n/r   n/r          ``011-slice-budgets.rst``          feedthrough bound and scan-out false
                                                                                                                path, placed WNS from -87.2 ps
012   slice sign-off        +22.6  n/r    +8.9   1,746    0     design 5,097 ``012-slice-to-gds.rst``           routed to GDS with port buffers and way
                                                                                                                clock buffers, SIGNOFF PASS
020   slice placement       n/r    n/r    n/r    n/r      n/r   n/r          ``020-placed-design-check.rst``    placed-design check passes, and fails
                                                                                                                on three bad inputs
021   slice final           n/r    n/r    n/r    n/r      n/r   n/r          ``021-slvt-share.rst``             SLVT 8.6 % of 12,472 cells
021   top   final           n/r    n/r    n/r    n/r      n/r   n/r          ``021-slvt-share.rst``             SLVT 2.7 % of 32,812 cells
040   top   clock tree      +0.1   n/r    n/r    n/r      n/r   n/r          ``040-top-clock-tree.rst``         tree built from the sources with the
                                                                                                                trunk off the clock
041   flat  final           +50.7  n/r    +4.3   n/r      n/r   n/r          ``041-flat-timing.rst``            flat timing fails on a loaded lane
                                                                                                                (-827.5 ps), passes as routed
042   top   sign-off groups +117.6 n/r    +7.1   n/r      105   die 39,863   ``042-top-routed.rst``             clock-pin slew of 78.0 ps and markers
                                                                                                                at the slice pins left open
043   top   sign-off groups +142.1 n/r    +9.3   n/r      0     n/r          ``043-top-rebuilt.rst``            markers at the slice pins gone, slew
                                                                                                                87 ps and flat hold -6.4 ps open
044   top   GDS             +120.3 n/r    +9.6   n/r      0     n/r          ``044-top-clock-and-hold.rst``     clock buffer at each register-file
                                                                                                                pin, slew 49.7 ps, flat hold +9.4 ps
045   slice sign-off        n/r    n/r    n/r    n/r      n/r   n/r          ``045-top-signoff.rst``            rebuilt, SIGNOFF PASS
045   top   sign-off        +100.9 n/r    +5.4   n/r      0     n/r          ``045-top-signoff.rst``            SIGNOFF PASS after fixes to the merge,
                                                                                                                resets, abstract and grid
046   slice views           n/r    n/r    n/r    n/r      n/r   n/r          ``046-slice-views.rst``            views timed on extracted wires, hold
                                                                                                                optimism at SS from 55.2 to 6.3 ps
046   top   final           n/r    n/r    n/r    n/r      n/r   n/r          ``046-slice-views.rst``            hold guard at the slices from 33 to
                                                                                                                15 ps
047   top   final           +76.7  n/r    +6.0   n/r      0     n/r          ``047-top-grid.rst``               44 M7 straps to a slice pitch, drop
                                                                                                                1.49 % VDD, straps of 1.088 failed
                                                                                                                sign-off DRC (114 markers)
048   slice sign-off        n/r    n/r    n/r    n/r      n/r   n/r          ``048-clean-signoff.rst``          clean checkout, SIGNOFF PASS under
                                                                                                                the release bars
048   top   sign-off        +90.1  n/r    +10.1  n/r      0     cell 5,135   ``048-clean-signoff.rst``          clean checkout, SIGNOFF PASS, ECO
                                                                                                                stage repaired hold, release 1.0
049   slice sign-off        +12.3  n/r    +10.7  n/r      0     cell 2,192   ``049-spares-and-decap.rst``       31 spare clusters and decap,
                                                                                                                feedthrough buffers at their pins,
                                                                                                                figures recorded
049   top   sign-off        +58.0  n/r    +14.0  n/r      0     cell 5,217   ``049-spares-and-decap.rst``       79 spare clusters and decap, flat
                                                                                                                port paths judged, figures recorded
050   slice sign-off        +12.3  n/r    +10.7  n/r      0     cell 2,192   ``050-release-1.1.rst``            clean checkout, one call, SIGNOFF
                                                                                                                PASS under the release bars
050   top   sign-off        +58.0  n/r    +14.0  n/r      0     cell 5,217   ``050-release-1.1.rst``            clean checkout, one call, SIGNOFF
                                                                                                                PASS under the release bars, release 1.1
051   slice ECO sign-off    +12.3  n/r    +10.7  n/r      0     cell 2,192   ``051-eco-change-1.rst``           engineering change 1 from 10 spares,
                                                                                                                frozen check 0 cells changed, SIGNOFF
                                                                                                                PASS, figures recorded
051   top   ECO sign-off    +58.0  n/r    +14.0  n/r      0     cell 5,217   ``051-eco-change-1.rst``           revision 0x02 from 3 spares, frozen
                                                                                                                check 0 cells changed, SIGNOFF PASS,
                                                                                                                figures recorded
052   slice sign-off        +12.3  n/r    +10.7  n/r      0     cell 2,192   ``052-release-1.2.rst``            clean checkout of release 1.2, base
                                                                                                                SIGNOFF PASS under the release bars
052   top   sign-off        n/r    n/r    n/r    n/r      n/r   n/r          ``052-release-1.2.rst``            stopped before its end, no verdict;
                                                                                                                release run done again in run 053
053   slice sign-off        +12.3  n/r    +10.7  n/r      0     cell 2,192   ``053-release-1.2.rst``            clean checkout of release 1.2, base
                                                                                                                SIGNOFF PASS, figures equal run 050
053   top   sign-off        +58.0  n/r    +14.0  n/r      0     cell 5,217   ``053-release-1.2.rst``            base SIGNOFF PASS, figures equal run
                                                                                                                050
053   slice ECO sign-off    +12.3  n/r    +10.7  n/r      0     cell 2,192   ``053-release-1.2.rst``            SIGNOFF PASS, figures equal run 051
053   top   ECO sign-off    +58.0  n/r    +14.0  n/r      0     cell 5,217   ``053-release-1.2.rst``            SIGNOFF PASS, own checks pass, one
                                                                                                                call of 4 h 55 min: release 1.2 b392bbf
054   slice equivalence     n/r    n/r    n/r    n/r      0     n/r          ``054-eco-equiv.rst``              patched routed slice proven equal to
                                                                                                                the patched RTL in full by make, fails
                                                                                                                on release 1.1's routed slice
055   slice final           +13.4  0      +9.6   n/r      0     design 5,151 ``055-base-power-breakdown.rst``   release 1.3 base, 35.73 mW by sign-off,
                                                                                                                1.36 mW of logic by the breakdown
055   top   final           +51.1  n/r    +12.1  n/r      0     n/r          ``055-base-power-breakdown.rst``   block logic 11.10 mW at spread, target
                                                                                                                set at 9.9 mW
056   slice sign-off        +11.7  n/r    +9.0   n/r      0     cell 2,226   ``056-release-1.3.rst``            trial of the levers: clean checkout of
                                                                                                                d837eee, SIGNOFF PASS,
                                                                                                                figures recorded, 35.49 mW
056   top   sign-off        +69.7  n/r    +1.2   n/r      0     cell 5,191   ``056-release-1.3.rst``            SIGNOFF FAIL on cc49f21: routing (3,734
                                                                                                                EOL markers at slice pins), levels; block
                                                                                                                logic 9.216 mW at spread
057   slice sign-off        +15.6  n/r    +9.8   n/r      0     cell 2,237   ``057-base-signoff.rst``           release 1.3 base, clean checkout of
                                                                                                                8aa14b6, SIGNOFF PASS, figures recorded,
                                                                                                                35.73 mW, decap 1,198 cells
057   top   sign-off        +114.0 n/r    +4.5   n/r      0     cell 5,233   ``057-base-signoff.rst``           SIGNOFF PASS, figures recorded; block
                                                                                                                logic 11.45 mW at spread, credit path
                                                                                                                +209.0 ps by the layout tool
058   slice final           +7.0   n/r    +6.5   n/r      n/r   n/r          ``058-recovery-first-build.rst``   first routed build of the recovery,
                                                                                                                slice sign-off passed
058   top   sign-off        +84.7  n/r    +11.9  n/r      n/r   n/r          ``058-recovery-first-build.rst``   rtl group failed on an array on two
                                                                                                                gated clocks; CI's spare check failed
                                                                                                                on a split cluster
059   slice sign-off        +17.8  n/r    +9.2   n/r      0     cell 2,263   ``059-recovery-record.rst``        SIGNOFF PASS, figures recorded
059   top   sign-off        +125.7 n/r    +12.9  n/r      0     cell 5,219   ``059-recovery-record.rst``        SIGNOFF PASS, figures recorded; block
                                                                                                                logic 8.73 mW at spread, all eight
                                                                                                                power goals met; tree plan
060   slice sign-off        +17.8  n/r    +9.2   n/r      0     cell 2,263   ``060-release-1.3.rst``            release 1.3, fresh clone, one call,
                                                                                                                SIGNOFF PASS under the release bars
060   top   sign-off        +125.7 n/r    +12.9  n/r      0     cell 5,219   ``060-release-1.3.rst``            SIGNOFF PASS under the release bars,
                                                                                                                figures equal run 059, own checks pass
061   slice sign-off        +17.8  n/r    +9.2   n/r      0     cell 2,263   ``061-handshake-reset.rst``        handshake synchronizers without reset,
                                                                                                                change 1's tests in the bench, PASS
061   top   sign-off        +57.0  n/r    +13.9  n/r      0     cell 5,182   ``061-handshake-reset.rst``        SIGNOFF PASS; credit counters +137.3
                                                                                                                ps, under release 1.0's +148.7
062   slice sign-off        +17.8  n/r    +9.2   n/r      0     cell 2,263   ``062-credit-guard-record.rst``    SIGNOFF PASS, figures recorded
062   top   sign-off        +66.8  n/r    +8.7   n/r      0     cell 5,165   ``062-credit-guard-record.rst``    setup guard at the credit counters
                                                                                                                (+246.9 ps), SIGNOFF PASS, figures
                                                                                                                recorded, own checks pass
063   slice sign-off        +17.8  n/r    +9.2   n/r      0     cell 2,263   ``063-release-bars.rst``           fresh clone, one call, SIGNOFF PASS
                                                                                                                under the release bars
063   top   sign-off        +66.8  n/r    +8.7   n/r      0     cell 5,165   ``063-release-bars.rst``           SIGNOFF PASS under the release bars,
                                                                                                                figures equal run 062
===== ===== =============== ====== ====== ====== ======== ===== ============ ================================== ========================================

Slacks and TNS are in ps. A figure marked n/r is not recorded, because the
run's record does not give it, mostly since the run stopped short of that
stage or judged something else.

WNS is the worst setup slack at SS, and hold the worst hold slack over the
corners and modes that the record gives. For a run that reached sign-off,
or the sign-off groups for slack, clocks and electrical rules, both are the
sign-off command's figures, and otherwise the flow's own at the stage
reached. In run 001 WNS is synthesis's own estimate against a target of
1,100 ps, without layout. The level flat is both routed levels timed as one
design.

Overflow is the total that global routing reports on the saved layout, with
a layer adjustment of 10 % in run 010 and 25 % in run 012. DRC is the
router's violation count after detailed routing. The records give sign-off
DRC as pass or fail, so a marker count from it appears only in a result.

Area is given with its kind: cell (standard-cell area, um2), design (cells
and macros as the flow reports them, um2), die (die area, um2) or util
(utilization at placement).
