=====================================================================
r28: run R14, the port buffer ECO on R13's top, and its sign-off
=====================================================================

Run R14 is R13's top (r27) carried through two more stages on its routed result, a port
buffer ECO and a closing round after it, then the finish, extraction and GDS, and sign-off
of both levels again. The RTL is that of commit eb6433b. The port buffer stage is that of
commit 6716635 and the closing round after it that of commit e362589; the earlier stages
are unchanged, and ``make cluster-final THREADS=8`` in a clone of each commit, with R13's
build folder, ran only the new stages and those after them (the stamps of the rest held).

The miss
========

R13's sign-off of the top failed its electrical check on one pin at SS, in function and
shift mode::

    nz_tdata_21__port_buffer254/A   0.338 ns against 0.32 ns

The input ``nz_tdata[21]`` has its pin on the north edge at (191.9, 207.3) um, above a
partition. Its port buffer stood at (201.4, 80.5) um, in the spine's south rows (the spine
runs from y = 79.92 um to 127.44 um), on 143.9 um of wire, all driven by the port's driving
cell. The placement stages move a north or south port buffer back to its pin only where it
lies more than 10 um from the pin's x (``flow/port_buffers.tcl``, in the spine cells and
ECO stages), so a buffer that the global placer pulls across the spine, towards its loads,
stays there; this one was 9.7 um off in x. The timing ECO's extracted slew repair leaves
input port nets to their buffers' placement (7, 5 and 4 such nets in R13's three rounds).
Reading R13's ECO result: of the 637 north and south port buffers, 31 north input buffers
lay more than 10 um from the spine's north edge row at their pin's x, 19 of them
more than 40 um, and one south input (``res_ready``) 17.8 um from the south edge row;
``nz_tdata[21]`` was the only one over the limit; ``nz_tdata[20]``, 135.2 um from pin to
buffer against 136.4 um, was under it.

The stage
=========

``flow/port_eco.tcl`` and ``flow/port_eco.sh`` (``make``'s ``5_4_ports`` stage of the top,
between the timing ECO and the finish) move each north or south port buffer whose centre
lies further than ``PORT_BUFFER_MAX_UM`` (10 um, Manhattan) from the middle of its pin's
spine edge row at the pin's x to that row. The design is globally routed with the routed
wires detached, as the timing ECO does; the legalizer then places the moved buffers with
every other cell held FIRM, the incremental global route gives their nets new guides, and
the moved buffers' nets and the kept nets with M1 or M2 shapes within one M2 pitch of a
moved buffer lose their wires. The routing session is the timing ECO's own
(``flow/eco_route.tcl``, unchanged), with the same handling of a DRT-1231 stop as the ECO's
closing round.

The stage repeats code of the stages before it rather than sharing it: the spine's edges of
``flow/port_buffers.tcl``, the wire snapshot, M1 and M2 crossing test and put-back of
``flow/eco.tcl``, and ``flow/eco.sh``'s DRT-1231 retry. Moving them into shared procedures
changes those files, whose content the placement and ECO stages' stamps hash, so every
build folder would run the top from its spine stage again; that is left for a change that
rebuilds the top anyway.

The port stage in R14
=====================

The stage moved 32 buffers (31 north inputs: 17 of ``nz_tdata``, 13 of ``panel_tdata`` and
``panel_tvalid``; and ``res_ready`` at the south edge), the furthest 56.4 um (``nz_tdata[21]``'s, now at (191.70, 126.63) um in the spine's top row),
and freed their nets and 87 kept nets with M1 or M2 wire over their new places: 151 nets
to route, 62,750 kept. Placement took 138 s. None of the moved buffers drives a partition
pin, so the partition's input transitions (``constraints/spmv_lane.context.sdc``) stay.
The first routing attempt stopped with DRT-1231 at ``load_data\[65\]$_DFF_P_/SI`` in its
third pass; the second, with 488 nets on 359 cells near that pin freed (43 port nets kept
their wires), routed to 0 violations in 2,157 s. Its own extraction::

    eco: after SS setup -4.7 ps, tns -5.4 ps, hold 20.0 ps
    eco: after FF setup 152.6 ps, tns 0.0 ps, hold -3.9 ps
    eco: after 0 slew and 0 capacitance violators

The four endpoints under target are all input port paths into compaction. Their paths on
R13's ECO result and on the port stage's, each on its own extraction with both corners
loaded, and the routed wire of their nets in the two databases:

============================================= ======= ======= ==============================
endpoint (start)                              R13     port    what changed
============================================= ======= ======= ==============================
``u_output.value_data[119]`` (nz_tdata[119])  +29.6   -4.7    buffer moved north; its output
                                                              wire 1.1 um before, 50.5 um now
``u_value_skid.spare_empty`` (nz_tvalid)      +14.3   -0.7    the net after the port
                                                              buffer's AND gate rerouted,
                                                              83.0 um before, 88.1 um now
``u_value_skid.spare_data[48]`` hold, FF      +15.2   -3.9    wires unchanged; port delay
                                                              32.3 ps before, 19.9 ps now
