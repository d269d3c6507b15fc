====
Runs
====

Each run is ``make all`` unless noted, with 5% derates and 33 ps setup uncertainty. The
placement runs P1 to P6 are at the slow corner with ideal clocks. From L1 on, WNS is setup at
SS and hold is the worst hold slack at FF, after the stage named. Area is the die (core for
the lane in P1 to P6).

=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========
run level   stage     commit   WNS ps    TNS ps   hold  ovf  DRC          die um2    instances
=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========
P1  lane    placement 18911fb+ -45.0     -644.5   n/a   n/a  n/a          6,374      19,341
P2  top     placement 18911fb+ -50.2     -148.3   n/a   n/a  n/a          72,590     65,442
P3  lane    placement 62a3d0c  -111.4    -4,581.6 n/a   n/a  n/a          6,570      22,085
P4  top     placement 62a3d0c  -94.4     -555.2   n/a   n/a  n/a          72,590     66,348
P5  lane    placement 4ce91c0  -8.5      -34.1    n/a   n/a  n/a          6,374      19,072
P6  top     placement 4ce91c0  -7.0      -7.1     n/a   n/a  n/a          72,590     60,161
L1  lane    sign-off  2f0d72c  +12.7     0.0      +9.5  0    0            6,682      20,973
T1  top     tree      ffd6358  -130.4    -23,175  -37.6 n/a  n/a          75,873     n/a
L2  lane    sign-off  fb2961a  -1.7      -3.6     +7.4  0    0            6,682      21,164
T2  top     tree      fb2961a  -0.2      -0.2     +5.6  45k  n/a          75,874     n/a
T3  top     grt       790d22b  -170.7    -22,077  -49.9 11k  3,411        75,874     62,293
T4  top     sign-off  92a54f8  -168.3    -59,340  -22.9 11k  2,094        75,874     146,151
L3  lane    sign-off  1882332  +10.5     0.0      +5.1  0    0            7,381      21,249
T5  top     grt       fccedc5  -47.3     -723     -11.1 0    n/a          85,996     61,845
T5  top     route     db90b42  -79.7     -5,731   -23.8 0    5            85,996     163,880
T6  top     grt       47e0c0e  +4.9      0.0      +10.0 0    n/a          85,996     61,507
T6  top     route     47e0c0e  -65.7     -5,611   -9.9  0    0            85,996     61,507
T6  top     sign-off  849cc30  -66.0     -2,272   -11.5 0    0            85,996     164,262
T7  top     grt       da36efd  -99.9     -1,858   -25.1 0    n/a          85,996     n/a
T8  top     grt       da36efd  -83.5     -224     +10.0 0    n/a          85,996     n/a
T6E top     sign-off  da36efd  -37.3     -410     +2.0  0    0            85,996     164,336
T6F top     sign-off  da36efd  -12.0     -48      +3.0  0    0            85,996     164,385
R1  top     route     6ca01a5  -63.8     -7,386   -13.2 0    0            85,996     n/a
T6T top     grt       663f272  -35.2     -90.2    +10.0 0    n/a          85,996     n/a
T9  top     grt       663f272  -13.2     -13.2    +10.0 0    n/a          85,996     n/a
R2  top     route     9703cf3  -71.8     -11,568  -4.2  0    0            85,996     n/a
R2  top     eco       9703cf3  -43.5     -1,400   -1.6  0    0            85,996     n/a
R3  top     eco       901c038  -66.0     -631     -5.7  0    0            85,996     n/a
R4  top     eco       7e53bc1  -66.7     -474     -6.5  0    0            85,996     n/a
R5  top     eco       aec89de  n/a       n/a      n/a   0    n/a          85,996     n/a
R7  top     route     bfb1aa8  -58.2     -6,624   -4.2  0    0            85,996     n/a
R7  top     eco       bfb1aa8  -35.5     -122     +0.2  0    0            85,996     n/a
R7  top     sign-off  bfb1aa8  -35.5     -122     -0.5  0    0            85,996     163,412
R8  top     eco       3da5fd4  -20.8     -24      -0.7  0    0            85,996     n/a
R8  top     sign-off  3da5fd4  -20.8     -24      -1.4  0    0            85,996     163,605
R10 top     eco       fcfb42e  +6.1      0.0      +8.9  0    0            85,996     n/a
R10 top     sign-off  fcfb42e  +6.1      0.0      +8.8  0    0            85,996     163,607
T10 top     grt       d92eaff+ +5.1      0.0      +10.0 0    n/a          85,996     n/a
T10 top     route     d92eaff+ n/a       n/a      n/a   0    0            85,996     n/a
R11 top     eco       d92eaff  +6.1      0.0      +8.9  0    0            85,996     n/a
R11 top     sign-off  d92eaff  +6.1      0.0      +8.8  0    0            85,996     163,607
R12 top     route     5adbcc4  -101.6    -6,851   -5.6  0    0            85,996     n/a
R13 lane    sign-off  eb6433b  +10.5     0.0      +5.1  0    0            7,381      21,249
R13 top     grt       eb6433b  +5.6      0.0      +6.7  0    n/a          85,996     n/a
R13 top     route     eb6433b  -76.0     -2,942   -1.4  0    0            85,996     n/a
R13 top     eco       eb6433b  +8.2      0.0      +5.8  0    0            85,996     n/a
R13 top     sign-off  eb6433b  +8.3      0.0      +7.2  0    0            85,996     163,436
R14 top     ports     6716635  -4.7      -5.4     -3.9  0    0            85,996     n/a
R14 top     eco       e362589  +6.8      0.0      +6.2  0    0            85,996     n/a
R14 top     sign-off  e362589  +6.7      0.0      +6.5  0    0            85,996     163,417
=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========

