===========================================================================
r18: release 1.0, sign-off of T6F, and the fixes for the next top build
===========================================================================

This record covers the release run (one ``make signoff`` from a clean checkout, which did not
finish), the final
layout and sign-off of T6F (the third ECO round), a fourth ECO round (T6G) with three fixes
for the slew and setup that T6E and T6F left, and the designed clock trunk of the top, judged
on T6's placement at the tree stage and at global routing (T6T). Figures are the flow's own
unless sign-off or flat timing is named.

Release 1.0
===========

Release 1.0 is one ``make signoff THREADS=8`` in a clean clone of commit 6ca01a5, with an
empty build folder, started at 04:23 UTC. The partition was built, routed and given its ECO
and views by 04:44, and the top's detailed routing ended with no violation at 06:47 (1 hour
36 minutes). The top's ECO read, before its repair::

    eco: before SS setup -63.8 ps, tns -7386.3 ps, hold 13.8 ps
    eco: before FF setup 110.2 ps, tns 0.0 ps, hold -13.2 ps
    eco: before 239 slew and 0 capacitance violators
    eco: 403 cells added, 3 removed, 108 resized, 151 swapped in place, 0 moved
    eco: wires put back on 61116 nets, 2615 nets to route

Its first routing session stopped in pass 2 on DRT-1231 at
``u_compaction.u_row_fifo.g_entry[26].value[0]`` (SI), and ``flow/eco.sh`` started the
second with that register's nets freed. The second stopped in pass 2 too, at
``g_entry[19].value[0]`` (SI), a register 1.6 um from the first, whose SI pin a hold buffer
drives, as the first's does::

    pass                 0        1       2
    first session        25,576   3,231   stopped at 60% (DRT-1231)
    second session       25,613   3,255   stopped (DRT-1231)
    third session        25,634   3,235   stopped (DRT-1231)

The third stopped at ``g_entry[19].value[3]`` (SI), beside the second. Each session took
about 50 minutes to reach its stop, and the run was stopped by hand at 09:56 UTC, ten minutes
into the fourth and last attempt that ``flow/eco.sh`` allows, without sign-off runs or
verdicts. The retry of
``flow/eco_route.tcl`` now frees the nets of every cell within 5 um of such a pin (commit
6c22346): on the release's repaired database that is 697 nets on 589 cells for the first
stop, and that window holds the registers of the second and third stops too.

Sign-off of T6F
===============

T6F is the ECO stage run a third time, on T6E's ECO database (r17). Its final
layout (finish, extraction and GDS by make at commit 81cc9a6, four threads) was signed off
with ``--record`` (four jobs, 90 minutes, of which DRC took 83)::

    SIGNOFF FAIL spmv_cluster (not signed off): 23 passed; failed: routing, ir, lvs, clocks,
    record; open: slack, electrical

As for T6E, routing, IR, LVS and clocks failed only on pending rows that the checkout of
81cc9a6 still carried (they were removed from the project afterwards), and record because the
figures were being written. Every item under those checks passed:

====================================== ======================================= =============
check                                  T6F (sign-off)                          T6E (sign-off)
====================================== ======================================= =============
routing, LVS (traced to the pins)      clean                                   clean
DRC, 177 of 882 windows                0 judged markers                        0
static drop                            1.06% VDD, 1.01% VSS                    1.06%, 1.01%
core_clk port-register skew, SS        20.2 ps (at most 55.6)                  20.2 ps
clock slew at TT                       43.6 ps worst, 0 of 7,917 pins over     43.6 ps
setup, function mode, SS               -12.0 ps, 10 of 18,225 endpoints        -37.3 ps, 43
hold, FF                               +3.0 ps                                 +2.0 ps
slew over 320 ps at SS / TT / FF       40 / 9 / 9 pins                         33 / 1 / 1
power at TT                            145.5 mW                                145.5 mW
====================================== ======================================= =============

The worst setup path is ``u_lane6/req_entry[1]`` to ``u_crossbar/bank_word[50]``, and the worst
slew pin is still the input port buffer of ``hdr_data[115]`` (456 ps at SS). The third round
bought 25 ps of setup for seven more slew pins: its repair, on the calibrated wire model,
fixed setup with buffers and sizes whose nets extraction reads slower than the repair did.

