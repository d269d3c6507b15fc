======================================================================================
r19: release 1.0 at 9703cf3, the ECO router's last attempt, the partition's trunk pass
======================================================================================

This record covers the second start of release 1.0, a full-route fallback for the ECO's
router, and a third attempt at the partition's clock trunk layers (run L3T). Figures are the
flow's own unless sign-off or flat timing is named.

The ECO router's last attempt
=============================

The release run of r18 lost its ECO to three DRT-1231 stops at neighbouring registers. From
commit 9703cf3, ``flow/eco.sh`` gives its last routing attempt, or the one after a stop at a
pin that was already freed, ``FREE_ALL=1``: ``flow/eco_route.tcl`` then destroys the wires of
every signal net, keeps the global-routing guides, and routes without the ECO's pass cap.
That costs a full detailed route, but no kept wire is left to end outside a pin's access
points. We ran that path alone on the partition's repaired database of T6G (four threads)::

    eco: last attempt, all 21373 routed signal nets lose their wires and keep their guides
    eco: after SS setup 9.2 ps, tns 0.0 ps, hold 27.7 ps
    eco: after FF setup 175.5 ps, tns 0.0 ps, hold 5.7 ps
    eco: after 0 slew and 0 capacitance violators
    eco: 0 router violations, 1461 s

=============================== ============== ==============
partition, T6G's build          kept wires     every wire freed
=============================== ============== ==============
setup at SS                     +12.5 ps       +9.2 ps
hold at FF                      +5.1 ps        +5.7 ps
router violations               0              0
=============================== ============== ==============

The path has not been run on the top, where a full detailed route takes about 1.5 hours.

The partition's clock trunks (L3T)
==================================

The partition's compliance report finds 44.2 um of trunk wire and 58 vias on M2 to M4 beyond
pin access, on 31 of 58 trunk nets (r15 has the cause and the first two attempts). Reading the
shapes again, most of it is an M4 jog of 0.5 to 2 um from the pin's window to the M5 track
that the trunk was given. On this grid M3 and M5 tracks never line up (x = 9 + 36k nm
against 12 + 48k nm), and neither do M2 and M4, so a straight via stack still needs a
short jog. Bottom layer M5 for the router is therefore no answer, and the 0.57 um gcells are
too coarse to forbid the jog through the guides.

The third attempt, ``flow/trunk_route.tcl``, is a pass on the routed database. It measures
each trunk net as the compliance report does, marks every other net's wire FIXED (the router
then neither rips it up nor checks it against obstructions), destroys the offending nets'
wires, blocks M2 to M4 in a 0.9 um ring outside a 0.45 um window at each of their pins, runs
one detailed route, and restores the wire types. It ran on the partition's main route of
T6G's build (four threads, 12.5 minutes, 9.6 GB). The run needed one register's pin
(``u_queue.element[4][31]`` SE) freed first, since DRT-1231 stops any incremental route of that
database there, the untouched one included.

======================================== ========================== ======================
partition, main route of T6G's build     before                     after the pass (L3T)
======================================== ========================== ======================
trunk wire off M5-M6 beyond pin access   44.2 um, 58 vias, 31 nets  11.5 um, 8 vias, 14 nets
reserved tracks, padding                 pass                       pass
router violations                        0                          0
routed                                   yes                        yes
======================================== ========================== ======================

Only the 27 rerouted trunk nets and the freed register's net changed. What is left runs
between neighbouring pins of one net, whose windows touch, so the router crosses on M2 or M4
(the delay line's ``group_clk`` nets from each clock gate to its first buffer, about 1 um
apart, came back unchanged), and a few M4 jogs inside another net's window. Further rounds in
one session are not reliable: the router keeps its own copy of the design, and a third call
left over 1,000 nets unrouted. Timing after the pass, the ECO and fill were not run, and the
pass is not a stage of the flow. The item stays open in ``signoff/pending`` with its three
attempts.
