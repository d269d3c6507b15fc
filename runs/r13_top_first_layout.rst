=====================================================================
R13: the top's first routed layout, GDS and full sign-off (run T4)
=====================================================================

Run T4 took ``spmv_cluster`` from run T3's global-route database (same scripts up to global
routing, so ``make cluster-final`` restarted at detailed routing) through detailed routing,
fill, extraction and GDS, and then ran ``make signoff`` once (``flow/signoff.sh``: sign-off of
the lane, then of the top, then flat timing, with the project's own checks beside them).
Figures below come from commit 92a54f8 and the working tree's ``signoff/pending`` rows
(committed with this record); the detailed router ran at twelve threads, ``make signoff`` at
ten.

Detailed routing with a fixed number of passes
==============================================

T3's router lost about a tenth of its violations a pass after the fourth and writes its
database only at its end, so the top now has its own detailed-routing script
(``flow/detail_route_top.tcl``) that ends the router at ``-droute_end_iter`` 10 and writes a
violation report every second pass. The router counts its passes from 0, so this ran eleven
passes, not the ten that the script's header and its commit message say; the header is to be
corrected when the stage next runs, since any edit of the script reruns the stage. The
partition keeps the uncapped script. At twelve threads the router repeated T3's counts
exactly (same database, eight threads in T3)::

    pass 0     53,091 violations    22 minutes
    pass 1     19,426               29
    pass 2     17,736               24
    pass 3      7,447               16
    pass 4      5,381                8
    pass 5      4,424                6
    pass 6      4,022                6
    pass 7      3,623                6
    pass 8      3,411                9
    pass 9      2,746               12
    pass 10     2,094               15
    total                  2 hours 32 minutes, peak 24.8 GB

Passes 9 and 10 removed more than the passes before them (a fifth and a quarter), so the
router had not stalled when it was stopped.

Where the violations lie
========================

``flow/violation_picture.py`` draws a report of the router over the layout and counts it by
layer, type and 20 um column. After pass 2 (17,736 violations), 11,699 lay between x = 140
and 180 um and the rest were spread thinly over the spine. After pass 10 (``route_drc.rpt``,
``runs/pictures/top_violations_t4.png``)::

    violation_picture: 2094 violations drawn to ../runs/pictures/top_violations_t4.png
    by layer: M1 2, M2 1010, M3 472, M4 402, M5 59, M6 44, M7 1, V2 18, V3 53, V4 29, V5 2, V6 2
    by type: Lef58EolKeepOut 954, Short 550, Lef58SpacingEndOfLine 244, Metal Spacing 234,
             Lef58CutSpacingTable 80, Cut Short 24, Recheck 7, Corner Spacing 1
    x      0 to     20 um: 16
    x    140 to    160 um: 1403
    x    160 to    180 um: 672
    x    180 to    200 um: 2
    x    300 to    320 um: 1

.. image:: pictures/top_violations_t4.png
   :width: 640

2,075 of the 2,094 lie in one patch of the spine, x = 140 to 180 um, the same place where
T3's global routing left its M6 overflow (x = 150 to 190 um, r12). The patch holds about
6,500 of the top's cells (35,472 pins), among them 130 of the crossbar's 520 registers; the
rest are the flattened netlist's unnamed logic cells, whose unit the database no longer
records. The spine's densest rows (x = 250 to 320 um, r12) routed clean, so the cause is the
wiring demand at the crossbar's place, not the rows' cell density. The fix belongs to the
next placement of the top (spread the logic there, for instance with a partial placement
blockage over that patch), which means a new top placement, tree and routing; it was not
tried in this run.

The layout (``runs/pictures/cluster_route_t4.png``, cells coloured by unit):

.. image:: pictures/cluster_route_t4.png
   :width: 640

Fill, extraction, GDS
=====================

The fill stage placed 82,465 fill and decap cells, and the GDS (142 MB, with the partition's
GDS merged for its eight copies) and the SPEF were written without error.

``make signoff``
================

The verdicts, as ``flow/signoff.sh`` printed them (``build/verdicts``)::

    PASS  figures_cluster  3 s
    FAIL  figures_lane  1 s
    FAIL  compliance_lane  10 s
    FAIL  compliance_cluster  39 s
    PASS  scan_lane  14 s
    PASS  scan_cluster  194 s
    PASS  xprop_lane  10 s
    PASS  xprop_cluster  96 s
    PASS  roundtrip  72 s
    FAIL  signoff_lane  565 s
    FAIL  signoff_cluster  1468 s
    FAIL  flat_timing  251 s
    SIGNOFF FAIL spmv_cluster (not signed off): 18 passed; failed: gatesim, equiv, rtl, ir, drc,
      clocks, electrical, record; open: routing, lvs, slack, levels; not applicable: frozen,
      antenna, rebuilt, faults
    SIGNOFF OPEN spmv_lane (not signed off): 27 passed; open: slack; not applicable: frozen,
      antenna, rebuilt, levels, goals, faults
    6 passed, 6 failed

Sign-off of the lane gave the same result as before on the same layout: OPEN, 27 passed, one
open item (-1.7 ps function-mode setup at SS on five endpoints). ``flow/signoff.sh`` counts
only SIGNOFF PASS as passed, so the lane's line reads FAIL.

Sign-off of the top
-------------------

When ``make signoff`` ran, ``signoff/pending`` listed only routing, lvs, slack and levels for
the top, so the other misses made the verdict FAIL rather than OPEN; ``record`` failed
because ``runs/signoff.csv`` had no row for the top yet. The misses are now all listed, and a
second full run of the top on the same layout with ``--record`` wrote its figures to
``runs/signoff.csv`` (section below). Figures of the top's run: 50,500 synthesized cells, die
75,874 um2, cell area 8,255 um2, 687,500 um of wire, 145.8 mW, 44,701 timed endpoints. The
checks that passed: lock, placement, size, grid, structure, macros, design, crossings,
parasitics, bench, corners, power, coverage, sdc, constrained, exceptions, mutants and goals;
antenna, frozen, rebuilt and faults had nothing to judge.

The top's misses, with their causes as far as they were found in this run:

- routing and lvs: the router's 2,094 violations (above). LVS traces 201 shorts, one group
  of which joins VDD, VSS and signal nets; the shorts' places were not listed for this
  record; 2,075 of the router's 2,094 violations lie in the patch at x = 140 to 180 um.
- slack: no timing round has run on the routed top. Function mode at SS misses -168.3 ps on
  993 of 18,224 endpoints (59.3 ns in all); the worst is the port ``scan_in[15]`` into
  ``u_lane7/scan_in[1]`` over one long net, as the flow's estimate said. Hold at FF misses
  -22.9 ps on 391 endpoints (compaction row-FIFO scan paths). Shift mode misses output setup
  from ``core_rst_n`` to ``res_valid`` by 3.57 ns at SS (7 endpoints).
- electrical: 367 pins over the 320 ps slew limit at SS (worst 651 ps at ``place12250/A``, a
  placement buffer).
- clocks: port-register skew at SS 67.0 ps against 55.6 ps (390 of 1,106 port registers), and
  clock slew at TT 123.6 ps against 60 ps at 16 pins of the ring reset pipeline.
- ir: 3.30% drop on VDD and 3.45% on VSS, both inside a partition copy (``u_lane0`` and
  ``u_lane1`` at x = 52 um), against the top's 1.5%.
- equiv and rtl: the ring scan chain enters each partition at ``scan_in[2]``, which the RTL
  ties to the top's ``scan_in[16]`` and the stitched layout chains through the partitions, so
  8 of 2,456 partition inputs differed; rtl then left 22 registers of the carry unit
  undecided, because its random runs need the other differences gone first. In each
  partition's final netlist ``scan_in[2]`` reaches only the SI pin of the ring chain's first
  flop, through buffers, so the inserted-logic table now holds those pins low with
  ``scan_en``; runs of equiv and rtl alone on a copy of the configuration then passed (6 of
  6 items each), and the configuration was changed to match.
- gatesim: see below.
- levels: the lane's own run is OPEN.

Gate-level simulation of the top under a random start
-----------------------------------------------------

Sign-off simulates the top's netlists with the partitions as RTL, once with every register
starting at one and three times from random states. All twelve tests pass from the all-ones
start and fail from every random one at the bench's time 1000, in the first cycles: an assertion of the
gather queue (a return for an entry that was not issued) or of the segmented adder fires in
a partition. The partitions' synchronous reset reaches them through the top's pipelined
reset, whose flops have no asynchronous clear (review item C4), so for the first cycles the
partitions see power-up values of that reset and of their own state, and their assertions,
which check whenever reset is low, fire. The lane's own sign-off run does not show this,
because there the partition is a gate netlist without assertions.

Two trials in a scratch checkout then ran sign-off's gatesim alone on T4's netlists with
guarded assertions. Arming each unit's assertions once reset had been seen high once left
two of the three random starts passing; the third failed at 3 ns, since the two-stage
pipeline can carry a high power-up bit ahead of the real reset. Arming them once reset has
been high for three cycles in a row passed all 24 items. That change is now in the RTL: each
unit's assertion block and its guard sit outside synthesis (``ifndef SYNTHESIS``), and the
design's logic is not touched. It is the one RTL change after the freeze (specification,
section RTL freeze). Synthesis of the changed RTL nonetheless gives other netlists (the
partition 17,906 cells against 17,959; why the ignored assertions changed the netlist was
not analysed), so the L2 and T4 layouts predate it
and ``make`` now rebuilds both levels.

