==============================================================================
r25: partition views with setup arcs in context, and the top's M6 straps apart
==============================================================================

R10 gave both levels SIGNOFF PASS, but flat timing missed setup by 10.1 ps at SS on
``scan_in[13]`` into ``u_lane6``, a path that the top's timing on the partition's view read
at +23.1 ps (r24). This record covers the cause's fix in the partition's views, the closing
round run again on R10's layout with them (run R11) and its sign-off, and a trial of the top's
M6 straps set apart for the clock trunk wire (run T10). Figures are the flow's own unless
sign-off or flat timing is named.

Setup arcs in context
=====================

``write_timing_model`` gives each partition input one setup and one hold value, computed at
the input transition that the constraints set. The views were written with none, while at
the top the partition's inputs see up to 255 ps at SS, so each setup arc read the
partition's first cells on the path faster than the top drives them. On R10's layout,
``u_lane6/scan_in[1]`` sees 73.8 ps, and the partition's first cell on the path, a hold
buffer, takes 49.3 ps there, against 29.4 ps for the next BUFx2 at 14 ps of input slew (r24).

``flow/views.tcl`` now writes each corner's model twice in its session when ``CONTEXT`` names
a file of input transitions: once with none, as before, and once at those transitions, the
clock inputs still at none, and the second model's setup arcs replace the first's. A pin
whose arc is missing, doubled or of another shape in the second model stops the stage
(FLW-0135 to FLW-0140). The other arcs stay at no input transition:

- hold arcs: a slower input reaches the partition's registers later, so the hold value at
  no transition is the larger one, which is the pessimistic side for hold;
- setup arcs with the clock at no transition: the capture clock then arrives earliest inside
  the partition, the pessimistic side for setup;
- clock-to-output and clock tree arcs, which depend on the clock's transition alone, are as
  before.

The transitions come from ``constraints/spmv_lane.context.sdc``, a generated and committed
file: ``flow/lane_context.tcl`` (``make lane-context``) reads the top's final layout and
extraction at SS and writes, for each partition input that the top drives, the worst
transition over the eight copies, rounded up to the next 5 ps. The committed file was written
from R10's layout::

    lane_context: 303 inputs over 8 copies, largest 255 ps, written to constraints/spmv_lane.context.sdc

The largest are ``bank_half`` (255 ps), ``load_data[12]`` (235 ps) and ``bank_word[2]`` (225
ps). The partition's final views of R7's layout then read, from ``make`` (the count line of
that version reported the smallest change as 0.0; the committed script reports it as read,
and the arcs themselves are the same)::

    views: 308 setup arcs taken at the input transitions of spmv_lane.context.sdc, 308 changed, by 0.0 to 53.7 ps
    views: 308 setup arcs taken at the input transitions of spmv_lane.context.sdc, 308 changed, by 0.0 to 46.8 ps
    views: 308 setup arcs taken at the input transitions of spmv_lane.context.sdc, 308 changed, by 0.0 to 36.5 ps

for SS, TT and FF. Read from the SS Liberty, each input's larger setup value grew, by 1.5 ps
at the tied ``lane_id`` pins (5 ps) up to 52.7 ps at ``bank_half``.

The top on these views
----------------------

R10's routed top timed in OpenSTA on the new views (its extraction, the functional
constraints, SS) reads::

    worst slack max -12.7
    top SS max: 1 endpoints below 0
    top SS max: 12 endpoints below 10

The one endpoint is flat timing's: ``scan_in[13]`` to ``u_lane6/scan_in[1]``, arrival
1,331.6 ps against 1,318.9 ps required (library setup time 22.2 ps at the pin). Flat timing
read that path at -10.1 ps and the old views at +23.1 ps, so the views now time it 2.6 ps
pessimistically instead of 33.2 ps optimistically.

Run R11: the closing round on R10 with these views
===================================================