Our own checks on T6F's final layout::

    FAIL flat_timing 292 s    setup -169.7 ps at SS (scan_in[13] into u_lane6, as on T6E),
                              hold +2.6 ps at FF; core_clk skew 188.5 ps SS, 158.6 ps FF;
                              insertion 606.9 ps; ring_clk skew 151.9 ps SS, 104.7 ps FF
    FAIL compliance 37 s      169 of 228 trunk nets with wire off the trunk layers (1,289.5 um)
    PASS figures 4 s
    PASS scan_shift 208 s
    PASS xprop 95 s

T6F is the best final layout of the top so far, and ``runs/signoff.csv`` now holds its
figures.

Three fixes for slew and setup
==============================

Commit af3c689 carries three changes, each from a cause read on T6E and T6F:

- The partition's Liberty views now give every input the kit's ``default_max_transition``
  (320 ps at each corner). ``write_timing_model`` leaves it out, so the top's repair never saw
  the 833 ps of slew with which ``scan_in[13]`` reached ``u_lane6`` (flat timing's worst path
  on T6E and T6F). With the limit, the ECO's extraction of T6F reads 112 slew violators
  instead of 40.
- The north and south port buffers go back to their pins. On T6E's layout 152 of them stood
  more than 10 um from their pin's x, up to 80 um (``hdr_data[107]`` to ``[121]``), so the
  port's driving cell, which no repair may resize, drove up to 155 um of wire. The spine stage
  and the top's ECO now move each such buffer to the spine's edge below its pin
  (``flow/port_buffers.tcl``), and the legalizer places it.
- The top's ECO repairs with margins: 15 ps of setup, 20% of slew and 10% of capacitance.
  After its routing, extraction had read 26 ps (T6E) and 15 ps (T6F) worse than the repair's
  own estimate, and ``repair_design`` had found 30 of the 76 slew violators that extraction
  showed (T6E), and 19 of 33 (T6F).

T6G: a fourth ECO round with the fixes
======================================

T6G runs the ECO stage of af3c689 on T6F's ECO database, with the new partition views. Its
first try stopped in the ECO's global route with one gcell one track over (capacity 22, usage
23, at 179, 112 um) after its 10 congestion iterations; the top's ECO now gets 30 (commit
9749420), and with them the route converged::

    eco: before SS setup -12.0 ps, tns -39.9 ps, hold 26.4 ps
    eco: before FF setup 122.8 ps, tns 0.0 ps, hold 5.1 ps
    eco: before 112 slew and 0 capacitance violators
    port_buffers: 152 port buffers moved back to their pins' x, the furthest by 79.9 um
    eco: 523 cells added, 1 removed, 96 resized, 88 swapped in place, 151 moved
    eco: 2476 kept nets with M1 or M2 wire over a changed cell routed again
    eco: wires put back on 60420 nets, 3813 nets to route

``repair_design`` with the margins found 232 slew violations and inserted 474 buffers on 222
nets, and the setup repair worked on 97 endpoints and ended short of its margin. So the
margins and the new partition views make the repair do far more than in T6E and T6F (3,813
nets to route against 764), most of it on the long nets into the partitions that the views'
slew limit now exposes.

T6G has no routed result. Its first routing session was killed by the kernel's out-of-memory
handler while the release run routed the top beside it (about 20 GB each, of 47 GB). The
second ran beside the release's routing too, and was stopped by hand after its first pass
(40,900 markers), when the release's router had to be restarted on DRT-1231, so that the
release run had the machine to itself. The repaired database is kept in the build cache.

The clock trunk along the spine (T6T)
=====================================

The hanging rounds of ``flow/cts_hang.tcl`` leave the cluster's clock skew near 190 ps at SS.
``flow/cts_trunk.tcl`` (commit 663f272, ``CLOCK_TRUNK``) builds a designed structure instead.
For each clock, a repeated trunk runs from the west port to the spine's middle and splits to
the four columns, with no trunk net over 60 um. Each column buffer drives a buffer at each
partition pin and a register root in the column's middle, which feeds the taps of the top's
register trees and the column's clock gates. The tree builder makes only the trees below the
taps (``-clk_nets``), and each group is padded to the latest one with delay buffers, the
partitions counting with their views' insertion delay. A first trunk with 103 um branches
read well on placement estimates, but on its global routes the west branch became a
staircase of M6 and M7 jogs around the crossbar's M6 wiring, 63 ps late, which is why the
trunk nets are now cut at 60 um.

