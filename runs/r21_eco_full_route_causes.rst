========================================================================
r21: what the ECO's full routing pass changed, spaced port nets (run R5)
========================================================================

This record reads run R4's final layout against release 1.0's (run R2) to find why R4's worst
setup, hold and slew fell where they did, corrects two readings of record r20, and covers run
R5, the top's ECO with the fixes that follow. Figures are from single-corner OpenSTA sessions
on the final layouts with the flow's extraction (``6_final.spef``) and the committed SDC,
which reproduce sign-off's slack figures of R4 to 0.1 ps (-66.75 ps at SS, -6.50 ps at FF),
unless sign-off is named.

The ECO routes every net afresh
===============================

The top's ECO routes in one full pass (``ECO_ROUTE_ATTEMPTS=1``): every signal net loses its
wires and the detailed router routes the whole top again from the guides of the ECO's own
global route. The repair, however, timed every net that it did not change on R2's extracted
wires. So every net that R4 kept was routed anew, by a route that its repair never saw. That
is where its estimate (-10.7 ps at the end of setup repair, +10 ps hold) and its result
(-66.7 ps, -6.5 ps) parted:

================================ ============================ ============================
net or path                      R2 (final layout)            R4 (final layout)
================================ ============================ ============================
``hdr_data[65]`` port net        10.5 fF, pin 41.6 ps at SS;  30.2 fF, pin 123.4 ps; 80.7
                                 76.6 um on M7, 3.8 on M5     um on M7 and a detour of 24.9
                                                              on M6, 19.8 on M4, 12.4 on M3
``hdr_data[65]`` to              +54.0 ps                     -66.7 ps (the worst)
``header_data[60]``, setup SS
``hdr_data[39]`` port net        10.9 fF, 80.1 um on M7       21.9 fF, the same M7 length
``hdr_data[39]`` to              +20.9 ps                     -35.8 ps
``header_data[39]``, setup SS
``nz_tdata[12]`` port net        10.1 fF, 0.7 fF of coupling  20.9 fF, 12.3 fF of coupling,
                                                              9.3 fF of it to
                                                              ``nz_tdata[18]`` on the next
                                                              M7 track for about 80 um
``nz_tdata[12]`` to              +68.8 ps (two hold buffers)  -21.6 ps (three hold buffers,
``value_data[12]``, setup SS                                  pin 82.1 against 33.6 ps)
``nz_tdata[222]`` port net       17.1 fF                      9.6 fF
``nz_tdata[222]`` to             +14.8 ps                     -6.5 ps (the worst hold)
``spare_data[222]``, hold FF
net to ``u_lane7/scan_in[1]``    84.2 um on M2, 62.8 on M6,   176.8 um on M2 behind one
                                 30.9 on M4                   BUFx16f, 326 ps at TT; the
                                                              ECO's guides run on M2 from x
                                                              = 136 to 314 um along the
                                                              spine's lower edge
================================ ============================ ============================

The north and south port nets run 80 um down M7 across a partition to their buffers at the
spine's edge. Packed onto neighbouring tracks, each takes the coupling of a long parallel
neighbour: R4's port nets had about twice R2's capacitance, which slowed the setup paths of
the header and value registers and sped up the hold paths of the skid registers, whose
estimates had R2's coupled, slower nets. No register clock and no cell of those paths
changed (the skid and header registers' clock nets have the same drivers in both layouts).

Two readings of r20 are wrong
=============================

- r20 says ``header_data[60]``'s clock arrives 64 ps before the reference register (431.6
  against 495.3 ps at SS). Both figures carry the SDC's 5% derates: the capture clock early
  (0.95), the reference register's late (1.05), and a port path gets no common-path credit.
  Without them the register is 17.4 ps before the reference (454.3 against 471.7 ps). The
  derates take about 46 ps from every input path at SS; they are the specification's and
  stay.
- r20 leaves the cause of the hold misses on the skid registers open: it is the port nets'
  coupling above, not the useful skew (neither register has a skew buffer).

The fixes (commits 2401501 and aec89de)
=======================================

- Spaced port nets (``ECO_PORT_SPACING=3``, ``space_port_nets`` in flow/eco_steps.tcl): the
  ECO gives the 704 north and south port nets that reach a cell a non-default rule with three
  times the M7 spacing (96 nm, so the tracks beside each stay free), every other layer as
  the kit has it. The rule is stored with the database, so the routing session keeps it.
  Ten ports that nothing inside reads (``hdr_data[59]`` to ``[63]`` and ``[123]`` to
  ``[127]``) have no wire and are left out; the first start of R5 stopped on them, since the
  step below fails when a listed net is missing from the SPEF.