Sign-off runs after ``make signoff``
-----------------------------------

All on T4's layout, in order:

- With every miss listed and ``runs/signoff.csv`` still without the top, the top's full run
  was repeated with ``--record`` (``-j 12``, commit 312acb8 with this record's pending rows)::

      SIGNOFF OPEN spmv_cluster (not signed off): 18 passed; open: gatesim, equiv, rtl, routing,
        ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna,
        rebuilt, faults, record

  Its figures (setup -3.5728 ns, the shift-mode output path; hold -22.9 ps; 145.8 mW) went
  into ``runs/signoff.csv``.
- A run after the change to the inserted-logic table (commit 1250a5f) and a lane run at
  commit cbd4948 were stopped part-way, because the RTL changed under them (the assertion
  guard, then its lint fix); they gave no verdict.
- The lane at commit a04cdee (``-j 7``): OPEN, 27 passed, open: slack (-1.7 ps), as before.
- The top at commit a04cdee with ``--record`` (``-j 14``)::

      SIGNOFF OPEN spmv_cluster (not signed off): 21 passed; open: routing, ir, drc, lvs, slack,
        clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

  equiv (6 of 6), rtl (6 of 6) and gatesim (24 of 24) now pass; the open items are those of
  the first run with the same figures, and ``runs/signoff.csv`` kept the same rows. This is
  the top's standing sign-off result.

Own checks on the top's final layout
====================================

Compliance report of the top (``flow/compliance.py`` on ``6_final.odb``), excerpt::

    PASS reserved_tracks: 0 of 66261 M7 shapes on a reserved track
    PASS padding: 0 sides short of padding over 18088 padded instances
    clock trunks: 277 trunk nets (the port nets and every net whose loads are all clock
      buffers, inverters or gates), trunk layers M6-M7
    clock trunks: on the trunk layers: M6 4997.1 um, M6-M7 2026 vias, M7 2465.7 um
    clock trunks: off the trunk layers beyond pin access: M2 40.4 um, M2-M3 27 vias, M3 91.9 um,
      M3-M4 51 vias, M4 141.9 um, M4-M5 133 vias, M5 274.9 um, M5-M6 451 vias
    FAIL clock_trunks: 205 trunk nets with wire off the trunk layers beyond pin access
      (549.0 um, 662 vias), 0 not routed, of 277 trunk nets

Figures (``flow/figures.py``): die 399.168 x 190.080 um (75,873.9 um2), every channel 4.75 to
5.18 um, SLVT 10.86% in the partition and 10.18% over the cluster (23,570 of 231,605 cells):
PASS. Scan shift on the top's final netlist: 17 chains, 2,148 cycles, PASS. Four-state reset
simulation of the top's final netlist: 7 control outputs known after reset, PASS (the 96 data
output bits are unknown at its end and not checked).

