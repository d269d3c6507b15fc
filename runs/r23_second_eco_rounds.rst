====================================================================================
r23: second and third ECO rounds at the top, removed slew buffers, and trunk guides
====================================================================================

R7's ECO left the top 35.5 ps short of setup at SS on 16 endpoints, 0.5 ps short of hold at
FF, and one pin over the slew limit (r22). Its incremental routing works, so a second repair
round on the extraction of the first round's routing became affordable. This record covers
that round (run R8), a third one with a fix that R8 pointed to (run R9), and what was learned
about the clock trunk wire at both levels.

Round 2 (run R8)
================

``flow/eco.sh`` already ran further rounds (``ECO_ROUNDS``). It now also resumes at a later
round (``ECO_FIRST_ROUND``), so the second round ran on R7's routed ECO result, with the
top's settings of commit 3da5fd4 (``ECO_ROUNDS=2``), at eight threads. The ECO's extraction
read on R7's result what sign-off had read::

    eco: before SS setup -35.5 ps, tns -122.0 ps, hold 24.3 ps
    eco: before FF setup 149.1 ps, tns 0.0 ps, hold 0.2 ps
    eco: 30 skew buffers (BUFx2_ASAP7_75t_L) on 30 clock pins, later by 18.8 to 23.8 ps at the slow corner; 3 short of their aim (3 stopped by their room), 0 past their room
    eco: 171 cells added, 1 removed, 9 resized, 86 swapped in place, 0 moved
    eco: wires put back on 61915 nets, 1063 nets to route
    eco: 15434 of 212941 pin contacts lie over 0.30 um (0.05 um on M2 bars) from the access point, on 8865 nets (SDFHx1_ASAP7_75t_L/SE 5776, SDFHx1_ASAP7_75t_L/SI 5034, SDFHx1_ASAP7_75t_L/D 2886, AOI21x1_ASAP7_75t_R/Y 333)
    eco: after SS setup -20.8 ps, tns -24.0 ps, hold 22.6 ps
    eco: after FF setup 152.3 ps, tns 0.0 ps, hold -0.7 ps
    eco: after 1 slew and 0 capacitance violators
    eco: 0 router violations, 4481 s

The repair's own estimate ended at +15.1 ps (the 15 ps margin) and hold +10.0 ps with 100
buffers, so the router's new wires again cost 36 ps on the worst path. Three endpoints miss
after the round: ``u_crossbar/bank_half[0]`` (-20.8 ps), ``bank_word[1]`` (-1.9) and
``bank_word[55]`` (-1.3).

Why the worst path stays
------------------------

The worst path runs from ``u_lane7/req_entry[0]`` through the crossbar's arbiter, as in R7. Two
of its nets are among the nets freed for their pin contacts in both rounds, so the router
drew them afresh each time. Their wires, read from the databases:

=============================== ========== ================================ =================================
net                             HPWL       main route (R7's 5_2_route)      after round 2 (R8)
=============================== ========== ================================ =================================
``net8548``, BUFx10 to          108.0 um   107.7 um, 106.6 on M6            112.7 um, 74.6 on M6, 31.4 on M4
``bank_half[0]``/D
``net10766``, BUFx6f to two     146.3 um   149.3 um                         187.9 um, 112.3 on M6
buffers
=============================== ========== ================================ =================================

The first now carries 28.1 ps of wire delay, the second 79.6 ps. Every round frees about
8,800 nets again, since the router's own new wires meet the scan flops' M2 bars away from
their access points as the main route's did (8,781 nets in R7's round, 8,865 in R8's, 8,681
in R9's), so each round moves some timed wires, and a round can leave a different endpoint
short. Which freed nets are critical is not used yet.

The slew pin
------------

``u_lane6/scan_in[0]`` read 620 ps in R8 (552 ps in R7). The databases show the buffers of
that port chain going one by one:

============================ ==================================================================
layout                       the chain from ``wire12772`` (BUFx16f, x = 50.9 um) to the partition
============================ ==================================================================
main route                   170 um to ``wire12770`` (BUFx12f, x = 220.7 um), then 93 um
R7 (round 1)                 ``wire12770`` gone; a new BUFx16f ``wire16113`` 3.6 um after the
                             first drives 259 um (89 on M2, 97 on M4, 72 on M6)
R8 (round 2)                 ``wire16113`` gone (the round's one removed cell); ``wire12772``
                             drives 264 um (199 on M4)
============================ ==================================================================

The setup repair that follows the slew repair removes buffers first (``RSZ-0100 Repair move
sequence: UnbufferMove ...``; R8's ``RSZ-0059 Removed 4 buffers``), and judges the net on
its global route, where it reads fast. Which buffers R8's slew repair had put on the net is
not in its log; the removal is read from the databases above. A one-corner session on R8's database with the extracted parasitics ran the slew repair's
``rsz::repair_net_cmd`` on the net and put two buffers on it (``RSZ-0037 Found 1 long
wires``, ``RSZ-0055 Inserted 2 buffers in 1 nets``, post-buffer slew 86 ps).

Sign-off of R8
--------------

``make signoff THREADS=6`` in a clean clone of commit 3da5fd4, whose build folder held R7's
partition and R8's ECO result, ran the finishing stages and sign-off (08:56 to 10:14 UTC,
beside R9's ECO)::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL spmv_cluster (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.020817 ns (at least 0), u_lane7/req_entry[0] to u_crossbar/bank_half[0]$_DFF_P_/D; 3 of 18225 endpoints miss, by 0.02403 ns in all
    fail hold/func/FF: -0.001441 ns (at least 0), nz_tdata[37] to u_compaction.u_value_skid.spare_data[37]$_DFF_P_/D; 1 of 18219 endpoints miss, by 0.001441 ns in all
    fail slew/func/SS: 1 pins over; worst u_lane6/scan_in[0] 0.62 ns (at most 0.32)
    fail setup_slack_ns: -0.020817, recorded as -0.043461 (within 0.0222)

The record check failed because the recorded setup slack was still R2's. DRC, LVS, routing,
the static drop, power, the clock checks, gate-level simulation and mutants passed. Of the own
checks, flat timing now passes hold at FF (+1.0 ps) and every clock target (``core_clk`` skew
77.1 ps over the cluster, at most 30.7 ps in a partition, insertion 547.5 ps at SS), and
fails setup at SS by 92.2 ps on ``scan_in[12]`` into ``u_lane6``, over the slew pin's net.
The compliance report of the top finds 742.5 um of trunk wire off M6-M7 on 176 of 359 trunk
nets, the round's skew buffers adding trunk nets.

R8's final top, coloured by unit as in the README's picture of R2, is
``runs/pictures/cluster_eco_r8.png``.

The fix
-------

The ECO now holds the extracted slew repair's buffers (``dont_touch``) while setup is
repaired (``flow/eco.tcl``). R7 and R8 ran without that hold; a ``make`` from the committed
flow holds them in every round.

Round 3 (run R9)
================

The third round ran on R8's routed result with the hold on the slew buffers::

    eco: before SS setup -20.8 ps, tns -24.0 ps, hold 22.6 ps
    eco: before FF setup 152.3 ps, tns 0.0 ps, hold -0.7 ps
    eco: 16 nets repaired for extracted slew with wires of at most 100 um, 21 cells added; 0 output port buffers resized to BUFx6f, 7 input port nets left
    eco: 14 skew buffers (BUFx2_ASAP7_75t_L) on 14 clock pins, later by 19.2 to 24.8 ps at the slow corner; 0 short of their aim (0 stopped by their room), 0 past their room
    eco: 21 slew repair buffers held through the setup repair, 21 kept
    eco: 63 cells added, 0 removed, 8 resized, 9 swapped in place, 0 moved
    eco: wires put back on 62585 nets, 455 nets to route
    eco: 15417 of 217970 pin contacts lie over 0.30 um (0.05 um on M2 bars) from the access point, on 8681 nets (SDFHx1_ASAP7_75t_L/SE 6024, SDFHx1_ASAP7_75t_L/SI 4972, SDFHx1_ASAP7_75t_L/D 2757, AOI21x1_ASAP7_75t_R/Y 312)

The router stopped in its pass 2 with DRT-1231 at ``load_data[91]``'s D pin (after 25,341
and 2,331 violations), a pin whose contact had not counted as far. With
``ECO_ROUTE_ATTEMPTS=2`` the stage's next attempt is a full pass, which cost R4 its port
paths (r21), so that attempt was stopped at once and the second attempt was run by hand as
the stage runs it with ``ECO_ROUTE_ATTEMPTS=3``: incremental, with the nets near the pin
freed as well::

    eco: 503 nets on 328 cells near 1 pins without an access point lose their wires
    eco: 8639 of 8681 nets with far pin contacts lose their wires
    eco: after SS setup -74.1 ps, tns -475.3 ps, hold 24.3 ps
    eco: after FF setup 143.8 ps, tns 0.0 ps, hold -5.4 ps
    eco: after 1 slew and 0 capacitance violators
    eco: 0 router violations, 4504 s

The slew pin is gone (``u_lane6/scan_in[0]`` keeps its two buffers), and the one pin left
over the limit is ``hdr_data_68__port_buffer83/A`` (328 ps). Setup is much worse: the
compaction's header registers behind the ``hdr_data`` ports miss by up to 74.1 ps
(``header_data[63]``, then ``spare_data[63]`` -62.1, ``header_data[84]`` -61.5). Of the 503
nets freed near the stopped pin (``load_data[91]`` at x = 164.4 um, y = 125.0 um, by the
north edge), 40 are the ``hdr_data`` port nets from ``hdr_data[64]`` up, whose routes cross a
partition on M7 (r21), and hold missed by 5.4 ps at FF on the ``nz_tdata`` skid registers.
R9 was therefore not signed off, and R8 stays this session's best top.

Freeing nets near a stopped pin now leaves port nets their wires (``flow/eco_route.tcl``).
The same code on R9's repaired database frees 463 nets and keeps the 40 port nets'. The
top's flow goes back to two rounds, and a stop now gets that second incremental attempt
before the full pass (``ECO_ROUTE_ATTEMPTS=3``). Neither change has been through a routing
run.

=============================== =============== =============== ===============
top                             R7 (sign-off)   R8 (sign-off)   R9 (ECO)
=============================== =============== =============== ===============
setup at SS, worst              -35.5 ps        -20.8 ps        -74.1 ps
endpoints missing, total        16, -0.12 ns    3, -0.024 ns    ECO: tns -0.48 ns
hold at FF, worst               -0.5 ps (2)     -1.4 ps (1)     -5.4 ps
slew pins at SS                 1 (552 ps)      1 (620 ps)      1 (328 ps)
ECO routing                     107 minutes     75 minutes      75 minutes, after
                                                                a stop at 44
flat timing setup, hold         -100.6, -3.3 ps -92.2, +1.0 ps  not run
trunk wire off M6-M7 (own)      707.2 um        742.5 um        not run
=============================== =============== =============== ===============

Clock trunk wire
================

Global routing puts some trunks below their layers
--------------------------------------------------

The global-routing stage gives the clock nets the trunk layers (``set_routing_layers -clock
M6-M7`` at the top), and the global router applies them to clock nets that drive no
register clock pin. Reading the guides of R7's global-routed top (``5_1_grt.odb``), 27 of the
268 nets whose loads are all tree cells got guides below M6 beyond one gcell, 546.6 um in
all, against 7,301.7 um on M6 and M7. The largest are the west ring clock net
(``clktrunk_ring_west_clk``, 97.5 um), ``clknet_0_clktrunk_core_tap_6_clk`` (61.6 um) and
``clknet_3_1_0_clktrunk_core_tap_7_clk`` (36.5 um, M4 and M5 only, ten loads that are all
clock buffers or the tree's load inverter). A fresh global route of R7's tree database with
the same settings gave that net the same M4 and M5 guides, so the repair's incremental
routes are not the cause. Most of the top's trunk wire off its layers therefore comes from
the global router, not from the detailed router's jogs, and a fix has to start at global
routing, which means a new main route of the top. A global route of the same tree database
with every non-clock net marked special, so that only the clock nets were routed, still left
12 trunk nets with 230.3 um of guides below M6 (and 7,490.9 um on M6 and M7). Competition
with the signal nets is therefore about half of it, and the rest is there with the clock
nets alone. Nine of those 12 are the result and row FIFOs' entry clocks (a clock gate to
its two buffers, 9 to 25 um below M6 each, at x = 284 to 341 um in the spine), the others
two tap nets (``clknet_4_5_0_clktrunk_core_tap_2_clk`` 41.0 um, ``clknet_3_1_0...tap_7``
33.1 um) and one gate feed. Giving M6 and M7 their whole capacity as well (no layer
adjustment there) left 8 of them below M6 (145.3 um), so the capacity that the adjustment
keeps back is not the cause. The power grid is: the top's M6 straps run the whole width of
the die in VSS and VDD pairs every 5.4 um, each pair 0.672 um tall (for example y = 99.096 to
99.768 um), more than a 0.57 um gcell, so at least one gcell row in every 5.4 um (about one in ten) has no free M6 track, and
M7 runs vertically. ``u_result.u_fifo.g_entry[10].entry_clk`` (y = 99.2 to 100.3 um) and
``[9]`` (98.7 to 99.8) lie on the pair at y = 99.1, and their 23 um horizontal runs went to
M4. A trunk net's horizontal run that the two-dimensional stage puts in such a row can only
be assigned below M6. The fix belongs to the next main route: keep the trunk's cells off the
strap rows, or space the pairs so that no gcell row loses all of M6.

The trunk pass with freed nets
------------------------------

The partition's trunk pass (``flow/trunk_route.tcl``, r19) stops with DRT-1231 on R7's
routed partition at the same scan-enable pin as before, although every other wire is FIXED
for the pass. The pass now also takes the nets of ``flow/far_contacts.py`` (``FREE_NETS``),
routes them with the trunk nets, and leaves their pins a 0.15 um window inside the trunk
nets' rings. On R7's partition (four threads, 3,945 nets freed, 35 minutes) it ran through,
and made the trunk wire worse:

=========================================== ========================== ==========================
partition                                   before (R7)                after the pass
=========================================== ========================== ==========================
trunk wire off M5-M6 beyond pin access      44.2 um, 58 vias, 31 nets  28.6 um, 30 vias, 26 nets
router violations                           0                          4
=========================================== ========================== ==========================

Two earlier tries were stopped in their first pass: one ringed the freed nets' pins as well
(181,422 obstructions round 17,088 pins), and one gave the freed pins the trunk's full
0.45 um window, which opened most of each ring, since the scan flops crowd round the clock
buffers (2,257 obstructions against 22,840 without freed nets). The pass without freed nets, on T6G's build (L3T), left
11.5 um. It stays out of the flow, and was not run at the top, where it would reroute the
same 8,700 nets as an ECO round without repairing what they cost.
