=====================================================================================
r24: a closing ECO round at the top: threshold-voltage swaps, routing of what changed
=====================================================================================

R8 left the top 20.8 ps short of setup at SS on 3 endpoints, 1.4 ps short of hold at FF on one
and one pin over the slew limit (r23). A third full round (R9) showed why more rounds do not
converge: each frees about 8,800 nets for their far pin contacts, and their new wires move
timed paths by tens of picoseconds. This record covers a closing round that changes as little
as it can (run R10) and the sign-off of its result.

What the round does
===================

``flow/eco.sh`` ends the stage with a closing round when ``ECO_CLOSE=1`` (the top's setting
since commit fcfb42e). It runs ``flow/eco.tcl`` with ``ECO_CLOSING=1`` on the rounds' routed
result, which it keeps as ``5_3_eco_rounds.odb`` and ``.spef``:

- extraction, port references and the router's markers as in every round;
- setup by threshold-voltage swaps alone (``swap_vt_for_setup`` in ``flow/eco_steps.tcl``),
  timed on the extracted parasitics before the resizer estimates anything from global routes.
  The kit's R, L and SL twins of a cell share one layout (``same_layout``), so a swap keeps
  every wire. For each endpoint under the margin, the cells of its worst path are tried
  largest stage delay first, at SL and then L; a swap stays when the endpoint gains at least
  0.1 ps and the hold slack through the cell's output stays at or above the hold margin (or
  does not fall where it already lay below). Registers, clock network cells, partitions and
  cells kept from repair are left alone;
- ``repair_design`` and the extracted slew repair, as in every round, then hold repair;
- no useful skew, no setup repair by buffers or resizing, no slew repair on global routes;
- margins of 5 ps for setup and hold (``ECO_CLOSE_SETUP_MARGIN``, ``ECO_CLOSE_HOLD_MARGIN``),
  since R8's own extraction after its routing read sign-off's setup to 0.1 ps and its hold
  0.7 ps better than sign-off.

Its routing frees no far-contact nets and never every net: an attempt that stops with
DRT-1231 frees the nets near that pin, port nets aside, and a second stop at the same pin, or
a stop on each of ``ECO_CLOSE_ATTEMPTS`` (default 3), ends the stage with an error.

``repair_design`` stays in the closing round because without it the extracted slew repair's
buffer insertion stopped the first attempt at this run with a floating-point exception in the
legalizer (``Signal 8``, ``dpl::Opendp::pointOffMacro`` under
``rsz::Resizer::insertBufferPostProcess``), the crash that run R4 had met the same way.

Run R10
=======

The closing round ran by hand on R8's routed ECO result (``ECO_ROUNDS=2 ECO_FIRST_ROUND=3
ECO_CLOSE=1``, the top's other settings as in the Makefile, eight threads), from a working
tree whose ``flow/eco.sh``, ``flow/eco.tcl`` and ``flow/eco_steps.tcl`` are those of commit
fcfb42e. From its log::

    eco: before SS setup -20.8 ps, tns -24.0 ps, hold 22.6 ps
    eco: before FF setup 152.3 ps, tns 0.0 ps, hold -0.7 ps
    eco: before 1 slew and 0 capacitance violators
    eco: threshold-voltage pass 1, 17 endpoints under 5.0 ps, 9 cells swapped
    eco: 9 cells swapped to a faster threshold voltage (R to SL 4, L to SL 5) of 22 tried
    eco: after the threshold-voltage swaps SS setup 5.9 ps, tns 0.0 ps, hold 22.6 ps
    eco: after the threshold-voltage swaps FF setup 155.8 ps, tns 0.0 ps, hold -0.7 ps
    eco: 4 nets repaired for extracted slew with wires of at most 100 um, 3 cells added; 0 output port buffers resized to BUFx6f, 3 input port nets left
    eco: 7 cells added, 0 removed, 0 resized, 9 swapped in place, 0 moved
    eco: 41 kept nets with M1 or M2 wire over a changed cell routed again
    eco: wires put back on 62932 nets, 52 nets to route
    eco: repair done, 437 s
    eco: after SS setup 6.1 ps, tns 0.0 ps, hold 23.6 ps
    eco: after FF setup 155.8 ps, tns 0.0 ps, hold 8.9 ps
    eco: after 0 slew and 0 capacitance violators
    eco: 0 router violations, 2752 s