Flat timing (``flow/flat_timing.sh`` on both levels' sign-off netlists and SPEF, the eight
copies' parasitics read with ``-path``)::

    FIGURE flat_func_SS_setup_ns -0.4063
    FIGURE flat_func_SS_hold_ns 0.0099
    FIGURE flat_skew_core_clk_u_lane0_SS_ps 29.6 PASS (2482 registers, limit 80)
    FIGURE flat_skew_core_clk_cluster_SS_ps 195.2 FAIL (27656 registers, limit 100)
    FIGURE flat_insertion_core_clk_SS_ps 608.1 FAIL (27672 sinks, limit 595)
    FIGURE flat_skew_ring_clk_cluster_SS_ps 137.4 FAIL (597 registers, limit 100)
    FIGURE flat_insertion_ring_clk_SS_ps 428.5 PASS (597 sinks, limit 595)
    FIGURE flat_shift_SS_setup_ns -3.5728
    FIGURE flat_func_FF_setup_ns -0.1608
    FIGURE flat_func_FF_hold_ns -0.0229
    FIGURE flat_skew_core_clk_cluster_FF_ps 149.1 FAIL (27656 registers, limit 100)
    FIGURE flat_skew_ring_clk_cluster_FF_ps 110.0 FAIL (597 registers, limit 100)
    flat_timing: FAIL

The worst flat setup path is the port ``scan_in[15]`` into a scan register of ``u_lane7``
(-406.3 ps), over the same long net that the top's own run reports at -168.3 ps; flat timing
adds the partition's clock and internal path. The next worst are ``scan_in[13]`` into
``u_lane6`` (-164.3 ps) and a compaction path (-162.0 ps). Each partition's own skew (29.6 ps
at SS) passes; across the cluster the partitions' registers and the top's differ by 195 ps at
SS. Which side arrives late was not analysed; the top's tree hangs the partitions' clock pins
by an estimate of their insertion delay (r11), which the routed layout has not been held to. The lanes' delay-line registers (2,856 clock pins) have no
rising clock in OpenSTA once ``lane_id`` is tied, as listed before.

Before these runs, the scan, four-state and flat-timing checks were tried on a netlist written
from T3's global-route database in a scratch folder, to find faults in the checks before the
routed top existed: the first flat-timing try failed to link, because that netlist held the
physical-only cells, which the sign-off netlist leaves out.

What this run leaves
====================

- The top's detailed routing needs a new placement around x = 140 to 180 um (the crossbar
  patch); with it the routing, DRC and LVS misses should go, and the router may then also
  be given more passes.
- No timing round has run on the routed top: the long scan-input nets, the slew misses, hold
  at FF and the cluster skew need repair on extracted parasitics (an ECO stage), and the
  top's tree has to be balanced against the partitions' insertion delay.
- The shift-mode path from ``core_rst_n`` through the port gates to ``res_valid`` (-3.57 ns)
  is neither constrained nor analysed.
- The partitions' assertions under a random start, and the ring chain's ``scan_in[2]`` in
  the equivalence checks, are open (above), as is the IR drop of 3.3% inside the partition
  copies, whose cause has not been analysed.
