=====================================================================
r20: ECO steps on the extracted timing, useful skew (runs R3 and R4)
=====================================================================

This record covers two new ECO runs of the top on release 1.0's routed database (run R2's
``5_2_route.odb``), each with steps that read the extracted timing before any repair
(``flow/eco_steps.tcl``). Figures are the flow's own unless sign-off is named. Sign-off
figures come from ``signoff run signoff/spmv_cluster.toml --only slack,electrical`` on the
run's final layout, which is no sign-off run.

How the runs were made
======================

Each run is ``make cluster-final THREADS=8 -o build/spmv_lane/5_3_eco.odb`` in a clean clone
of its commit, with a copy of R2's build folder. The partition's stages were not run again
(``-o`` keeps the partition's ECO database, whose stamp the changed ECO scripts renew); its
extraction and views were written again since the clone's files are newer, and came out with
the same content, so the top's stages up to its main route kept their stamps. Each run
therefore starts at the top's ECO on R2's main route (-71.8 ps at SS, 209 slew violators).
``make`` from an empty build folder at these commits would run the partition's ECO again with
the same settings as R2 (the new steps are set for the top only).

What R2 left and why
====================

Three readings of R2's final layout, in sessions that load one corner as sign-off does, set
the steps:

- The 112 top registers that miss setup at SS (crossbar bank registers behind
  ``u_lane6/req_entry``, compaction output and header registers) have at least 110 ps of setup
  on the paths that they launch (30 ps for one) and 12 to 200 ps of hold at FF. The paths into
  them are long by structure (the partition's field leaves ``u_lane6`` 342 ps after its clock
  pin, crosses the spine in three buffers and meets about 14 levels of bank logic), and R2's
  repair stopped at -30.6 ps on its own estimate.
- The ECO reads the SDC before the parasitics, so the port budgets' reference register
  (``at_mean_arrival``) is chosen on unextracted clock wires.
- R2's ECO listed 103 slew violations on its estimates where extraction showed 209; the
  resizer's estimates of an unrouted or long net read faster than its routed wire.

The steps
=========

``flow/eco_steps.tcl``, each switched on for the top in the Makefile:

- Port references (``ECO_PORT_REFERENCES``): the ECO's sessions read the constraints only once
  the extracted parasitics are in, so that ``at_mean_arrival`` takes its register on them.
- Extracted slew (``ECO_SLEW_WIRE_UM``): the nets whose pins exceed the slew limit less the
  margin on the extracted parasitics are listed before any change, and after
  ``repair_design`` each of them, and each net behind a buffer that ``repair_design`` put on
  one, is repaired on its own (``rsz::repair_net_cmd`` with a wire length limit of 100 um and
  a 50% slew margin). The kept nets between the north and south ports and their buffers are
  not rebuffered: an output port's buffer is resized to BUFx6f instead, and an input port's
  net is counted and left.
- Useful skew (``ECO_SKEW_MAX_PS``): each top register that misses the setup margin at SS takes
  a later clock through BUFx2 delay buffers on its clock pin (``insert_buffer -load_pins``), by
  what it needs, up to 50 ps, where the paths that it launches, its hold at FF, sign-off's
  port-register window (port registers within 40 ps of the mean arrival) and the cluster's
  skew target (every register within 75 ps of the earliest) leave room.
- Hold repair with 10 ps of margin (``ECO_HOLD_MARGIN``), and one full routing pass
  (``ECO_ROUTE_ATTEMPTS=1``): every signal wire is freed and the router works from the guides,
  since R2 lost 64 minutes to two DRT-1231 stops of its incremental passes.

``flow/eco.sh`` also takes ``ECO_ROUNDS`` for a second repair and route on the routed result;
it was not run.

R3 (commits 45442fa and 901c038)
================================

R3 used the fast corner's own reference register for both corners, kept 5 ps of hold at
skewed registers, and repaired the extracted slew list after ``repair_design`` with its 20%
margin. Its first start (16:13 UTC) stopped in the repair (``RSZ-3006``, a rebuffer of the
kept net ``res_data[36]``); commit 901c038 resizes such a port's buffer instead, and the run
was started again at 16:24 UTC and ended at 18:04. Its repair session (845 s)::

    eco: 16 port delays of core_clk against u_compaction.u_row_fifo.g_entry[8].value[23]$_DFF_P_/CLK, 0.00 ps from the mean at FF
    eco: before SS setup -71.8 ps, tns -11488.8 ps, hold 4.3 ps
    eco: before FF setup 103.5 ps, tns 0.0 ps, hold -5.2 ps
    eco: before 209 slew and 0 capacitance violators
    eco: 126 data nets over the slew limit of 320 less 20% on the extracted parasitics, 0 clock nets left to the tree (222543 load pins read)
    eco: 595 registers take a later clock (167 of them port registers); skipped: 0 port registers near their limit, 0 registers late already, 3 without launch room, 42 without hold room, 115 that need under 8 ps, 23 other endpoints
    eco: 103 nets repaired for extracted slew with wires of at most 100 um, 1 cells added; 19 output port buffers resized to BUFx6f, 4 input port nets left
    eco: 741 skew buffers (BUFx2_ASAP7_75t_L) on 595 clock pins, later by 0.6 to 44.0 ps at the slow corner; 257 short of their aim (257 stopped by their room), 2 past their room
    eco: before setup repair SS setup -56.5 ps, tns -3360.6 ps, hold -3.7 ps
    eco: before setup repair FF setup 123.2 ps, tns 0.0 ps, hold -11.0 ps
    eco: 1445 cells added, 1 removed, 87 resized, 71 swapped in place, 0 moved

The setup repair's own estimate ended at -10.7 ps (``u_lane7/scan_in[1]``, 3 endpoints), and
hold repair added 66 buffers to reach +10 ps. The full routing pass took 77 minutes and
ended with 0 violations (31,599 after the first pass)::

    eco: last attempt, all 57227 routed signal nets lose their wires and keep their guides
    eco: 0 router violations, 4595 s

Sign-off's slack and electrical checks on R3's final layout::

    fail setup/func/SS: -0.065952 ns (at least 0), hdr_data[75] to u_compaction.header_data[70]$_DFFE_PP_/D; 42 of 18225 endpoints miss, by 0.6314 ns in all
    fail hold/func/FF: -0.005654 ns (at least 0), nz_tdata[222] to u_compaction.u_value_skid.spare_data[222]$_DFF_P_/D; 7 of 18219 endpoints miss, by 0.01714 ns in all
    fail slew/func/SS: 29 pins over; worst u_lane6/scan_in[0] 0.5347 ns (at most 0.32), u_crossbar/_16165_/A1 0.4015 ns (at most 0.32)

The skew did its part on the crossbar (its worst bank register went from -43.5 ps to -28.6
ps) and the total from -1.31 ns on 113 endpoints to -0.63 ns on 42. Three causes left the
rest, each read from the paths:

- The worst path, ``hdr_data[75]`` into ``header_data[70]``, starts from an input delay at
  sign-off's slow-corner reference register, 496.2 ps (late), while the ECO timed the ports
  against the fast corner's register at both corners; the hold repair then put a BUFx2 (47
  ps) on the path, which the ECO read as having room.
