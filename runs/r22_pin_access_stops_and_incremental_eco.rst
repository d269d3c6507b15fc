=====================================================================================
r22: why the router stops on DRT-1231, and the top's ECO routing only what it changed
=====================================================================================

Since run T5, the ECO's detailed router has stopped with DRT-1231 (a pin without an access
point) at scattered register pins, two to three times a run at the top, and so did a plain
check route of an untouched routed partition. Release 1.0 therefore gave up on incremental
routing, and from run R3 on the top's ECO routed every net afresh in one full pass. Record
r21 showed what that costs: the full pass rerouted nets whose extracted wires the repair had
timed, and R4's worst setup and hold paths came from those new routes. This record finds the
cause of the stop, removes it, and covers run R7, a rebuild of both levels from an empty
build folder whose top ECO routes only what its repair changed.

The cause
=========

The router splits the die into workers. A worker collects each net whose kept wire ends or
has a via on a cell pin inside the worker's box, and then adds that pin's access points that
lie inside the same box; where none does, it stops the whole run with DRT-1231. A wire
normally ends on an access point, so the two fall together. It can, however, end elsewhere on
the pin's metal: a scan flop's D, SI and SE pins have a one-micron M2 bar, and the scan-enable
and chain nets run M2 wires along it. A worker boundary between such a contact and every
access point of the pin then stops the router, in whichever pass first puts a boundary there.

The partition shows it in three minutes. A check route of the rebuilt partition's routed
database at four threads, with nothing changed, stops in its first pass::

    [ERROR DRT-1231] Pin u_queue.element\[4\]\[31\]$_DFF_P_/SE does not have access point

That pin's only stored access point is on M1 at the bar's east end (x = 32.913 um), and its
net's wire meets the bar at x = 31.909 to 31.955 um, 0.96 um away. The same stop comes from
the main route's database, before fill, so fill plays no part.

The fix (flow/far_contacts.py)
==============================

Before an incremental routing attempt, the ECO frees every net whose wire meets a cell pin
farther from the pin's stored access point than 0.3 um, or 0.05 um on a pin with an M2 bar.
The router then routes those nets afresh, to access points that it chooses, with the nets
that the repair changed. Only the preferred access point is stored in the database, so the
limits count some contacts that sit on another access point; they cost a reroute, not a stop.
The check routes of the partition (four threads, each from the routed partition):

======================================= ============ ===================================
nets freed                              freed nets   result
======================================= ============ ===================================
none                                    0            DRT-1231 in pass 0 (SE above)
contacts over 0.3 um                    688          DRT-1231 in pass 2, at
                                                     ``u_mul.s1_row[86]``'s SI, whose
                                                     contact lies 0.063 um from it
contacts over 0.3 um, or 0.05 um on an  3,955        0 violations after pass 3, 1,335 s
M2 bar
======================================= ============ ===================================

Of the partition's 75,498 pin contacts, 6,339 lie past those limits, most on scan flops (SE
2,455, SI 1,868, D 1,404). The top's ECO now tries an incremental attempt first
(``ECO_ROUTE_ATTEMPTS=2``, ``ECO_FREE_FAR_UM=0.3``, ``ECO_FREE_BAR_UM=0.05``), and falls
back on the full pass with the port wires kept (r21) should the router still stop.