P1 and P2 ran on a working tree between commits (depth 16); P3 to P6 on the commits named.
L1 is sign-off's own figures for function mode (shift mode misses, see r07); its DRC column
is the router's count, and sign-off's DRC check passed. T1 is the top on L1's views, after
the tree; its global routing had not converged when it was recorded (r08).
L2 is sign-off's own figures (function mode; shift mode passes). T2 is the flow's estimate
after the tree on L2's views, at eight threads; its overflow column is that of the first
global route, 44,579 gcell-layer overflows, nearly all over the partitions (r11). T3 continues T2 from its tree
with the partitions read as plain cells while the global router builds its grid; its
figures are the flow's estimates at the end of global routing (SS setup, FF hold, 10,940
overflow), and its DRC column is the detailed router's count after its ninth pass, when the
run was stopped unconverged (r12). T4 continues T3 from its global-route database with the
detailed router ended after its pass 10, then fill, GDS and sign-off: its figures are
sign-off's (function mode; shift mode misses -3.57 ns on a reset-to-output path), its DRC
column the router's count, its overflow T3's, and its instances include 82,465 fill and
decap cells (r13). L3 is the partition rebuilt from the frozen RTL on the outline of the
RTL freeze, with sign-off's own figures; it is the first SIGNOFF PASS (r14). A rebuild of L3
from an empty build folder at commit fccedc5, on another machine, repeated its sign-off
figures exactly. T5 is the top on L3's views with the taller spine, the crossbar's
hierarchy kept and the FIFO clock gates driving their registers directly. Its first row is
the flow's estimates at the end of global routing; its second is sign-off's own figures
(function mode) on the routed database without the ECO, which stopped in its router, with
the detailed router's final count in the DRC column and fill and decap cells among the
instances (r15). T6 is the top with the fixes found on T5: pins off the supply straps,
whole repeater chains removed in stitching, leaf buffers below the FIFO clock gates, long
clock wires cut, the denser M8 and M9 meshes and a second setup repair at global routing. Its
first row is the flow's estimates at the end of global routing; its second is the ECO
session's extraction of the routed database before repair, with the detailed router's final
count, and the instances of global routing (no fill yet) (r16). T6's sign-off row is sign-off's
figures on its final layout after its ECO (TNS from the ECO's extraction, DRC the ECO
router's count); that run left the partitions' power and currents out, since the
partition's layout had been written again after its own sign-off run. T7 reruns T6's tree
and global routing, and T8 only its global routing, with the calibrated wire model; their
rows are the flow's estimates at the end of global routing, and neither was routed. T6E is
the ECO stage run a second time on T6's routed database, with the calibrated wire model; its
row is sign-off's figures on its final layout, TNS from the ECO's extraction. T6F runs the
ECO stage a third time, on T6E's ECO database; its row is sign-off's figures on its final
layout (r17, r18). R1 is release 1.0, one ``make signoff`` from a clean checkout, whose row
is the ECO session's extraction of the routed top before repair; its ECO routing stopped
three times on DRT-1231 and it had no sign-off run (r18). T6T is T6's placement with the spine
clock trunk, through the tree and global-routing stages at three and four threads, and T9 a new top from synthesis to global
routing at 663f272 (partition views with the input slew limit, port buffers back at their
pins and the spine trunk); both rows are the flow's estimates at the end of global routing,
and neither was routed (r18). R2 is release 1.0 started again at 9703cf3; its first row is
the ECO session's extraction of the routed top before repair, its second that session's
extraction after the ECO's repair and routing, each with the router's final count (r19). R3
is the top's ECO stage with the steps on the extracted timing (useful skew, extracted slew
repair, the fast corner's port reference register), run by ``make`` on a copy of R2's build
from R2's main route; its row is sign-off's slack and electrical checks on its final layout
(``--only slack,electrical``) with the ECO router's count (r20). R4 is the same with the
reference register taken on the extracted parasitics, 15 ps of hold kept at skewed registers
and the nets behind new repair buffers in the slew repair (r20). R5 is the same ECO on a copy
of R2's build with the north and south port nets spaced; it was stopped in its routing pass
and has no figures (r21). R6, the same with the port nets' wires kept, ended unfinished in its
routing pass when its machine was replaced. R7 is both levels rebuilt from an empty build
folder on the new machine, ``make signoff THREADS=8`` in a clean clone whose ECO routes only
what its repair changed and the nets of pins met away from their access points (r22); its
rows are its ECO session's extraction before repair and after its routing, each with the
router's final count, and its third is sign-off's figures (TNS from the ECO's extraction, DRC
the ECO router's count). Its ECO read the same figures on its main route as R4's ECO read on
R2's (-58.2 ps and -6,624.2 ps at SS, -4.2 ps hold at FF), so the rebuild repeated R2's
layout to that point. R8 is a second ECO round (``ECO_ROUNDS=2``, resumed at round 2 with
``ECO_FIRST_ROUND=2``) on R7's routed ECO result; its first row is the round's extraction
after its routing, its second sign-off's figures from ``make signoff`` in a clean clone of
3da5fd4 whose build folder held R7's partition and R8's ECO result (r23). R10 is the ECO's
closing round (``ECO_CLOSE=1``, past the rounds with ``ECO_FIRST_ROUND=3``) on R8's routed
result; its first row is the round's extraction after its routing, its second sign-off's
figures (r24), from ``make signoff`` in a clean clone of fcfb42e whose build folder held R7's
partition and R10's ECO result, and from a second ``signoff run`` of the top in that clone
once the pending rows that no longer failed were taken out and the slack figures recorded.
R11 is the closing round run again on R10's routed result with the partition's views whose
setup arcs are taken at the top's input transitions (r25), in a clone of 5870061 with the
views, Makefile and context file of d92eaff; its first row is the round's extraction (it
routed nothing), its second sign-off's figures from ``flow/signoff.sh`` in that clone.
T10 is the top rebuilt from scan insertion through global routing on the same views with the
two M6 straps of each pair set half a period apart (a change to ``flow/pdn_cluster.tcl`` in
the trial build only, hence the ``+``); its first row is the global-routing stage's estimates,
its second the detailed router's final count (the stage times nothing).
R12 is ``make signoff THREADS=8`` in a clean clone of 5adbcc4 with an empty build folder; its
row is its ECO session's extraction of the main route before repair, with the detailed
router's count, as for R7. It was still in its ECO when this session stopped (r25).
R13 is ``make signoff THREADS=8`` in a clean clone of eb6433b, the ring master's change, with
an empty build folder. Its partition row is sign-off's figures from a ``signoff run`` of the
partition alone in a clone of fd26a03 on R13's partition layout, its first top row the
global-routing stage's estimates and its second the ECO session's extraction of the main
route before repair, with the detailed router's count, as for R7 and R12 (r26). Its third
top row is the ECO's closing round on its own extraction, its fourth sign-off's figures from
``flow/signoff.sh``'s checks in a clone of 251b482 on R13's layouts, where the top's
sign-off fails on one slew pin and the record (r27). Its ECO stage was resumed by hand at
the first round's second routing attempt after a session stop.
R14 is R13's top carried on from its ECO result by ``make cluster-final THREADS=8`` in a
clone of each commit named, with R13's build folder: its first row is the port buffer
stage's own extraction after its routing, its second the closing round run again on that
result, its third sign-off's figures on its final top (r28).
The top's slack in P2 to P6 rests on the lane's placed views. Records of the runs that decided
something:

- ``r01_cycle_model.rst``: the rate at each queue depth and the depth floor
- ``r02_first_synthesis.rst``: cell counts and the choice of depth 20
- ``r03_port_gate_release.rst``: readys that opened before the logic left reset
- ``r04_signoff_bench_build.rst``: the testbench hang under sign-off's build
- ``r05_placement.rst``: placement of both levels and the three path fixes
- ``r06_mutants.rst``: mutant survivors and the tests that now catch them
- ``r07_lane_back_end.rst``: the lane's tree, routing and first full sign-off run
- ``r08_top_back_end.rst``: the top on the lane's final views, through the tree
- ``r10_lane_second_pass.rst``: shift-mode constraints, the scan enable's hold and port buffers
- ``r11_top_spine.rst``: why the top's global routing overflowed, the spine, the pins and the
  clock gates and partitions hung by arrival
- ``r12_top_routing.rst``: the global router's M7 over the partitions, the top's global and
  detailed routing (T3)
- ``r13_top_first_layout.rst``: the top's detailed routing, where its violations lie, its
  GDS, ``make signoff`` and the top's first full sign-off run (T4)
- ``r14_frozen_rtl_lane.rst``: why the assertion guard changed the netlist, and the partition
  on its frozen outline (L3)
- ``r15_top_spine_and_clock_gates.rst``: the top on the taller spine, the FIFO clock gates
  and the global route without overflow (T5)
- ``r16_eco_and_top_fixes.rst``: the ECO on T5, the causes of T5's flat-timing, clock-slew,
  drop and pin misses, and the top with their fixes (T6)
- ``r17_top_final_layout.rst``: the top's first final layouts and sign-off runs (T6, T6E),
  the setup lost between the estimates and extraction, and where the calibrated wire model
  goes (T7, T8)
- ``r18_release_and_fourth_eco.rst``: release 1.0, sign-off of T6F, the fourth ECO round
  (T6G) and the spine clock trunk (T6T, T9)
- ``r19_release_trunk_pass.rst``: release 1.0 at 9703cf3 (R2), the ECO router's full-route
  fallback and the partition's trunk pass (L3T)
- ``r20_eco_on_extracted_timing.rst``: the ECO's useful skew, extracted slew repair and port
  reference register (runs R3 and R4), and its scaled wire model in its own extraction
- ``r21_eco_full_route_causes.rst``: what the ECO's full routing pass changed in R4, and the
  spaced port nets of R5
- ``r22_pin_access_stops_and_incremental_eco.rst``: the cause of the router's DRT-1231 stops,
  and the rebuild R7 whose ECO routes only what it changed
- ``r23_second_eco_rounds.rst``: the second and third ECO rounds (R8, R9), the slew buffers
  that the setup repair removed, and the trunk nets that global routing puts below their
  layers
- ``r24_closing_round.rst``: the ECO's closing round (threshold-voltage swaps, routing of
  only what changed) on R8's result, and the top's first SIGNOFF PASS (R10)