- The hold misses are port registers of the value skid that took a later clock with 5 ps of
  hold left on the estimates; after routing their delay buffers read later than estimated.
- The extracted slew repair ran after ``repair_design``, whose long-wire buffer
  (``wire12772``) made the net to ``u_lane6/scan_in[0]`` anew, so the listed net was no longer
  the long one; on the crossbar's nets the 20% margin read no violation on the estimates, and
  the 103 repairs added one cell.

Port delays given as numbers, the reference register's latency late at the slow corner for the
latest arrivals and early at the fast corner for the earliest, reproduced sign-off at both
corners on R2's final layout (-30.53 ps and -9.86 ps) but serve one value to both corners, so
the fast corner's setup and the slow corner's hold of the port paths read 200 ps off (-52.3
ps and -148.1 ps), and they were not used. The register that ``at_mean_arrival`` takes with
both corners loaded and the parasitics in lies within 0.5 ps of each corner's mean and read
-28.9 ps and -8.8 ps there, 1.6 and 1.0 ps better than sign-off.

The ECO's scaled wire model in its own extraction
=================================================

The top's ECO scales the kit's wire resistance and capacitance for its estimates
(``RC_R_SCALE`` 1.33, ``RC_C_SCALE`` 1.05, flow/common.tcl). ``set_layer_rc`` writes those
values into the database's technology, and an extraction later in the same session used
them: R3's ECO read the constraints first and gave each wire 1.33 times the resistance that
R4's, which extracts first, gives the same wire (one segment: 22.876 against 17.200 ohm). Its
repair therefore started from -71.8 ps and 209 slew violators where the routed top had -58.2
ps and 137, and so did R2's. The scaled values were also written with the ECO's databases
into the final layouts of R2, T6E, T6F and R3 (M4 0.648 against 0.487 ohm a square). A fresh
extraction does not take them: R2's final layout with the platform's values put back,
extracted and timed one corner a session, read -43.46 ps at SS and -9.86 ps at FF, sign-off's
figures to the picosecond, so sign-off's figures of those runs stand. From commit 48d4780 the
ECO's sessions put the database's values back before writing it.