The ECO's closing round ran by hand on R10's routed result (``ECO_ROUNDS=2
ECO_FIRST_ROUND=3 ECO_CLOSE=1``, the top's other settings as in the Makefile, eight
threads), in a clone of 5870061 whose ``Makefile``, ``flow/views.tcl``,
``flow/lane_context.tcl`` and context file were those of d92eaff, with the new views. From
its log::

    eco: before SS setup -13.9 ps, tns -13.9 ps, hold 23.6 ps
    eco: before FF setup 155.8 ps, tns 0.0 ps, hold 8.9 ps
    eco: before 0 slew and 0 capacitance violators
    eco: threshold-voltage pass 1, 3 endpoints under 5.0 ps, 3 cells swapped
    eco: 3 cells swapped to a faster threshold voltage (R to SL 3) of 3 tried
    eco: after the threshold-voltage swaps SS setup 6.1 ps, tns 0.0 ps, hold 23.6 ps
    eco: 0 cells added, 0 removed, 0 resized, 3 swapped in place, 0 moved
    eco: wires put back on 62984 nets, 0 nets to route
    eco: after SS setup 6.1 ps, tns 0.0 ps, hold 23.6 ps
    eco: after FF setup 155.8 ps, tns 0.0 ps, hold 8.9 ps
    eco: after 0 slew and 0 capacitance violators
    eco: no nets to route, detailed routing not run, 113 s

The round took 8 minutes (16:28 to 16:36 UTC on 27 December). The three swaps keep every
wire, so R11's layout is R10's with three cells at another threshold voltage; the picture of
R10 stands for it. ``make`` in the same clone, with the top's ECO result and the partition's
layout given as made (``-o``), then wrote the partition's views through the Makefile (the
lines above) and the top's final layout, extraction and GDS.

Sign-off of R11
---------------

``flow/signoff.sh`` (``THREADS=6``) in that clone, from 16:44 to 17:45 UTC::

    FAIL  compliance_lane  11 s  (see build/verdicts/compliance_lane.log)
    PASS  compliance_plant  52 s
    FAIL  compliance_cluster  52 s  (see build/verdicts/compliance_cluster.log)
    PASS  figures_lane  2 s
    PASS  figures_cluster  3 s
    PASS  scan_lane  19 s
    PASS  scan_cluster  217 s
    PASS  xprop_lane  12 s
    PASS  xprop_cluster  112 s
    PASS  roundtrip  64 s
    PASS  signoff_lane  973 s
    PASS  signoff_cluster  2386 s
    PASS  flat_timing  286 s
    SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    11 passed, 2 failed

Sign-off of the top on the new views: setup +6.1 ps at SS (``u_lane7`` to
``u_crossbar/bank_half[0]``), hold +8.8 ps at FF, 0 DRC markers judged (177 of 882
windows), static drop 1.06% (VDD), 147.16 mW; its record check passed 16 of 16 against the
recorded figures. Flat timing, from its report::

    FIGURE flat_func_SS_setup_ns 0.0115
    FIGURE flat_func_FF_hold_ns 0.0051
    FIGURE flat_shift_SS_setup_ns 0.8647
    FIGURE flat_skew_core_clk_cluster_SS_ps 77.3 PASS (30512 registers, limit 100)
    FIGURE flat_insertion_core_clk_SS_ps 547.8 PASS (30528 sinks, limit 595)
    FIGURE flat_skew_ring_clk_cluster_SS_ps 23.4 PASS (597 registers, limit 100)
    flat_timing: PASS

The worst flat setup path is still ``scan_in[13]`` to ``u_lane6/req_word[11]``, now at
+11.5 ps; the partition copies' core_clk skew is 26.1 to 30.7 ps.

=============================== =============== ===============
top                             R10             R11
=============================== =============== ===============
setup at SS (sign-off)          +6.1 ps         +6.1 ps
hold at FF (sign-off)           +8.8 ps         +8.8 ps
setup at SS (flat timing)       -10.1 ps        +11.5 ps
hold at FF (flat timing)        +5.1 ps         +5.1 ps
SIGNOFF, top and partition      PASS, PASS      PASS, PASS
own checks failed               3               2 (compliance)
trunk wire off M6-M7 (own)      759.7 um        759.7 um
=============================== =============== ===============

The M6 straps apart (T10)
=========================