The whole stage (flow/eco.sh with the top's routing settings) on a copy of the rebuilt
partition, whose repair changes nothing, freed the same 3,955 nets and routed them::

    eco: 6339 of 75498 pin contacts lie over 0.30 um (0.05 um on M2 bars) from the access point, on 3955 nets (SDFHx1_ASAP7_75t_L/SE 2455, SDFHx1_ASAP7_75t_L/SI 1868, SDFHx1_ASAP7_75t_L/D 1404, BUFx8_ASAP7_75t_L/Y 107)
    eco: 3955 of 3955 nets with far pin contacts lose their wires
    eco: after SS setup 12.5 ps, tns 0.0 ps, hold 27.5 ps
    eco: after FF setup 171.9 ps, tns 0.0 ps, hold 5.2 ps
    eco: 0 router violations, 1347 s

The partition's own flow leaves these settings off, since its repair has nothing to route.

Run R7 (commit bfb1aa8)
=======================

R7 rebuilds both levels from an empty build folder, on a new machine, in a clean clone: the
partition and the top to its main route first (``make lane-final
build/spmv_cluster/5_2_route.odb THREADS=8``, started at 8ed87de, whose scripts for those
stages are bfb1aa8's), then ``make signoff THREADS=8`` at bfb1aa8, with the partition's ECO,
which changed nothing, kept (``-o build/spmv_lane/5_3_eco.odb``). The partition came out with
L3's figures (ECO extraction: setup +12.5 ps at SS, hold +5.1 ps at FF), and the top's ECO
read on the main route exactly what R4's read on R2's::

    eco: before SS setup -58.2 ps, tns -6624.2 ps, hold 5.1 ps
    eco: before FF setup 109.4 ps, tns 0.0 ps, hold -4.2 ps
    eco: 456 skew buffers (BUFx2_ASAP7_75t_L) on 390 clock pins, later by 0.7 to 44.1 ps at the slow corner; 118 short of their aim (118 stopped by their room), 9 past their room
    eco: 1073 cells added, 1 removed, 108 resized, 86 swapped in place, 0 moved
    eco: wires put back on 57599 nets, 5208 nets to route
    eco: 14146 of 187770 pin contacts lie over 0.30 um (0.05 um on M2 bars) from the access point, on 8781 nets (SDFHx1_ASAP7_75t_L/SI 4965, SDFHx1_ASAP7_75t_L/SE 4690, SDFHx1_ASAP7_75t_L/D 2837, AOI21x1_ASAP7_75t_R/Y 357)
    eco: 8781 of 8781 nets with far pin contacts lose their wires

The repair's own estimate ended as R4's did (setup -10.7 ps at ``u_lane7/scan_in[1]``, a path
that the flow times with the scan enable free, hold +10.0 ps with 26 buffers). The router
then routed about 14,000 of the top's 63,000 nets in its first attempt, without a stop: 48,763
violations after pass 0 (25 minutes), 5,888 after pass 1, 89 after pass 5, 10 from pass 10 to
12 and 0 after pass 13, in 107 minutes, where R4's full pass took 71::

    eco: after SS setup -35.5 ps, tns -122.0 ps, hold 24.3 ps
    eco: after FF setup 149.1 ps, tns 0.0 ps, hold 0.2 ps
    eco: after 1 slew and 0 capacitance violators
    eco: 0 router violations, 6423 s

A one-corner OpenSTA session on the ECO's database and extraction with the committed SDC
(scan enable held, as sign-off holds it) reads the same -35.5 ps at SS, on 18 endpoints: the
crossbar's bank registers (``bank_half[0]`` -35.5 ps, ``bank_word[9]`` -22.3, ``[12]``
-19.5, ``[15]`` -15.0, ``[13]`` -9.4, ``[3]`` -7.6) and three header registers behind
``hdr_data`` ports at -3.0 ps or better. The port paths that set R4's worst (-66.7 ps) now
pass. The worst path runs from ``u_lane6/req_entry[5]`` through three BUFx6f buffers and the
crossbar's arbiter into a BUFx10 that drives 23.0 fF to ``bank_half[0]`` (20.2 ps of wire
delay); that last net is one of the 8,781 that were freed for their pin contacts, so its
route is new and was not what the repair timed.

Sign-off of R7
==============

``make signoff`` then ran sign-off and the own checks on both final layouts (05:42 to 06:43
UTC)::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN spmv_cluster (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.03549 ns (at least 0), u_lane6/req_entry[5] to u_crossbar/bank_half[0]$_DFF_P_/D; 16 of 18225 endpoints miss, by 0.1222 ns in all
    fail hold/func/FF: -0.000469 ns (at least 0), nz_tdata[96] to u_compaction.u_value_skid.spare_data[96]$_DFF_P_/D; 2 of 18219 endpoints miss, by 0.000784 ns in all
    fail slew/func/SS: 1 pins over; worst u_lane6/scan_in[0] 0.5519 ns (at most 0.32)

=============================== =============== =============== ===============
top, sign-off                   R2 (release)    R4 (7e53bc1)    R7 (bfb1aa8)
=============================== =============== =============== ===============
setup at SS, worst              -43.5 ps        -66.7 ps        -35.5 ps
endpoints missing, total        113, -1.31 ns   29, -0.47 ns    16, -0.12 ns
hold at FF, worst               -9.9 ps (40)    -6.5 ps (5)     -0.5 ps (2)
slew pins at SS / TT / FF       13 / 5 / 5      3 / 1 / 1       1 / 1 / 1
ECO routing                     3 attempts      full pass, 71   incremental, 107
                                                minutes         minutes
DRC, LVS, routing, IR           pass            not run         pass
flat timing setup, hold         -128.3, -7.2 ps not run         -100.6, -3.3 ps
=============================== =============== =============== ===============

The top's record check passed with the recorded figures of R2, so ``runs/signoff.csv`` stays
as it is. Of the own checks, the compliance reports fail on clock trunk wire (partition 44.2
um on 31 of 58 trunk nets, as before; top 707.2 um on 166 of 338, the ECO's skew buffers
adding trunk nets) and flat timing fails on ``scan_in[12]`` into ``u_lane6`` (-100.6 ps at SS,
the net of the slew pin, 258 um from one BUFx16f at x = 54 um) and on hold at FF (-3.3 ps);
the scan shift, four-state reset, layout figures (SLVT 9.60% at the top), planted compliance
and round-trip checks pass. Flat timing reads the crossbar's worst bank register at -14.8 ps,
where sign-off's views read -35.5 ps.

What failed or was left:

- The freeing of nets with far contacts costs some accuracy: the worst path's last net is one
  of them. The limits were set on the partition, where they removed every stop; at the top
  they freed 8,781 nets, and the first pass met 48,763 violations among the kept wires, which
  made the incremental route slower than R4's full one.
- The slew pin ``u_lane6/scan_in[0]`` passed in R4 with the same repair; why R7's routing of
  that net differs has not been read.
- A second ECO round on R7's extracted result (``ECO_ROUNDS=2``) has not been run.

R7's final top, drawn by ``flow/picture.py`` from its final layout (cells coloured by unit, as
in the README's picture of R2), is ``runs/pictures/cluster_eco_r7.png``.