R4 (commit 7e53bc1)
===================

R4 reads the constraints once the extracted parasitics are in, keeps 15 ps of hold at
skewed registers, and repairs the extracted slew list after ``repair_design`` with a 50%
margin, following the nets behind new buffers. Its first two starts (commits 2bf1c69 and
acfe9db, with the slew repair ahead of ``repair_design``) stopped in the repair session with
a floating-point exception in the legalizer (``Opendp::pointOffMacro`` under
``rsz::RepairDesign::repairDriverSlew``); the message of commit acfe9db blamed the port
delays set again over the SDC's, which was wrong (the stack trace in the make log shows the
cause). The third start, at 7e53bc1, began at 19:07 UTC.
Its repair session (612 s)::

    eco: ports of core_clk against u_carry.u_close_high.g_place[0].fraction[16]$_DFF_P_/CLK, from the mean: SS +0.2 ps, FF +0.0 ps
    eco: before SS setup -58.2 ps, tns -6624.2 ps, hold 5.1 ps
    eco: before FF setup 109.4 ps, tns 0.0 ps, hold -4.2 ps
    eco: before 137 slew and 0 capacitance violators
    eco: 108 data nets over the slew limit of 320 less 20% on the extracted parasitics, 0 clock nets left to the tree (222543 load pins read)
    eco: 390 registers take a later clock (88 of them port registers); skipped: 0 port registers near their limit, 0 registers late already, 2 without launch room, 126 without hold room, 102 that need under 8 ps, 16 other endpoints
    eco: 206 nets for the extracted slew repair, 108 listed and the rest behind new buffers
    eco: 184 nets repaired for extracted slew with wires of at most 100 um, 32 cells added; 18 output port buffers resized to BUFx6f, 4 input port nets left
    eco: 456 skew buffers (BUFx2_ASAP7_75t_L) on 390 clock pins, later by 0.7 to 44.1 ps at the slow corner; 118 short of their aim (118 stopped by their room), 9 past their room
    eco: before setup repair SS setup -52.9 ps, tns -2511.5 ps, hold -0.5 ps
    eco: before setup repair FF setup 129.2 ps, tns 0.0 ps, hold -7.1 ps
    eco: 1022 cells added, 1 removed, 93 resized, 80 swapped in place, 0 moved

