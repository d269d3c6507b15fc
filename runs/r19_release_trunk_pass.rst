======================================================================================
r19: release 1.0 at 9703cf3, the ECO router's last attempt, the partition's trunk pass
======================================================================================

This record covers the second start of release 1.0, a full-route fallback for the ECO's
router, and a third attempt at the partition's clock trunk layers (run L3T). Figures are the
flow's own unless sign-off or flat timing is named.

Release 1.0
===========

Release 1.0 was started again as one ``make signoff THREADS=8`` in a clean clone of commit
9703cf3, with an empty build folder, at 10:09 UTC on 26 December, with no other detailed
route on the machine. The partition's back end and views took 25 minutes and came out as
before (setup +12.5 ps at SS, hold +5.1 ps at FF, no ECO change). The top was built with the
spine clock trunk, the partition views' input slew limit, the port buffers at the spine's
edge and the ECO's margins, and matched T9 to its global routes (-13.2 ps at SS on
``hdr_data[107]`` into ``u_compaction.header_data[102]``, 409 hold buffers).

=========================== ========== =============================================
stage                       ended      result
=========================== ========== =============================================
partition views             10:34      setup +12.5 ps, hold +5.1 ps
top placement               10:44
top tree                    10:49      spine trunk
top global routing          10:57      0 overflow, setup -13.2 ps
top detailed routing        12:03      0 violations (1 hour 6 minutes)
ECO repair                  12:11      241 cells added, 156 resized, 205 swapped
ECO routing                 14:20      third session, 0 violations
final layout                14:21
=========================== ========== =============================================

The ECO's extraction of the routed top, before and after its repair::

    eco: before SS setup -71.8 ps, tns -11567.6 ps, hold 4.5 ps
    eco: before FF setup 96.0 ps, tns 0.0 ps, hold -4.2 ps
    eco: before 209 slew and 0 capacitance violators
    eco: routing attempt 1 stopped at u_carry.segment_pipe\[37\]$_DFF_P_/SE (DRT-1231)
    eco: routing attempt 2 stopped at load_data\[91\]$_DFF_P_/D (DRT-1231)
    eco: after SS setup -43.5 ps, tns -1400.0 ps, hold 19.6 ps
    eco: after FF setup 128.7 ps, tns 0.0 ps, hold -1.6 ps
    eco: after 13 slew and 0 capacitance violators
    eco: 0 router violations, 3483 s

The two stops lay at pins far apart (a carry register's SE, a load register's D), as in the
first release run, and the third session routed through. Each stop cost about 40 minutes. A
plain check route of an untouched routed partition stopped the same way (L3T below), so
DRT-1231 here does not come from the ECO's edits, and the flow now goes to the full route of
the next section after the first stop (commit 09b97fc, after the release commit).

The worst setup paths after the ECO end at the crossbar's bank registers
(``u_crossbar/bank_word[3]``, -43.5 ps) and at the compaction's header registers fed from the
``hdr_data`` ports (``header_data[72]``, -40.7 ps). The north and south ports sit over the
partitions, so such a port's net crosses a partition on M7 to its buffer at the spine's edge
(``hdr_data[107]``: pin at y = 207.3 um, buffer at y = 126.6 um), and the port's driving cell
alone takes about 100 ps there.

Sign-off of the release
-----------------------

``flow/signoff.sh`` ran from 14:22 to 15:14 UTC (eight jobs; the top's DRC took 33 minutes)::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL spmv_cluster (not signed off): 27 passed; failed: record; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.043461 ns (at least 0), u_lane6/req_entry[5] to
      u_crossbar/bank_word[3]$_DFF_P_/D; 113 of 18225 endpoints miss, by 1.31 ns in all
    fail hold/func/FF: -0.009859 ns (at least 0), nz_tdata[39] to
      u_compaction.u_value_skid.spare_data[39]$_DFF_P_/D; 40 of 18219 endpoints miss
    fail slew/func/SS: 13 pins over; worst u_lane6/scan_in[0] 0.7 ns (at most 0.32)
    fail setup_slack_ns: -0.043461, recorded as -0.012 (within 0.0222)
    9 passed, 4 failed

The record check compares with ``runs/signoff.csv``, which then held T6F's figures from a
checkout with hand-run ECO rounds. Since ``make`` reproduces R2 and not T6F, the slack figures
were renewed from the release's build afterwards (``signoff run --only slack,electrical
--record``, which wrote ``period_ns``, ``setup_slack_ns`` and ``hold_slack_ns``). The other
recorded figures (power, wire length, cell area) are still T6F's, which lie within the
check's 2% of R2's (power 145.5 against 146.5 mW).

====================================== ============================ ============================
check                                  R2 (release, sign-off)       T6F (sign-off)
====================================== ============================ ============================
routing, DRC (177 windows), LVS        pass                         pass
static drop                            1.06% VDD, 1.01% VSS         1.06%, 1.01%
setup, function mode, SS               -43.5 ps, 113 endpoints      -12.0 ps, 10
hold, FF                               -9.9 ps, 40 endpoints        +3.0 ps
slew over 320 ps at SS / TT / FF       13 / 5 / 5 pins              40 / 9 / 9
power at TT                            146.5 mW                     145.5 mW
====================================== ============================ ============================

The worst slew pin, ``u_lane6/scan_in[0]``, is the end of the core chain port ``scan_in[12]``:
the port's input buffer at the west edge drives a BUFx16f repair buffer at x = 50 um, and that
drives 58.4 fF over 263 um of spine wire to the partition's pin at x = 313 um, with 696 ps
of slew there. The ECO's design-rule repair left it. Flat timing's worst setup path is the
same net (-128.3 ps).

Our own checks::

    FAIL compliance_cluster  clock_trunks: 140 trunk nets off the trunk layers (738.5 um, 395 vias)
    FAIL compliance_lane     clock_trunks: 31 trunk nets off the trunk layers (44.2 um, 58 vias)
    PASS compliance_plant, figures_lane, figures_cluster, scan_lane, scan_cluster,
         xprop_lane, xprop_cluster, roundtrip
    FAIL flat_timing         func SS setup -128.3 ps, func and shift FF hold -7.2 ps

The spine trunk meets every clock target of flat timing on the routed layout:

================================= ============ ============ ============
figure (flat timing)              R2, SS       R2, FF       T6F, SS
================================= ============ ============ ============
core_clk skew over the cluster    48.7 ps      33.7 ps      188.5 ps
core_clk skew in a partition      30.7 ps      26.3 ps      30.7 ps
core_clk insertion delay          521.5 ps     326.9 ps     606.9 ps
ring_clk skew over the cluster    33.0 ps                   151.9 ps
ring_clk insertion delay          438.8 ps
================================= ============ ============ ============

The top's compliance report on the main route (before the ECO) read 709.4 um on 135 of 268
trunk nets, so the ECO added little. ``make views`` in the same clone wrote the eighteen
hand-off views of both levels in six minutes (14:28 to 14:34, beside sign-off), with the
top's function-mode views at -43.46 ps of setup at SS.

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