- ``r25_context_views.rst``: the partition views' setup arcs at the top's input transitions,
  the closing round on R10's result with them and its sign-off with flat timing passed (R11),
  and the top's M6 straps set apart (T10)
- ``r26_ring_accept_and_shift_capture.rst``: the ring master's accept during a ring reset, the
  shift mode's capture across the two clocks, and the rebuild on the changed RTL (R13)
- ``r27_r13_eco_and_final.rst``: R13's ECO, resumed after a stop, its final top and sign-off
  of both levels on it, and the slew pin on ``nz_tdata[21]``'s port buffer
- ``r28_port_buffer_eco.rst``: the port buffer stage that mends that slew pin, the closing
  round after it, and sign-off of both levels on the result (R14)

The CI run of commit 63f5e16 (``bash .ci/run`` in a clean clone with an empty HOME) passed
all eleven checks in about 11 minutes; sign-off's function checks passed at both levels. The
CI run of commit 849cc30 passed all eleven in about 35 minutes, at a lower priority beside
T6's ECO at twelve threads. The CI run of commit 81cc9a6 passed all eleven in about 26
minutes, beside T6E's sign-off.
The CI run of commit 0fafe3a (clean clone, empty HOME, with a global-routing test of the top
beside it) passed all twelve checks, the mutant proofs among them, in 627 seconds.
The CI run of commit 818d132 passed all twelve in 680 seconds.
The CI run of commit 4aef9ea passed all twelve in 673 seconds, and that of d90dab4 (R10's
record) all twelve in 550 seconds, and that of af785e0 all twelve in 566 seconds.
The CI run of commit d92eaff (the context views) passed all twelve in 641 seconds, and that
of 5fa658e all twelve in 622 seconds.
The CI run of commit fd26a03 (the ring master's change and its testbench case) passed all
twelve in 666 seconds, beside R13.
The CI run of commit 155082a passed all twelve in 878 seconds, beside R13's ECO.
The CI run of commit 251b482 passed all twelve beside R13's sign-off, and that of 2fed1d7
(R13's record and recorded figures) all twelve in about 620 seconds.
The CI run of commit f529cec (R14's sign-off and record) passed all twelve in about 11
minutes.