- Uncoupled port nets in the repair (``spef_uncoupled``): every step of the repair reads a
  copy of the extraction in which those nets' own sections lose their coupling capacitance
  (their wires and ground capacitance stay, since the spaced route runs the same way down
  M7). Estimating them on their global routes was tried first and does not serve:
  ``read_spef`` drops every estimate, and ``est::estimate_parasitic_net`` crashed
  (``computeAverageCutResistance``) in a test on the partition.
- Slew on the global routes (``ECO_ROUTE_SLEW=1``): after the ECO's global route, the nets
  whose estimated global routes exceed the slew limit less the margin join the extracted slew
  repair's list, since the routing pass follows those routes.

R5 (commit aec89de)
===================

R5 is ``make cluster-final THREADS=8 -o build/spmv_lane/5_3_eco.odb`` in a clean clone of
aec89de with a copy of R2's build folder, as R3 and R4 (r20); it starts at the top's ECO on
R2's main route. Its repair session (925 s)::

    eco: 704 north and south port nets routed with 3 times the M7 spacing
    eco: before SS setup -58.2 ps, tns -6523.3 ps, hold -19.5 ps
    eco: before FF setup 143.5 ps, tns 0.0 ps, hold -29.3 ps
    eco: before 131 slew and 0 capacitance violators
    eco: 88 data nets over the slew limit of 320 less 20% on the extracted parasitics, 0 clock nets left to the tree (222543 load pins read)
    eco: 327 registers take a later clock (25 of them port registers); skipped: 0 port registers near their limit, 0 registers late already, 2 without launch room, 175 without hold room, 91 that need under 8 ps, 16 other endpoints
    eco: 225 data nets over the slew limit of 320 less 20% on the global routes, 0 clock nets left to the tree (222543 load pins read)
    eco: 244 nets repaired for extracted slew with wires of at most 100 um, 123 cells added; 28 output port buffers resized to BUFx6f, 82 input port nets left
    eco: 391 skew buffers (BUFx2_ASAP7_75t_L) on 327 clock pins, later by 1.2 to 44.1 ps at the slow corner; 117 short of their aim (117 stopped by their room), 6 past their room
    eco: before setup repair SS setup -45.7 ps, tns -2549.1 ps, hold -19.5 ps
    eco: before setup repair FF setup 154.2 ps, tns 0.0 ps, hold -29.3 ps
    eco: 1443 cells added, 1 removed, 79 resized, 97 swapped in place, 0 moved

With the port nets uncoupled, hold before repair reads -29.3 ps at FF where R4's read -4.2
ps: the skid registers' input paths as a spaced route will give them. The setup repair's
estimate ended at +15.3 ps and the hold repair's at +10.0 ps (25 buffers). The 82 input port
nets on the global-route list are port nets, which no repair may buffer.

The routing pass was far slower with the rule: its first pass took 60 minutes (33,454
violations), where R4's took 17 minutes (31,688), and its second had run over 100 minutes
(R4's: 20) when R5 was stopped, at 00:19 UTC on 27 December, 2 hours 40 minutes into the
routing session, without a routed database. So R5 has no result. At that rate the pass would
not have ended within the session; the rule stays in flow/eco_steps.tcl and is off.

The fix that replaces it (commit 8ed87de)
=========================================

R2's port wires were good ones (the table above), and the repair timed them. With
``ECO_KEEP_PORT_WIRES=1`` the full routing pass frees every signal net except the nets of
the ports, which keep the wires that the repair left on them (a port net whose buffer the
repair changed, or whose M1 or M2 shapes touch a changed cell, has lost its wires and is
routed afresh). A router stop on a pin with those wires kept (DRT-1231, whose cause is
unknown, r19) makes flow/eco.sh start a plain full pass. The repair then times the port nets
on R2's extraction as before (``spef_uncoupled`` serves only the spaced nets), and the
global-route slew list stays on.

R6, that ECO on a copy of R2's build in a clean clone of 8ed87de, repeated R4's repair (setup
estimate -10.7 ps, hold +10.0 ps, 1,073 cells added). Its routing pass freed 56,860 nets and
kept the wires of 739 port nets, and its first pass ended
after 20 minutes with 31,825 violations. The run ended unfinished when its machine was
replaced, so R6 has no result. Record r22 finds the cause of the DRT-1231 stops that had made
the full pass necessary, and its rebuild R7 routes incrementally instead.