The setup repair's estimate ended at -10.7 ps (one endpoint, ``u_lane7/scan_in[1]``), hold
repair added 26 buffers to reach +10 ps, and the full routing pass took 71 minutes to 0
violations::

    eco: after SS setup -66.4 ps, tns -467.0 ps, hold 22.6 ps
    eco: after FF setup 143.4 ps, tns 0.0 ps, hold -6.7 ps
    eco: after 3 slew and 0 capacitance violators
    eco: 0 router violations, 4241 s

Sign-off's slack and electrical checks on R4's final layout (20:33 to 20:35 UTC)::

    fail setup/func/SS: -0.066748 ns (at least 0), hdr_data[65] to u_compaction.header_data[60]$_DFFE_PP_/D; 29 of 18225 endpoints miss, by 0.4743 ns in all
    fail hold/func/FF: -0.0065 ns (at least 0), nz_tdata[222] to u_compaction.u_value_skid.spare_data[222]$_DFF_P_/D; 5 of 18219 endpoints miss, by 0.01521 ns in all
    fail slew/func/SS: 3 pins over; worst _54705_/A 0.3465 ns (at most 0.32), res_data_39__port_buffer671/Y 0.3465 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_lane7/scan_in[1] 0.3264 ns (at most 0.32)

=============================== ================== ================== ==================
top, sign-off's slack checks    R2 (release)       R3 (901c038)       R4 (7e53bc1)
=============================== ================== ================== ==================
setup at SS, worst              -43.5 ps           -66.0 ps           -66.7 ps
endpoints missing, total        113, -1.31 ns      42, -0.63 ns       29, -0.47 ns
hold at FF, worst               -9.9 ps (40)       -5.7 ps (7)        -6.5 ps (5)
slew pins at SS / TT / FF       13 / 5 / 5         29 / 26 / 21       3 / 1 / 1
worst slew                      700 ps             535 ps             346.5 ps
ECO router violations           0                  0                  0
=============================== ================== ================== ==================

The slew repair now holds: ``u_lane6/scan_in[0]`` passes, and what is left is the load of one
``res_data`` port buffer and ``u_lane7/scan_in[1]`` at 326 ps. The total miss fell to a third of
R2's, but the worst path got worse. It is ``hdr_data[65]`` into ``header_data[60]``:

- the port's own driving cell takes 123 ps over the 30 fF wire that crosses a partition, and
  the BUFx2 port buffer takes 113 ps into 12.8 fF;
- the register's clock arrives at 431 ps, 64 ps before the reference register (495 ps), so
  the port budget leaves it 64 ps less than the mean register would have.

Such a header register is a port register, so its skew was held within 40 ps of the mean, and
126 registers had no hold room for a later clock. The hold misses fall on the same value-skid
registers as in R3 (``spare_data[222]``, ``[139]``). The ECO's hold repair read +10 ps on
them, so its estimate of these paths reads about 17 ps better than routing gives. The cause
has not been found.

R4's final top, drawn from its final layout by ``flow/picture.py`` (cells coloured by unit, as
in the README's picture of R2), is ``runs/pictures/cluster_eco_r4.png``; the 456 skew buffers
stand beside their registers and change no unit's place.

Neither run had a full sign-off run (DRC, LVS, IR, power, flat timing and the own checks).
Release 1.0 (R2) stays the release. The next fixes that the paths point to:

- a larger port buffer, or none, for the north and south inputs whose registers sit early;
- a later tree tap for the compaction's header registers (they sit 64 ps early at the tree,
  not through the ECO);
- a second ECO round (``ECO_ROUNDS=2``) on the extracted result.

Corrections
===========

Record r21 corrects two readings above. The 64 ps between ``header_data[60]``'s clock and
the reference register's are mostly the SDC's derates (the capture clock early, the
reference late, and no common-path credit on a port path); without them the register is
17.4 ps before the reference. The hold misses on the value-skid registers come from the
coupling of their port nets, which R4's full routing pass rerouted next to each other.