The seven cells are two buffers of ``repair_design`` (``RSZ-0034 Found 2 slew violations``),
three of the extracted slew repair (one a net, ``RSZ-0055``) and two hold buffers
(``RSZ-0046 Found 2 endpoints with hold violations``, ending at +8.9 ps on its estimate). The
52 nets routed are those of the new cells and 41 neighbours whose M1 or M2 wire crossed them,
three of them clock leaf and gate nets. The router took 17 minutes for its first pass over
the die (614 violations), 17 for the second (73) and under a minute each for the five after
it, and ended at 0 violations. No far-contact net was freed, so every other net kept the
wire that the round's extraction had timed, and the router did not stop on DRT-1231. The whole round took 54 minutes, against R8's 84.

Sign-off of R10
===============

``make signoff THREADS=6 -o build/spmv_lane/5_3_eco.odb`` in a clean clone of commit
fcfb42e, whose build folder held R7's partition and R10's ECO result (with the ECO stage's
stamp written by the clone's own rule, so that make took the result as built), ran the
finishing stages, sign-off and the own checks (13:29 to 14:41 UTC)::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL spmv_cluster (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail pending/*: nothing fails under the pending row spmv_cluster:electrical: remove the row
    fail pending/*: nothing fails under the pending row spmv_cluster:slack: remove the row
    fail setup_slack_ns: 0.006114, recorded as -0.020817 (within 0.0222)

Every item of the slack and electrical checks passed, so their pending rows were taken out of
``signoff/pending``, and ``signoff run signoff/spmv_cluster.toml --only slack --record --out
build/signoff_record`` wrote the new slack figures into ``runs/signoff.csv`` (setup 0.006114
ns, hold 0.008834 ns). A second full run of the top in the same clone, ``signoff run
signoff/spmv_cluster.toml -j 8`` (14:46 to 15:22 UTC), gives::

    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        33 of 33 items passed, 232 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sustained_nz_per_cycle=7.11 synth_cells=52440 die_area_um2=85996 core_area_um2=85548 cell_area_um2=8326.6 wire_length_um=7.0319e+05 power_mw=147.16 period_ns=1.111 setup_slack_ns=0.006114 hold_slack_ns=0.008834 timed_endpoints=44690 exceptions=13 excepted_endpoints=16711 max_delays_ns=11.111
    SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It is the top's first SIGNOFF PASS. Function-mode setup at SS is +6.1 ps, worst
``u_lane7/req_entry[0]`` to ``u_crossbar/bank_half[0]`` as in R8, then ``after[123]`` (+7.4)
and ``bank_word[10]`` (+8.2); hold at FF is +8.8 ps (``ring_req_wdata[7]`` into
``creg_wdata[7]``); shift mode +1.06 ns setup at SS. The static drop is 1.06% as in R8, power
147.16 mW, DRC 0 judged violations, 163,607 instances.

The own checks of the first run (``build/verdicts``; ``signoff_cluster`` is that run's
FAIL above)::

    FAIL  compliance_cluster  63 s  (see build/verdicts/compliance_cluster.log)
    FAIL  compliance_lane  15 s  (see build/verdicts/compliance_lane.log)
    PASS  compliance_plant  68 s
    PASS  figures_cluster  5 s
    PASS  figures_lane  1 s
    FAIL  flat_timing  305 s  (see build/verdicts/flat_timing.log)
    PASS  roundtrip  94 s
    PASS  scan_cluster  295 s
    PASS  scan_lane  19 s
    FAIL  signoff_cluster  2870 s  (see build/verdicts/signoff_cluster.log)
    PASS  signoff_lane  1155 s
    PASS  xprop_cluster  127 s
    PASS  xprop_lane  14 s
    FAIL clock_trunks: 177 trunk nets with wire off the trunk layers beyond pin access (759.7 um, 451 vias), 0 not routed, of 359 trunk nets
    FAIL clock_trunks: 31 trunk nets with wire off the trunk layers beyond pin access (44.2 um, 58 vias), 0 not routed, of 58 trunk nets
    flat_timing: FAIL func_SS setup slack -0.0101 ns

Flat timing passes hold (+5.1 ps at FF) and every clock target (``core_clk`` skew 77.3 ps over
the cluster, insertion 547.8 ps at SS); the layout figures give 9.73% SLVT cells at the top.
Flat timing read the first run's sign-off outputs; the second sign-off run judged the same
layout and parasitics. ``make views THREADS=4 -o build/spmv_lane/5_3_eco.odb`` in the same
clone then wrote all eighteen hand-off views of both levels from R10's final layouts
(15:27 to 15:31 UTC); a first ``make views`` without ``-o`` started the partition's ECO
again, since ``flow/eco.sh`` and ``flow/eco.tcl`` had changed, and was stopped before it
wrote anything but its extraction. The closed layout, coloured by unit, is
``runs/pictures/cluster_close_r10.png``.

Before and after
================

=============================== =============== =============== ===============
top                             R7 (sign-off)   R8 (sign-off)   R10 (sign-off)
=============================== =============== =============== ===============
setup at SS, worst              -35.5 ps        -20.8 ps        +6.1 ps
endpoints missing, total        16, -0.12 ns    3, -0.024 ns    none
hold at FF, worst               -0.5 ps (2)     -1.4 ps (1)     +8.8 ps
slew pins at SS                 1 (552 ps)      1 (620 ps)      none
cells changed by the last round 1,073 added,    171 added,      7 added,
                                86 swapped      86 swapped      9 swapped
nets routed by the last round   5,208 and 8,781 1,063 and 8,865 52
                                far-contact     far-contact
ECO routing of the last round   107 minutes     75 minutes      46 minutes
flat timing setup, hold         -100.6, -3.3 ps -92.2, +1.0 ps  -10.1, +5.1 ps
trunk wire off M6-M7 (own)      707.2 um        742.5 um        759.7 um
=============================== =============== =============== ===============

Open
====

- R10 was made by hand: the closing round ran on R8's saved result, and R8 itself resumed
  R7's ECO at its second round with 3da5fd4's scripts. No ``make`` run from an empty build
  folder has been through the committed ECO (the slew buffers held through the setup repair,
  the port nets kept on a second routing attempt, three routing attempts, the closing round).
  A check of the rounds' path after this change, the partition's ECO on R7's routed
  partition with the new ``flow/eco.sh`` and ``flow/eco.tcl``, repaired nothing (setup
  +12.5 ps, hold +5.1 ps), routed nothing and ended without an error; it did not reach the
  routing attempts.
- Flat timing fails by 10.1 ps at SS on ``scan_in[13]`` into ``u_lane6``'s first core-chain
  register, where the top's timing with the partition's view reads +23.1 ps. The view's setup
  arc at the partition's ``scan_in[1]`` is a single value taken with no input transition,
  while at the top the pin sees 73.8 ps of slew after 250 um of spine; the partition's first
  cell on the path, a BUFx2 hold buffer, takes 49.3 ps there against 29.4 ps for the next
  one at 14 ps of input slew (read from the flat report and the view). The partition's SS
  view written again from the same layout in a scratch session, with the transitions that the
  top gives the path (``set_input_transition`` 73.8 ps on ``scan_in[1]`` and 25.1 ps on
  ``core_clk``), has a setup arc of +4.2 ps at that pin instead of -13.7 ps (and a hold arc
  18.0 ps smaller), 17.8 ps of the 33.2 ps; the rest is not read apart.
- A probe of what such views would show at the top, in scratch sessions on R10's final
  layout: the worst slew at each partition input pin over the eight copies (305 pins, up to
  251 ps at SS on ``bank_half`` and 125.5 ps on ``scan_in[1]``; ``core_clk`` 25.8 ps) was
  given to ``flow/views.tcl`` as ``set_input_transition`` lines appended to the partition's
  functional SDC, for SS and FF, and the top was timed on those views one corner a session.
  Hold at FF stays +8.8 ps; setup at SS falls from +6.1 to -5.4 ps, on 2 endpoints below 0 and
  15 below 5 ps: ``u_lane6/scan_in[1]`` (-5.4 ps, the path that flat timing fails) and
  ``u_crossbar/bank_half[0]`` (-0.5 ps, 6.6 ps lower, since the clock's transition also slows
  the partition's clock-to-output arcs). The views' arcs are taken at no input transition
  while their inputs' limit is the kit's 320 ps, so the top is timed optimistically at every
  partition input. The fix this points to is a transition budget at the partitions' inputs:
  views characterized at the budget, with the budget as their inputs' max_transition, so that
  the top's repair keeps each pin under it. It changes the views and needs the top's ECO
  again, and is not in the flow.
- The closing round's router reworked a kept trunk net (``clknet_0_clktrunk_core_tap_7_clk``,
  14.5 um off its layers after it, not among R8's twenty largest), and the top's trunk wire
  off M6-M7 rose from 742.5 to 759.7 um. The trunk compliance at both levels stays open for
  the reasons in r23.
- The threshold-voltage swaps are timed on the extracted parasitics, and the round's own
  extraction after its routing read sign-off's setup to the tenth of a picosecond (+6.1 ps)
  and its hold 0.1 ps better (+8.9 against +8.8 ps). The 0.1 ps gain and the hold rule of the
  step ran once, as written; no other setting was tried.
