==========================================================
r27: run R13's ECO and final layout of the changed top
==========================================================

This record carries run R13 (r26) on from its main route: the top's timing ECO, its final
layout and sign-off of both levels on it. The RTL is that of commit eb6433b, the ring
master's sampled port enable; the flow is unchanged from that commit.

How the ECO was resumed
=======================

R13's build folder (``make signoff THREADS=8`` in a clean clone of eb6433b) survived the
stop that ended the run in the ECO's first round. Its first routing attempt had stopped
with DRT-1231 at ``u_compaction.beat_column[72]$_SDFFCE_PP0P_/D``, which ``flow/eco.sh``
had written to the stage's list of freed pins, and its second attempt was running. The
stage was resumed at that second attempt, from the first round's repaired database
(``5_3_eco_repair.odb``), with the stage settings that ``make`` passes, at 8 threads, by a
script outside the tree that issues ``flow/eco.sh``'s own commands: the second attempt of
``flow/eco_route.tcl`` (``FREE_ALL=0``, the port wires kept), then ``flow/eco.sh`` with
``ECO_FIRST_ROUND=2`` on the round's routed result for the second round and the closing
round. The routed result took the stage's output name, so ``make`` took it as current
(its stamps unchanged) and ran the finish, extraction and GDS stages from it. The second
attempt repeats the run that the stop broke off: its first pass gave 46,420 violations,
as the broken-off attempt's had.

The ECO
=======

The first round's routing, with 631 nets on 454 cells near the stopped pin freed and 8,815
of 8,913 far-contact nets, ran from 08:26 to 10:19 UTC (6,803 s) and left one router
violation::

    eco: after SS setup -13.1 ps, tns -67.8 ps, hold 24.9 ps
    eco: after FF setup 147.6 ps, tns 0.0 ps, hold 0.9 ps
    eco: after 1 slew and 0 capacitance violators

The second round on its extraction gave 22 registers a later clock, repaired 24 nets for
slew and added 111 cells, freed the 9,004 far-contact nets again and routed to 0
violations (4,454 s)::

    eco: after SS setup -10.7 ps, tns -10.7 ps, hold 24.5 ps
    eco: after FF setup 153.1 ps, tns 0.0 ps, hold 1.2 ps

The closing round swapped four cells to SLVT (three from LVT, one from RVT), which took
setup to +8.8 ps on its estimate, then added one slew buffer and three hold buffers. Its
first routing attempt stopped with DRT-1231 at ``u_counters.stream_errors[21]$_SDFFE_PP0P_/SE``;
the second, with 615 nets on 470 cells near that pin freed, routed to 0 violations::

    eco: after SS setup 8.2 ps, tns 0.0 ps, hold 24.4 ps
    eco: after FF setup 154.0 ps, tns 0.0 ps, hold 5.8 ps
    eco: after 1 slew and 0 capacitance violators
    eco: 0 router violations, 2983 s

The stage ended at 13:14 UTC; finish (100,391 fillers), extraction and GDS took ten minutes
from 14:16. The ECO stage took 4.4 hours of routing in all, three of them in the rounds'
far-contact nets. The one slew violator left by the ECO's own timing is read again by
sign-off's electrical check below.

.. image:: pictures/cluster_final_r13.png
   :width: 640

The picture (``flow/picture.py`` on R13's final top) shows the spine with its cells
coloured by unit, as in r26's picture of the main route.

Sign-off
========

``flow/signoff.sh``'s checks ran in two parts, by hand with the script's own commands, in a
clone of commit 251b482 whose build folder took R13's levels (the flow and constraints of
eb6433b, with the comments of the shift constraints since added). The partition's part ran
from 09:40 to 10:06 UTC beside the ECO, the top's from 14:26 to 15:00, after the partition's
sign-off run, as the script orders them::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL spmv_cluster (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

    FAIL  electrical   11 of 13 items passed, 169 s
            fail slew/func/SS: 1 pins over; worst nz_tdata_21__port_buffer254/A 0.338 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst nz_tdata_21__port_buffer254/A 0.338 ns (at most 0.32)
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 16713, recorded as 16711 (within 0.02)
    figures: ... synth_cells=52449 ... cell_area_um2=8318.2 wire_length_um=6.9946e+05 power_mw=146.99 period_ns=1.111 setup_slack_ns=0.00825 hold_slack_ns=0.007215 timed_endpoints=44695 exceptions=13 excepted_endpoints=16713

The top's slack, clocks, DRC (0 judged violations), LVS, routing, static drop (1.06% on VDD),
gate-level simulation (24 of 24), mutants and bench pass. The slew miss is the one violator
that the ECO's own timing left. ``nz_tdata[21]``'s pin lies on the north edge at x = 191.9
um, above a partition, and its port buffer in the spine's south rows at (201.4, 80.5) um:
144 um of wire, where the spine's north rows lie about 80 um from the pin. The ECO's slew
repair leaves input port nets to the placement of their buffers (five were left in the
second round), and the port buffer stage bounds only their distance across. A scripted ECO
on the routed database that moves that buffer to the spine's north rows and routes its two
nets again is the fix that this reading gives; it was not run in this session. The record
check fails because ``runs/signoff.csv`` holds R10's figures: the ring master's flop adds
two excepted endpoints.

The own checks on the final layouts::

    FAIL  compliance_lane       FAIL clock_trunks: 31 trunk nets ... (44.2 um, 58 vias) ... of 58 trunk nets
    PASS  compliance_plant
    FAIL  compliance_cluster    FAIL clock_trunks: 163 trunk nets with wire off the trunk layers beyond pin access (436.4 um, 352 vias), 0 not routed, of 354 trunk nets
    PASS  figures_lane, figures_cluster   SLVT 9.56% (top), 10.33% (top and eight copies); channels at most 6.048 um
    PASS  scan_lane, scan_cluster         17 chains, 2,148 cycles at the top (ring chain 596 flops)
    PASS  xprop_lane, xprop_cluster       7 control outputs known at the top
    PASS  roundtrip
    PASS  flat_timing           setup +12.5 ps (SS), hold +3.7 ps (FF)

Flat timing reads core_clk skew 82.1 ps over the cluster at SS (50.0 ps at FF), at most 30.7
ps in a partition, insertion 551.3 ps at SS; ring_clk 30.7 ps and 426.5 ps. Its electrical
report shows the same slew pin (337.98 ps against 320 ps), which flat timing does not judge.
The top's trunk wire off M6-M7 fell from 542.4 um on 133 of 260 nets on the main route to
436.4 um on 163 of 354 after the ECO, whose skew buffers add trunk nets; R11 had 759.7 um on
177 of 359. ``make views`` in R13's clone wrote the eighteen hand-off views of both levels
from these layouts.

A second sign-off run of the top on the same layouts with ``--record``, from 15:01 to 15:31
UTC, wrote this layout's figures to ``runs/signoff.csv`` (generated by ``signoff run
--record``, committed as written) and gave the same figures and the same electrical miss::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL spmv_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The record check compares against those figures from the next run on.
