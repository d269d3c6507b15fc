=========================================================================
r17: the top's first final layouts (T6 and T6E), and the ECO's wire model
=========================================================================

This record covers the end of T6's ECO, the first sign-off runs of a final top layout, the
cause of the setup lost between global routing and extraction, and four runs that tried a
calibrated wire model (T7, T8, T6E and T6F). All figures are the flow's own unless sign-off is
named.

T6's ECO
========

The third routing session of T6's ECO, started from the repaired database with the
register named in the second attempt's stop freed again (``flow/eco_route.tcl``, twelve
threads, the settings of the stage), repeated the second attempt pass for pass and went on
to zero markers::

    pass      0        1       2       3     4     5     6     7
    markers   20,530   2,772   1,836   215   83    43    24    17
    eco: after SS setup -66.0 ps, tns -2271.6 ps, hold 6.8 ps
    eco: after FF setup 122.1 ps, tns 0.0 ps, hold -15.0 ps
    eco: after 76 slew and 0 capacitance violators
    eco: 0 router violations, 3502 s

So the ECO stage has now written a routed database at the top, once: its first routing
attempt stopped on DRT-1231, and the retry with that register's nets freed ran through. The
repair had read +0.7 ps of setup on its own estimate; extraction of the routed result read
-66.0 ps. TNS fell from -5,611 ps to -2,272 ps, but the worst endpoints moved to the row
FIFO's clock-gate enables, behind a 47 fF net (``place8506``) that extraction gives 406 ps
of slew at SS, over the 320 ps limit, while the repair's estimate had it inside.

Setup lost between the estimates and extraction
===============================================

We timed T6 twice: its global-routing database with the global router run again and its
estimates, and its routed database with the ECO's extraction (``5_3_eco_before.spef``), and
compared the same pins on the 30 worst endpoints' paths at SS:

======================================= ============ ============
on the same paths                       estimate     extraction
======================================= ============ ============
wire delay, 129 pin-to-pin arcs         1,392.8 ps   1,960.0 ps
cell delay, 103 arcs                    4,177.0 ps   4,262.2 ps
load on the 103 driving pins            367.3 fF     384.3 fF
======================================= ============ ============

The median wire delay reads 1.39 times the estimate (36 arcs over 3 ps; tenth and ninetieth
percentiles 1.38 and 1.73), and the load 1.05 to 1.07 times. The worst path at SS,
``u_compaction.beat_values[1]`` to ``u_compaction.u_output.window_data[245]``, runs through a
buffer tree of fanout 42, 28 and 65; its wire delays grow from 21.8 to 41.0 ps, 18.2 to 31.5
ps and 47.7 to 66.0 ps. The clock paths agree far better: the launch clock reads 469.5 ps
estimated and 469.3 ps extracted, the capture clock 420.8 ps and 406.2 ps. So the kit's wire
resistance, which the estimates use, is low for the top's data wires, and the loss is not in
the tree.

``flow/common.tcl`` (``source_wire_rc``) now scales the kit's wire resistance and
capacitance when a level sets ``RC_R_SCALE`` and ``RC_C_SCALE``; 1.33 and 1.05 give the
measured 1.39 on RC delay.

Where the scaled model goes
===========================

============================================ ============ ============ ============
run (from T6's databases)                    T6           T7           T8
============================================ ============ ============ ============
scaled model in the tree stage               no           yes          no
scaled model in global routing               no           yes          yes
top registers after the tree, SS             426-477 ps   402-524 ps   426-477 ps
hold buffers at global routing               553          2,385        1,542
second repair round                          -4.4 ps      -161.9 ps    -177.3 ps
setup at SS, end of global routing           +4.9 (kit)   -99.9        -83.5
hold at FF, end of global routing            +10.0        -25.1        +10.0
============================================ ============ ============ ============

T7 reran T6's tree and global routing from its placement, T8 only the global routing from
its tree, both at three threads. With the scaled model the hanging rounds of the tree stage
spread the top registers over 122 ps instead of 51, and both runs lost setup in the
incremental route that follows the first repair and needed three to four times the hold
buffers. The global-routing estimates cover the clock nets too, whose kit estimate was
already within 15 ps of extraction. Neither run was routed. The model therefore goes to the
ECO stage alone (``TOP_ECO_ENV`` in the Makefile), where extraction holds every kept net and
the estimates cover only the nets that the repair changes.

T6E: a second ECO with the scaled model
=======================================

T6E runs the ECO stage (scripts of da36efd, eight threads) on T6's ECO database, with the
scaled model and T6's empty ECO violation report as its router report::

    eco: before SS setup -66.0 ps, tns -2271.6 ps, hold 6.8 ps
    eco: before FF setup 122.1 ps, tns 0.0 ps, hold -15.0 ps
    eco: before 76 slew and 0 capacitance violators
    eco: 72 cells added, 1 removed, 52 resized, 213 swapped in place, 0 moved
    eco: 487 kept nets with M1 or M2 wire over a changed cell routed again
    eco: wires put back on 62922 nets, 764 nets to route

Its design-rule repair took the worst setup from -66.0 to -35.0 ps, and its setup repair
ended at -11.4 ps on its own estimate (``u_crossbar/bank_parity[1]``), with 35 hold buffers.

Its router ran through on the first attempt, with no stop on DRT-1231, in 85 minutes at
eight threads (markers after each pass: 11,344, 1,546, 1,048, 258, 82, 66, 32, 19, 19, 0),
and extraction of the result read::

    eco: after SS setup -37.3 ps, tns -410.4 ps, hold 26.4 ps
    eco: after FF setup 122.7 ps, tns 0.0 ps, hold -0.0 ps
    eco: after 33 slew and 0 capacitance violators

So the scaled model took the top from -66.0 to -37.3 ps, TNS from -2,272 to -410 ps, and the
slew violators from 76 to 33, but extraction still read 26 ps worse than the repair's own
estimate (-11.4 ps). The worst endpoints are now the crossbar's bank registers for bank 6
(``u_crossbar/bank_word[51]`` and its neighbours, from ``u_lane1/req_bank[3]``), then the row
FIFO's gate enables at -17 ps and better. Of the slew violators, the worst are the input
port buffers of ``hdr_data[115]``, ``[117]``, ``[118]`` and ``[109]`` (456 to 375 ps at SS),
whose input nets run from the north edge to the spine with no driver that the repair may
resize.

Sign-off of T6's final layout
=============================

``signoff run signoff/spmv_cluster.toml --record`` on T6's final layout (commit 849cc30, four
jobs, 62 minutes) is the first sign-off run of a final top layout::

    SIGNOFF FAIL spmv_cluster (not signed off): 22 passed; failed: routing, ir, lvs, clocks,
    levels, record; open: slack, electrical