At R7's global route, 27 of 268 trunk nets had guides below M6 (546.6 um, r23), and part of
the cause is the top's M6 straps: VSS and VDD 0.288 um wide, 0.096 um apart, a pair 0.672 um
tall every 5.4 um, taller than a 0.57 um gcell, so about one gcell row in ten has no free M6
track. T10 sets the two straps of each pair half a period apart (``-spacing 2.412`` for
``-spacing 0.096`` in ``flow/pdn_cluster.tcl``, same width and pitch), so that each strap
covers at most about half a gcell row. It ran in a copy of R11's build folder with that change
(then uncommitted), with ``make THREADS=4`` from the top's scan insertion (the new views) through
global routing in 25 minutes. ``flow/trunk_guides.py`` on the two global routes::

    R7   trunk_guides: 268 trunk nets, 27 with guides below the trunk layers, 546.6 um below and 7301.7 um on them
    T10  trunk_guides: 259 trunk nets, 13 with guides below the trunk layers, 261.6 um below and 7419.7 um on them

The global route has no overflow, and its own estimate reads setup +5.1 ps at SS and hold
+10.0 ps at FF. The largest left are the ring clock's centre net (35.9 um below M6),
``clknet_0_clktrunk_core_tap_3_clk`` (30.2 um), ``clknet_4_4__leaf_clktrunk_core_tap_4_clk``
(30.2 um, all of it below M6) and four row-FIFO and result-FIFO entry clocks. The M6 guide
picture of T10's global route is ``runs/pictures/top_m6_guides_t10.png``.

T10's detailed route (the stage's own settings, eight threads, beside R11's sign-off) ran to
0 violations in 72 minutes (32,041 after the first pass, ten passes; R7's main route 30,710
and ten). The compliance report on the two main routes, before any ECO::

    R7   FAIL clock_trunks: 135 trunk nets with wire off the trunk layers beyond pin access (709.4 um, 343 vias), 0 not routed, of 268 trunk nets
    T10  FAIL clock_trunks: 126 trunk nets with wire off the trunk layers beyond pin access (458.1 um, 341 vias), 0 not routed, of 259 trunk nets

Off-layer wire on M4 fell from 386.4 to 151.2 um and on M5 from 242.8 to 217.3 um; reserved
tracks and padding stay clean. The nets whose guides still lay below M6 keep most of theirs
(the ring clock's centre net 35.8 um, ``clknet_0_clktrunk_core_tap_3_clk`` 30.4 um, four FIFO
entry clocks 15 to 26 um each), and the other nets, about 110, carry short jogs beyond pin
access, as before. Read from T10's guides, of the 258 um below M6 on the nets with more than
10 um each, 165.8 um are vertical runs on M5 where the trunk's vertical layer is M7, and
92.2 um horizontal runs on M4, such as the ring clock's centre net along y = 100.3 um beside
the core trunk's own M6 run. With M6 no longer cut off, the vertical layer is what limits:
M7 keeps one track in four reserved and carries a supply strap every 1.024 um. A probe
tested it on T10's tree database: the global route alone, without the stage's repair, with
M7 given its whole capacity (no layer adjustment there) and, for comparison, with the stage's
0.15 on every layer (``flow/trunk_guides.py`` on each)::

    M7 at 0.15   trunk_guides: 259 trunk nets, 14 with guides below the trunk layers, 241.1 um below and 7349.0 um on them
    M7 at 0      trunk_guides: 259 trunk nets, 12 with guides below the trunk layers, 175.0 um below and 7411.7 um on them

So M7's capacity accounts for about a quarter of what is left. Two FIFO entry clocks
(``u_compaction.u_row_fifo.g_entry[43]`` and ``[30]``, 26.2 and 23.9 um) get no guide on
M6 or M7 at all in either run, as if the stage's layer range for clock nets were not applied
to them; that was not read further.

Sign-off's static drop check, run alone on each main route (``--only ir -D
final_odb=...5_2_route.odb``), reads the same drop with the straps apart::

    R7   ir_drop_pct 1.0567 (VDD 7.397 mV), VSS 1.01%
    T10  ir_drop_pct 1.0573 (VDD 7.401 mV), VSS 1.01%

