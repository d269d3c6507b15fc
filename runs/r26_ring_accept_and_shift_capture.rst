============================================================================
r26: the ring master's accept during a ring reset, and capture across clocks
============================================================================

This record covers an RTL change to the ring master, the statement of what the shift
constraints leave untimed across the two clocks, and run R13, the rebuild of both levels on
the changed RTL.

A request taken after the port closed
=====================================

The interface specification (section Where requests meet) lets a ring reset drop an access
in flight, and a core write presented in the cycle in which the reset asserts may be
performed or not. Nothing else may change, and no port accepts a transfer while its domain
is in reset. The ring master took a request on its ``ready`` flop alone, while the port
showed ``ring_req_ready = ready && ring_port_enable``. The ``ready`` flop is cleared by the
pipelined synchronous ring reset, which reaches it through the two-flop synchronizer and
two pipeline flops, so for four ``ring_clk`` edges after ``ring_rst_n`` fell the master still
accepted requests that the port showed as not ready. Such a request went to node 0's bridge
or round the ring, and a node whose reset had not yet arrived performed the write.

The testbench's ``ring_reset`` run now offers a core-register write during 52 minimum-length
ring resets, raised just after the first to fourth ring edge that follows the assertion and
withdrawn one or two edges later, on every node, and reads the register back once the port
reopens. On the ring master of commit 9adc495 it fails::

    FAIL  test=ring_reset,seed=10,verilatorrandreset2,verilatorseed10    6.4 s  BENCH FAIL ring_reset (case mixed, core cycle 82606, 91774.912 ns): BEATS (0010) reads 4498ff6f, expected bb670090, after a write of 4498ff6f offered at ring edge 2 of a ring reset

A copy of the bench that logged every mismatch and carried on (not kept) showed the writes
performed where the request was first seen at the second and third edge for node 0's
registers, and at the second for lane 0's. Lanes further round the ring escaped, because the
pipelined reset reached their nodes before the packet did.

The master now samples ``ring_port_enable`` into a flop on every edge and accepts only where
that flop is high, so after the edge that follows the assertion no request is taken that
the port did not show as ready. The one that is valid on that first edge can still be
taken, as the specification allows. ``ring_port_enable`` falls asynchronously, so the new
flop can go metastable when the port closes just before an edge; it then has a whole ring
cycle to settle, and a request decided by it lies in the cycle in which the reset asserts.
The other input ports were read for the same fault. The value and header skid buffers and
the panel loader take a beat only on their ``in_ready`` or ``panel_tready`` as shown, with the
port enable in it, and the result path's ``res_ready`` is gated by the same enable as
``res_valid``. The ring response is the one exception: the master drops its response on
``ring_rsp_ready`` while ``ring_rsp_valid`` is held low by a ring reset, which the
specification allows, since a ring reset drops the access without a response.

After the change, in CI at fd26a03::

    PASS  signoff_cluster  659 s
    PASS  unit_ring  47 s
    signoff_cluster: PASS  bench        16 of 16 items passed, 129 s
    signoff_cluster: PASS  mutants      2 of 2 items passed, 656 s
    12 passed, 0 failed

Sign-off's bench check notes that the twelve runs took 43 s in all, against its guide of
40 s (the ``ring_reset`` run went from 93 to 133 us of simulated time). The top's synthesis gives 52,449 cells
against 52,440. The ring's unit testbench passes on the old ring master as well, since it
never offers a request after the assertion cycle; only the cluster testbench catches the
fault.

Capture across the clocks in shift mode
=======================================

The shift constraints of both levels leave hold between ``core_clk`` and ``ring_clk``
unchecked (``set_false_path -hold`` both ways) and hold both reset ports at 1 by case
analysis, while the integration notes said that shift and capture were both timed at the
scan clock. Within each clock they are. Across the clocks a capture cycle that pulses both
clock ports from the one scan clock makes the function mode's crossings live, and some are
direct flop-to-flop paths (each ring bridge's request flop into its synchronizer, and the
held address and data into the counters' write multiplexers). In the partition ``core_clk``
reaches its registers about 85 ps later than ``ring_clk`` at FF and 150 ps at SS (run L3), so
such a capture races. The integration notes (section Scan) and the comments of both shift
constraint files now say that a capture cycle must pulse only one of the two clocks and that
``core_rst_n`` and ``ring_rst_n`` must stay high whenever ``scan_mode`` is high. Timing hold
across the clocks and meeting it was not attempted.

``write_sdc`` drops every comment, so the hand-off constraints carried neither the
conditions nor the reasons of their exceptions. ``flow/handoff_sdc.tcl`` now puts the mode
file's comments at the head of the copy, and stops on a mode file that has none (seen once
on a file of one command). On R13's partition layout it wrote both modes::

    worst slack max 10.51
    worst slack min 27.46