Routing, LVS, clocks and IR failed only because their pending rows no longer had anything
under them, so each of those classes is clean on this layout:

====================================== ======================================= =============
check                                  T6 (sign-off)                           T5 before ECO
====================================== ======================================= =============
routing                                0 violations, 0 shorts, 0 opens         5 violations
LVS (traced to the cells' pins)        0 shorts, 0 of 63,643 nets open         1 short
DRC, 177 of 882 windows                0 judged markers                        0
core_clk port-register skew, SS        19.6 ps (at most 55.6)                  59.2 ps
clock slew at TT                       43.6 ps worst, 0 of 7,917 pins over     129.3 ps
setup, function mode, SS               -66.0 ps, 130 of 18,225 endpoints       -79.7 ps
hold, FF                               -11.5 ps, 1 endpoint                    -23.8 ps
slew over 320 ps at SS                 76 pins                                 110
====================================== ======================================= =============

The remaining hold miss is ``nz_tdata[78]`` to ``u_compaction.u_value_skid.spare_data[78]``
(-11.5 ps at FF, -1.8 ps at TT). The worst slew pin is a port buffer,
``hdr_data_115__port_buffer18/A`` at 456 ps.

The levels check failed: the partition's layout had been written again (by the ECO split's
rerun of its back end in the previous session, with the same figures) after its sign-off
run, so no partition run had judged that GDS. The partition's sign-off was therefore run
again (below). Since the top's power counts each partition copy from that run, this top run
read 13.1 mW (the top's own cells) and its static drop, 0.33% on VDD and 0.25% on VSS, left
the partitions' currents out: it is not the IR figure of the top, and is not used anywhere
as one.

The partition's sign-off run on its current layout (``signoff run signoff/spmv_lane.toml
--record``, four jobs) gave the same verdict and figures as L3::

    SIGNOFF PASS spmv_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and left the partition's rows of the run table's sign-off figures unchanged, byte for byte.

Sign-off of T6E's final layout
==============================

T6E's final layout (finish, extraction and GDS by make at commit 81cc9a6, on T6E's ECO
database) was signed off with ``--record`` (eight jobs, 31 minutes), after the partition's
run above::

    SIGNOFF FAIL spmv_cluster (not signed off): 23 passed; failed: routing, ir, lvs, clocks,
    record; open: slack, electrical

Again routing, IR, LVS and clocks failed only on their stale pending rows, and record on its
own (the figures were being written). With the partition's run in place, levels passes, the
top's power counts each partition copy (145.5 mW at TT, 100% of 226,288 pins annotated), and
the static drop covers the partitions' currents:

====================================== ======================================= =============
check                                  T6E (sign-off)                          T6 (sign-off)
====================================== ======================================= =============
routing                                0 violations, 0 shorts, 0 of 63,712     clean
                                       signal nets open