The straps apart are in the flow from commit 5adbcc4 (``flow/pdn_cluster.tcl``).
They halve the trunk guides below M6 and cut the main route's trunk wire off its layers by a
third, with the same drop, no overflow and no router violation, but they do not remove it:
the compliance rule stays open at the top.

Run R12: a rebuild from an empty build folder
=============================================

``make signoff THREADS=8`` in a clean clone of 5adbcc4, with an empty build folder, started
at 18:26 UTC (a first start at d92eaff was stopped in the top's global placement when the
straps were taken into the flow). The partition came out as R7's: its ECO read setup
+12.5 ps at SS and hold +5.1 ps at FF and changed nothing, and its three Liberty views are
byte for byte those that R11 was signed off on. The top's synthesis netlist is R7's, and its
global route repeats T10's (the same guide counts, setup +5.1 ps and hold +10.0 ps in the
stage's estimate, no overflow). Its detailed route ran to 0 violations in 69 minutes with the
same pass counts as T10, and its compliance report reads as T10's::

    FAIL clock_trunks: 126 trunk nets with wire off the trunk layers beyond pin access (458.1 um, 341 vias), 0 not routed, of 259 trunk nets

Its ECO's extraction of the main route reads::

    eco: before SS setup -101.6 ps, tns -6851.0 ps, hold 12.4 ps
    eco: before FF setup 132.8 ps, tns 0.0 ps, hold -5.6 ps
    eco: before 57 slew and 0 capacitance violators

against -58.2 ps and -6,624.2 ps for R7's main route, so the global-route estimate (+5.1 ps)
is 106.7 ps better than extraction here, against 45 ps in R7. 282 endpoints miss at SS, the
worst 30 all in the crossbar (``bank_half``, ``bank_word``, ``gnt_grant``, ``bank_valid``,
``after``), on paths from the partitions' request outputs: the worst,
``u_lane7/req_entry[2]`` to ``u_crossbar/bank_half[0]``, leaves the partition at 170.5 ps of
slew on a 25.7 fF net (384.7 ps from the partition's clock pin) and ends through a BUFx6f
whose 27.5 fF net reaches the register at 128.3 ps. These paths start at the partition's
clock-to-output arcs, which the context does not change. The same path on R7's main route
(its extraction, read the same way) arrives at 1,496.0 ps against R12's 1,553.5 ps: the
output net carries 18.8 fF (124.9 ps of slew) there, the crossbar's logic on the path is made
of other cells after the earlier stages' repairs, and the capture clock arrives 16.5 ps later
(411.5 against 395.0 ps) with 13.1 ps less setup time at the register (82.2 against 128.3 ps
of slew). Which of the changes since R7 (the context views in the earlier stages' repairs, the
straps apart) moved these paths was not read apart. The first round's repair added 982 cells, resized 124 and
swapped 106, and read -68.4 ps on its estimate before setup repair; its routing of 5,100
changed nets and the 8,754 far-contact nets was running when the session stopped, and the
stop ended the run. The build folder is kept, and ``make`` resumes from the ECO stage.

What stays open
===============

- R11 is not a release and was made by hand from saved results (R10, from R8, from R7). No
  ``make`` run from an empty build folder has been through the committed ECO, nor through
  the views' setup arcs in context, and the context file comes from R10's layout; a new top
  layout may move the transitions at the partition's inputs, and ``make lane-context`` then
  writes them again, which changes the views and so the top.
- The context views' setup arcs are pessimistic where a copy sees less than the worst
  copy's transition, and they bound only the transitions that the file lists: a top layout
  whose pin transition rises above the file's value is timed optimistically at that pin.
  Flat timing measures that case; nothing in sign-off does.
- Clock trunk wire off its layers, at both levels: the partition's 44.2 um of short jogs on
  M2 to M4 and, at the top, the nets that still get guides below M6 and the detailed router's
  short jogs beyond pin access; no ECO or sign-off has run on T10's main route.
- No make run from an empty build folder has finished on the committed flow: R12 stopped in
  its ECO, from a main route 101.6 ps short at SS.