and the shift copy begins::

    # Comments of spmv_lane.shift.sdc, in order
    # spmv_lane, scan shift mode (ps, fF)
    ...
    # across the clocks, so a capture cycle must pulse only one of core_clk and ring_clk. With
    # both pulsed, the short flop-to-flop paths of the crossings race against the clocks'

Run R13
=======

``make signoff THREADS=8`` in a clean clone of eb6433b with an empty build folder, started
at 03:06 UTC on 28 December, with the top's synthesis run beside the partition. The
partition came out as R7's::

    eco: after SS setup 12.5 ps, tns 0.0 ps, hold 27.5 ps
    eco: after FF setup 171.9 ps, tns 0.0 ps, hold 5.1 ps
    views: 308 setup arcs taken at the input transitions of spmv_lane.context.sdc, 308 changed, by 1.4 to 53.7 ps

The partition's RTL did not change, and its layout repeats L3's figures (21,249 cells,
52.68% utilization, 7,381 um2). ``signoff run signoff/spmv_lane.toml`` on it, in a clone of
fd26a03 whose build folder took R13's partition, from 03:37 to 04:06 UTC::

    figures: ... setup_slack_ns=0.010511 hold_slack_ns=0.005058 ... power_mw=16.552
    SIGNOFF PASS spmv_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's own checks from ``flow/signoff.sh`` were run by hand on the same layout. The
layout figures, the scan shift simulation (3 chains, 1,661 cycles) and the four-state reset
simulation (6 control outputs known) pass, and the compliance report fails as before::

    FAIL clock_trunks: 31 trunk nets with wire off the trunk layers beyond pin access (44.2 um, 58 vias), 0 not routed, of 58 trunk nets

The top's scan insertion puts the new flop on the ring chain, which now holds 116 of the
top's flops (``chain 16 ring_clk scan_in[16] scan_out[16] 124 elements 116 flops``). Its
global route ended without overflow (792,844 um) and read setup +5.6 ps at SS and hold +6.7
ps at FF on the stage's estimates, after 393 and 62 hold buffers, close to T10's +5.1 and
+10.0 ps.

The top's detailed route ran from 04:03 to 05:51 UTC, 17 passes to 0 violations (31,526 after
the first, 7,289 after the second, and 1 after each of the 14th to 16th), with 696,360 um of
wire; T10's took ten passes and 72 minutes.

.. image:: pictures/cluster_route_r13.png
   :width: 640

The picture (``flow/picture.py`` on R13's main route) shows the spine with its cells coloured
by unit, as in R10's. The compliance report on this main route::

    PASS reserved_tracks: 0 of 328787 M7 shapes on a reserved track
    PASS padding: 0 sides short of padding over 19052 padded instances
    FAIL clock_trunks: 133 trunk nets with wire off the trunk layers beyond pin access (542.4 um, 325 vias), 0 not routed, of 260 trunk nets

against 458.1 um on 126 of 259 in T10's main route. The ECO's extraction of it reads::

    eco: before SS setup -76.0 ps, tns -2942.0 ps, hold 18.5 ps
    eco: before FF setup 132.4 ps, tns 0.0 ps, hold -1.4 ps
    eco: before 74 slew and 0 capacitance violators

between R7's main route (-58.2 ps) and R12's (-101.6 ps). The first round's repair then
gave 197 registers a later clock (271 skew buffers), repaired 203 nets for extracted slew,
and left its setup repair at -22.9 ps on two endpoints at ``u_lane7/scan_in[0]`` on its
estimate, with 327 hold buffers::

    eco: 809 cells added, 0 removed, 98 resized, 66 swapped in place, 0 moved
    eco: wires put back on 58587 nets, 4199 nets to route
    eco: 8913 of 8913 nets with far pin contacts lose their wires

The round's routing of these nets began at about 06:12 UTC and had 45,537 violations after
its first pass and 5,151 after its second, at 07:10; its third pass was still running at
07:45, when this record was closed. This session's stop ends the run. The ECO stage is one
of ``make``'s stages, so a later ``make`` in the same build folder starts it again from R13's
main route (``5_2_route.odb``), whose stamps stay valid for any commit that leaves the flow's
inputs as they are. No ECO result, final layout, sign-off of the top or flat timing exists
for the changed RTL.