We judged it on T6's placement (run T6T, three threads) with an estimate from the tree stage,
which counts each partition as its pin's arrival plus its view's clock-tree path:

==================================== ============= =========== ====================
on T6's placement                    T6's tree     trunk       trunk, global routes
==================================== ============= =========== ====================
core_clk cluster skew, SS / FF       159.9 / 141.7 49.3 / 30.7 57.3 / 33.5
ring_clk cluster skew, SS / FF       130.1 / 94.9  19.1 / 11.4 21.5 / 13.2
insertion delay, SS                  612.5 ps      484.0 ps    497.1 ps
spread of partition pin arrivals, SS 103.8 ps      0.6 ps      3.7 ps
worst clock slew at a register, TT   40.6 ps       29.7 ps     not read
hold buffers of the tree stage       4,840         2,823       n/a
hold buffers of global routing       553           n/a         648
==================================== ============= =========== ====================

The same estimate reads T6's tree at 159.9 and 141.7 ps where flat timing of the routed T6E
read 189.0 and 158.9 ps, so we expect the routed skew of the trunk some 20 to 30 ps above its
estimate, inside the 100 ps target. Flat timing also places the partitions' registers 174 to
205 ps behind their pin at SS, against 151 to 192 ps in the views.

The global-routing stage on the trunk's tree ended with no overflow, hold +10.0 ps at FF and
setup -35.2 ps at SS (T6: +4.9 ps). The three worst endpoints are ``scan_in[12]``,
``[15]`` and ``[13]`` into ``u_lane6`` and ``u_lane7``, the same long scan-input nets that
flat timing flags; the trunk clocks the east partitions earlier than the hanging did, which
took the slack that hid them. This run read the partition views of L3, without the input
slew limit, so its repair did not buffer those nets. T9 (below) repeats it on the new views.

T9: the next top build, to global routing
=========================================

T9 builds the top afresh at commit 663f272 (all of the above: partition views with the input
slew limit, port buffers back at their pins in the spine stage, and the spine trunk), from
synthesis to global routing, at four threads. The spine stage moved 148 port buffers back to
their pins (up to 80.1 um). At global routing:

======================================== ================ ================
end of global routing                    T6 (47e0c0e)     T9 (663f272)
======================================== ================ ================
overflow                                 0                0
setup at SS, WNS / TNS                   +4.9 / 0.0 ps    -13.2 / -13.2 ps
hold at FF                               +10.0 ps         +10.0 ps
hold buffers of the stage                553              409
core_clk cluster skew, SS / FF (est.)    not read         57.2 / 31.1 ps
ring_clk cluster skew, SS / FF (est.)    not read         23.5 / 15.5 ps
core_clk insertion delay, SS (est.)      not read         496.4 ps
======================================== ================ ================

The skew rows are the estimate described above, on T9's global routes. The long scan inputs
are gone from the worst paths: the placement stage's repair now buffers them. The one
endpoint that misses is ``hdr_data[107]`` to ``u_compaction.header_data[102]``; the input's
budget counts from the late arrival of its reference register (481.8 ps with the derate) and
the capturing register's early arrival is 406.5 ps. T9 has not been routed, since
two detailed routes of the top do not fit in memory together; its database at global routing
is kept in the build cache.

The top's surviving mutants
===========================

Sign-off's mutants check on T6F (and on T6E) passes with two survivors, both a lost reset:
lane 3's queue ``eligible`` bits and lane 7's ``product_nonzero``. Port traces of all twelve
testbench runs, from the normal, all-ones and two random starts, were identical with and
without each mutant, and an internal probe showed both registers zero from the second and
fourth reset edge. Every core reset that the specification allows lasts over 140 core cycles,
so no test of specified behaviour can catch them; ``tb/README.rst`` gives the reasoning. No
proof under an assumed minimum reset length was run.

What failed or was not checked
==============================

- T6G's first ECO try stopped on global-route congestion, and its first routing session was
  killed for memory (above).
- The trunk has been judged at the tree stage and at global routing only; it has not been
  routed, extracted or flat-timed, and its trunk wire has not been held to the compliance
  report.
- The tree-stage figures of T6T come from an estimate made for this comparison (placement
  parasitics, both corners loaded in one session), not from a project check.
