.. ===========================================================================
.. bus_plan.rst : top-slice command and response buses
.. ===========================================================================

======================================
Snoop-invalidate responder: bus plan
======================================

1 Buses
=======

The top reaches each slice through one 72-bit command lane and one 40-bit
response lane, whose fields are given in
*Snoop-invalidate responder: specification*, section 4. Every
lane takes exactly two cycles in each direction. The lanes of slices 1 to 3
pass through the feedthroughs of the slices west of them. Because all four
slices are the same master, every slice holds all three command and all three
response feedthroughs (336 bits), also where a lane carries only a tie
constant in that place. Feedthroughs hold repeaters only.

2 Stations
==========

Each lane has a launch register, one station and a receiving register. The
launch registers and both stations of every lane sit at the east edge of the
top region, and the slice's registers sit near its west edge. One cycle of
each direction is therefore short, and the other carries the whole route.

=========== ===================================== ================================== =================================== =============
Direction   Launch register                       Station                            Receiving register                  Long cycle
=========== ===================================== ================================== =================================== =============
command     top launch register, edge 3           command station, edge 4            slice input register, edge 5        edge 4 to 5
response    slice response launch register,       response station, edge 11          top response register, edge 12      edge 10 to 11
            edge 10
=========== ===================================== ================================== =================================== =============

3 Routes
========

The routes are listed below. For each slice that a bus touches, the route
column names the west lane that carries it. Lengths run from the
top's east edge (x of about 61 um) to the slice's registers, with a slice
pitch of 96 um (a 91 um slice and a 5 um channel). The repeater counts,
layers and delays are first-cut figures from the architecture plan and are
fixed by the slice layout.

.. list-table::
   :header-rows: 1
   :widths: 14 7 27 10 14 10 18

   * - Bus
     - Width
     - Route
     - Length (um)
     - Feedthroughs crossed
     - Repeaters per bit
     - Wire delay at SS
   * - command to slice 0
     - 72
     - slice 0 lane 0
     - about 10
     - none
     - none
     - short
   * - command to slice 1
     - 72
     - slice 0 lane 1, slice 1 lane 0
     - about 105
     - slice 0
     - about 2
     - about 85 ps
   * - command to slice 2
     - 72
     - slice 0 lane 2, slice 1 lane 1, slice 2 lane 0
     - about 200
     - slices 0 and 1
     - about 5
     - about 165 ps
   * - command to slice 3
     - 72
     - slice 0 lane 3, slice 1 lane 2, slice 2 lane 1, slice 3 lane 0
     - about 300
     - slices 0 to 2
     - about 7
     - about 250 ps
   * - response from slice 0
     - 40
     - slice 0 lane 0
     - about 10
     - none
     - none
     - short
   * - response from slice 1
     - 40
     - slice 1 lane 0, slice 0 lane 1
     - about 105
     - slice 0
     - about 2
     - about 85 ps
   * - response from slice 2
     - 40
     - slice 2 lane 0, slice 1 lane 1, slice 0 lane 2
     - about 200
     - slices 0 and 1
     - about 5
     - about 165 ps
   * - response from slice 3
     - 40
     - slice 3 lane 0, slice 2 lane 1, slice 1 lane 2, slice 0 lane 3
     - about 300
     - slices 0 to 2
     - about 7
     - about 250 ps

A command lane enters a slice on west lane k and leaves it on east lane k-1.
A response lane enters on east lane j and leaves on west lane j+1. The top
ties the west command lane 3 of slices 1 to 3 and the east response lanes of
slice 3 with tie cells in the channels. The east command lanes of slice 3
and the west response lane 3 of slices 1 to 3 are left open.

The far path of 250 ps, with about 100 ps of clock skew between the station
and slice 3, leaves most of the 1241 ps period.

4 Layers and repeaters
======================

The first cut routes the buses on M4 and M6 with a repeater about every
40 um. Inside the fabric's M6 band (y of about 39 to 79 um) they use M4 only,
and they never enter the top's M6 band at the south edge. The bits of the
lanes are interleaved, and each east pin of a slice lies at the y of the
matching west pin, so the straps across the channels are straight. The
repeaters sit only in the feedthroughs. At a 40 um spacing that is two or
three in each slice crossed, and the same number in every slice.

5 Budgets
=========

Each slice port gets its budget from the place in which it carries live
data. For setup, west command lane k takes its arrival from the context of
slice 3-k, and east response lane j from the context of slice 2-j. Every
feedthrough pair is bounded port to port at about 85 ps at SS, its share of
the far path for one slice and one channel. Hold budgets take the earliest
arrival over the four contexts. The budgets themselves are given in
*Snoop-invalidate responder: slice port budgets*.

6 Flat slack
============

Flat timing (``make flat-timing``) reads the routed netlists of both levels,
the top's extracted parasitics and each slice instance's own copy of the
slice's, and times every lane from its launch register to its receiving
register. It uses the top's constraints of each mode with the sign-off
derates and uncertainty, and the 10 % derate on the way macros. The worst
slack of each bus in function mode, from run 045, is entered below.

====================== ==================== ==================== ====================
Bus                    Setup at SS          Hold at SS           Hold at FF
====================== ==================== ==================== ====================
command to slice 0     821.1 ps             72.1 ps              34.1 ps
command to slice 1     709.6 ps             129.5 ps             65.5 ps
command to slice 2     618.9 ps             194.9 ps             93.0 ps
command to slice 3     567.4 ps             223.9 ps             107.1 ps
response from slice 0  717.1 ps             177.7 ps             76.2 ps
response from slice 1  632.0 ps             240.1 ps             124.9 ps
response from slice 2  493.1 ps             328.2 ps             179.0 ps
response from slice 3  368.8 ps             398.2 ps             226.8 ps
====================== ==================== ==================== ====================

Shift mode gives the same hold figures, and more than 9 ns of setup slack on
every bus. Over all paths between registers of both levels the worst flat
slack is 93.9 ps for setup at SS and 6.7 ps for hold at FF, in both modes.
The slice's Liberty view times each input against a single clock arrival
inside the slice, while the input registers sit on leaves up to 31 ps
later at FF, so the view reads hold into a slice too well. The top's hold
repair therefore meets 33 ps of hold uncertainty at the slices' clock pins
instead of 8 ps, and flat timing confirms the result.

Port paths are left to the top's sign-off, because flat timing counts the
port budgets from the mean clock arrival over the slices' registers too,
which lies later than the top's own.

The setup slack falls by 50 to 110 ps for each slice that a command lane
crosses, and by 85 to 140 ps for each slice that a response lane crosses,
because the response is also launched by a later slice clock. With 1000 fF
added on one channel strap of the command bus to slice 3 (the loaded-lane
test case), the check fails by 827 ps on that bus.