``u_value_skid.spare_data[14]`` hold, FF      +8.5    -1.4    the same, 29.9 and 23.7 ps
============================================= ======= ======= ==============================

(setup at SS unless named, ps). The wires of ``nz_tdata[48]`` and ``[14]`` and of their
buffers' outputs are the same in both databases, and their buffers were not moved, so
their faster port delays come from a smaller load, most likely less coupling, since the
moved buffers' port nets, routed afresh, need not run on the tracks beside them any more;
this was read from the delays and not traced to the neighbouring wires. The reference register of
the port budgets moved too, to ``u_compaction.u_row_fifo.g_entry[33].value[31]``, whose
arrival lies 2.2 ps later at SS and 0.2 ps earlier at FF than R13's.

The closing round
=================

The timing ECO's closing round, run again on the port stage's result (make's ``5_5_close``
stage), swapped 3 cells to SLVT (two from LVT, one from RVT), which took setup to +5.9 ps
on its estimate, added 2 buffers in its global-route slew repair and 5 hold buffers (none
in the extracted slew repair, and no input port net left to it), and freed 49 nets, 35 of
them kept nets with M1 or M2 wire over a changed cell. Its one routing attempt routed to 0
violations in 2,154 s. Its own extraction::

    eco: after SS setup 6.8 ps, tns 0.0 ps, hold 24.4 ps
    eco: after FF setup 155.8 ps, tns 0.0 ps, hold 6.2 ps
    eco: after 0 slew and 0 capacitance violators

The port budgets' reference register moved once more, to
``u_result.u_fifo.g_entry[8].value[11]``. The finish placed 100,365 fillers; finish,
GDS and extraction took about 15 minutes. The whole of R14's new work, from the port stage's
start to the final GDS, took 2 h 25 min at 8 threads, 1 h 45 min of it in the three routing
sessions.

.. image:: pictures/cluster_final_r14.png
   :width: 640

Sign-off
========

In one clone whose build folder links R13's kit, rules and both levels' folders (so the
partition is R13's, unchanged), ``flow/signoff.sh``'s checks ran in two parts: the
partition's at commit 6716635, beside the port stage's routing, and the top's and flat
timing at commit e362589 on the final top (the sign-off configurations and constraints are
the same at both)::

    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL spmv_cluster (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's electrical check passed every item (no pin over the slew or capacitance limit in
either mode at any corner; worst slew ``u_crossbar/place12543/A`` 0.252 ns at SS) and
failed only on its pending item, because the row ``spmv_cluster:electrical`` still stood and
nothing failed under it; sign-off asks for the row to go. Its record check passed against
R13's recorded figures. Slack: setup +6.7 ps at SS (``hdr_data[104]`` to
``u_compaction.header_data[99]``), hold +6.5 ps at FF (``nz_tdata[142]`` to
``u_compaction.u_value_skid.spare_data[142]``); 146.99 mW; 699,360 um of wire; DRC (177 of
882 windows), LVS as the kit allows, gate-level simulation (24 of 24), mutants, clocks and
static drop pass. With the row removed (commit d3a96c0), the top's sign-off ran again with
``--record``:

    SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures (setup +6.7 ps, hold +6.5 ps, 146.99 mW, 699,360 um of wire, 16,713
excepted endpoints), now in ``runs/signoff.csv``; a run with ``--record`` writes the
figures and does not compare them, so its record check is not applicable.
A plain run of the top in the same clone then compared them and passed every check::

    SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults


Own checks on R14 (the partition's on its unchanged layout):

======================== ======= =============================================================
own check                verdict figure
======================== ======= =============================================================
flat timing              PASS    setup +11.9 ps (SS), hold +3.6 ps (FF), shift mode +742 ps and
                                 +3.6 ps; core_clk skew 82.2 ps (SS) and 50.5 ps (FF) over the
                                 cluster, at most 30.7 ps in a partition, insertion 551.5 ps;
                                 ring_clk 30.8 ps and 426.7 ps
compliance, top          FAIL    trunk wire 445.9 um (356 vias) on 164 of 354 nets; tracks,
                                 padding clean
compliance, partition    FAIL    trunk wire 44.2 um on 31 of 58 nets; tracks, padding clean
compliance, planted      PASS    each planted violation fails the report
layout figures, both     PASS    SLVT 9.56% at the top (5,857 of 61,268 cells), 10.33% over
                                 the top and eight partition copies; channels at most 6.048 um
scan shift, both         PASS    17 chains at the top, 2,148 cycles
four-state reset, both   PASS    7 control outputs known at the top
gather round trip        PASS    9 cycles
======================== ======= =============================================================

Flat hold at FF, +3.6 ps, is under the 4 to 6 ps that the closing notes give as the
difference between a block alone and flat, though positive. ``make views THREADS=4`` in a
clone of e362589 with R13's build folder wrote all eighteen hand-off views, the top's nine
from R14's final layout (nine minutes).
