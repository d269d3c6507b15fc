==============================================================
R12: the top's global routing over the partitions, and run T3
==============================================================

Run T3 took ``spmv_cluster`` from the tree of run T2 (same scripts up to the tree, same
database, eight threads) through global and detailed routing, with ``make cluster-final``.

Why the global router saw no M7 over the partitions
===================================================

Record r11 left the cause open: the global router's M7 resources at the top were 409,976
tracks, about a fifth of an open M7 over the whole die (399.17 x 190.08 um, 0.064 um pitch,
0.57 um gcells: about 2.08 million), though the partitions' abstract blocks only M1 to M6.
Four sessions of ``flow/grt_resources.tcl`` on T2's tree database printed the router's
resource table, each with one change, and routed with no extra iterations:

======================================== ============= ============== ==========
session                                  M6 resources  M7 resources   overflow
======================================== ============= ============== ==========
as built                                 533,642       409,976        78,590
partitions read as plain cells (CORE)    545,308       1,416,976      14,953
reserved-track obstructions removed      533,642       568,038        78,363
supply wires removed                     598,340       441,122        69,566
======================================== ============= ============== ==========

Only the master's type matters: over an instance of a BLOCK master the router takes M7
away as well, and with the same abstract read as a plain cell its obstructions block M1 to
M6 only. The detailed router uses M7 over the partitions in either case. The global routing
stage (``flow/global_route.tcl``) now reads the partitions as plain cells while the router
builds its grid and makes them BLOCKs again right after, before repair, placement and the
database write read them.

The stage's incremental pass after repair lacked ``-allow_congestion`` and stopped with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

It now carries the overflow as the first pass does.

Global routing of T3
====================

With three extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              675721        262240           38.81%             2 /  0 / 11
    M3              848343        267781           31.57%             0 /  0 /  0
    M4              664839        246869           37.13%             2 /  0 / 28
    M5              634241        104195           16.43%             0 /  1 /  1
    M6              420500        192249           45.72%            13 /  2 / 10858
    M7             1086636         82851            7.62%             1 /  2 / 42
    Total          4330280       1156185           26.70%            18 /  5 / 10940

The congestion report (``runs/pictures/top_congestion_t3.png``, by
``flow/congestion_picture.py``) now holds 74 gcells, all in the spine near x = 157 um, with
horizontal overflow of one to three tracks; nothing lies over the partitions. The 10,858
units on M6 are the layer assignment's, not the two-dimensional route's: counting the
guides on M6 a gcell puts up to 21 in one (99th percentile 11) in the spine between
x = 150 and 190 um, where a gcell holds about seven free M6 tracks. The cause of that
concentration was not analysed further in this pass; the detailed router has to resolve it.

Repair at global routing
========================

After global routing the flow read -53.2 ps setup and -37.9 ps hold (both corners loaded).
Setup repair stopped with ``RSZ-0062`` (unable to repair all setup violations); hold repair
read +10.0 ps after 9 buffers. The incremental pass that follows re-routes the repaired nets
and disables the clock nets' non-default rule where it is congested (``GRT-0273``, 34
clock nets), and the stage's closing report, on its parasitics, reads::

    global_route: corner SS     core_clk setup -170.7 ps    hold -13.5 ps
    global_route: corner FF     core_clk setup  -14.8 ps    hold -49.9 ps
    tns max -22076.7

The worst setup endpoint is ``u_lane7/scan_in[1]``, fed from the port ``scan_in[15]``
through one BUFx3 over a 71.9 fF net (1,368 ps slew at the pin); the worst register paths
are ``bank_valid[7]`` (-93.1 ps, from ``u_lane5/req_entry[6]`` through the arbiter),
``bank_word[49]`` (-92.5 ps) and ``u_compaction.u_output.window_data[236]`` (-75.0 ps). The
hold misses at FF are the compaction unit's skid and window registers and ``load_data``.

A session on the stage's database that estimated the same global-route parasitics and ran
the same hold repair again (``repair_timing -hold -hold_margin 10 -max_buffer_percent 20``)
inserted 2,150 buffers and reached +10.0 ps hold with setup unchanged at -170.7 ps, so the
stage's hold figure is lost in its own incremental pass, when the clock nets are re-routed.

Placement in the spine: the top's cells fill 54.9% of the spine's rows (8,296 of 15,110
um2), but 68 to 83% between x = 250 and 320 um.

Detailed routing of T3
======================

The detailed router's passes (eight threads, about 20 GB)::

    pass 0     53,091 violations    30 minutes
    pass 1     19,426 violations    45 minutes
    pass 2     17,736 violations    35 minutes
    pass 3      7,447 violations    27 minutes
    pass 4      5,381 violations    11 minutes
    pass 5      4,424 violations    10 minutes
    pass 6      4,022 violations     9 minutes
    pass 7      3,623 violations     9 minutes
    pass 8      3,411 violations    11 minutes

Most violations of pass 1 sit on M2 to M4 (end-of-line keep-out 8,255, shorts 4,042, metal
spacing 2,479), and so do those of pass 6 (shorts 1,380, end-of-line keep-out 1,667). The
partition took 7,437, 1,313 and 1,135 in its first three passes and 74 in its fourth. From
pass 4 on the top loses about a tenth of its violations a pass, at about ten minutes a pass,
so at that rate the router's 64 passes would not clear them; the run was stopped after pass
8 for this commit. The router writes its database only at its end, so T3 has no routed
database, no GDS and no sign-off run of the top, and where the violations lie has not been
drawn: the next run should write the violation report early (fewer passes) and draw it, as
the congestion report was drawn.

Timing ECO trial
================

A first script for a timing round on a routed database (in-session extraction, setup and
hold repair, detailed placement, the changed cells' nets stripped of their wires, then the
global and detailed routers) was tried on the lane's routed database in a scratch folder. It
read 0.0 ps setup at SS and +6.7 ps hold at FF before the repair (the flow's own extraction;
sign-off reads -1.7 ps on the same layout), added 118 cells and changed 423, and then the
session ended inside the detailed router without any message in its log while the top's
router ran beside it. No result came of it and the script is not committed; the routed top
needs such a round.