LVS (traced to the cells' pins)        0 shorts, 0 of 63,714 nets open         clean
DRC, 177 of 882 windows                0 judged markers                        0
static drop                            1.06% VDD, 1.01% VSS (at most 1.5%)     not valid
core_clk port-register skew, SS        20.2 ps (at most 55.6)                  19.6 ps
clock slew at TT                       43.6 ps worst, 0 of 7,917 pins over     43.6 ps
setup, function mode, SS               -37.3 ps, 43 of 18,225 endpoints        -66.0 ps
hold, FF                               +2.0 ps                                 -11.5 ps
slew over 320 ps at SS / TT / FF       33 / 1 / 1 pins                         76 / 20 / 17
power at TT                            145.5 mW                                not valid
====================================== ======================================= =============

The static drop of 1.06% agrees with our own analysis of the placed top on the same grid
(1.04%). The top's sign-off is now open on two items only: setup at SS, on the crossbar's
bank-6 registers, and slew at the four ``hdr_data`` input port buffers and 29 other pins.
Sign-off's runs were read in full from their output and ``report.json``; the DRC note says
that the deck judged 177 of the die's 882 windows and left 129,511 markers in 17 rules that
stock blocks also break.

The project's own checks on T6E
===============================

================================== ======================================================
check                              result on T6E's final layout
================================== ======================================================
flat timing, function mode, SS     FAIL: setup -161.8 ps (``scan_in[13]`` into
                                   ``u_lane6``), core_clk skew 189.0 ps, insertion 607.3 ps,
                                   ring_clk skew 151.4 ps
flat timing, function mode, FF     FAIL: core_clk skew 158.9 ps, ring_clk skew 105.6 ps;
                                   hold +2.6 ps
flat timing, shift mode, SS and FF PASS
each partition's core_clk skew     22.4 to 30.7 ps flat, PASS (limit 80 ps)
compliance                         FAIL: 1,285.9 um of clock trunk wire off M6-M7 on 169 of
                                   228 trunk nets; tracks and padding clean
layout figures                     PASS: SLVT 10.53% over the top and eight copies,
                                   channels 4.32 to 6.048 um, die 85,996 um2
scan shift simulation              PASS: 17 chains, 2,148 cycles
four-state reset simulation        PASS: 7 control outputs known after reset
================================== ======================================================

The scan shift simulation read T6's chain report, which T6E's ECO does not change (it adds
no scan flop and moves none). Flat timing's worst setup path is the one of T6: the port's
input buffer drives 58.8 fF to ``u_lane6``'s ``scan_in[13]`` pin, which the wire reaches with
833 ps of slew. No repair sees it, since the partition's Liberty gives its inputs no maximum
transition and the top's repair has no wire length limit.

Views
=====

``make views`` built the nine hand-off views of both levels from T6's final layout, the
first time at the top (the top's Liberty in one session a corner). The hand-off constraints'
sessions read -65.95 ps setup in function mode at SS, as sign-off does. They were built
again from T6E's final layout (checkout of 81cc9a6, with the saved layout given to make),
whose constraint sessions read -37.29 ps of setup and +26.42 ps of hold in function mode at
SS, as its sign-off does.

A third ECO
===========

T6F runs the ECO stage a third time, on T6E's ECO database, with the same settings at six
threads. Its repair started from T6E's extraction (-37.3 ps, 72 endpoints under the margin)
and ended at +2.7 ps of setup on its own estimate, with 4 buffers, 50 resized cells and 18
hold buffers::

    eco: 25 cells added, 0 removed, 17 resized, 23 swapped in place, 0 moved
    eco: 164 kept nets with M1 or M2 wire over a changed cell routed again
    eco: wires put back on 63434 nets, 277 nets to route

Its router ran through on the first attempt in 83 minutes (markers after each pass: 3,747,
585, 434, 91, 24, 17, 17, 0), and the stage's extraction read::

    eco: after SS setup -12.0 ps, tns -39.9 ps, hold 26.4 ps
    eco: after FF setup 122.8 ps, tns 0.0 ps, hold 5.1 ps
    eco: after 40 slew and 0 capacitance violators

Eight endpoints miss, worst ``u_crossbar/bank_word[50]`` (-12.0 ps), then a row FIFO gate
enable (-8.9 ps) and crossbar bank registers. Extraction again read about 15 ps worse than
the repair's own estimate (+2.7 ps), and the slew violators rose from 33 to 40. T6F has no
final layout or sign-off run: it ended too late in the session for either, so its figures
are the flow's only.

Next
====

- The crossbar's bank registers and the gap between the ECO's estimate and extraction: the
  scaled model halved the loss (-11.4 ps estimated, -37.3 ps extracted, against +0.7 and
  -66.0 before), and a third round (T6F) read -12.0 ps. The flow runs the ECO stage once;
  whether it should run it until setup stops improving, and what one scaled round from the
  main route gives, are not yet measured.
- The ``hdr_data`` port nets: a buffer at the pin, or the ports over the spine's columns.
- ``scan_in[13]`` and ``scan_in[14]``: a maximum input transition in the partition's Liberty
  and a wire length limit in the top's repair.
- The designed clock trunk in place of the hanging rounds, for the cluster's skew (189 ps)
  and insertion delay (607 ps), and the clock trunk layers.

Views
=====

``make views`` built the nine hand-off views of both levels from T6's final layout for the
first time at the top (the top's Liberty in one session a corner). The handoff constraints'
sessions read -65.95 ps setup in function mode at SS, as sign-off does.
