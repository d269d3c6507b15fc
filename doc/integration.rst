=================
Integration notes
=================

Every core of the processor places one ``spmv_cluster`` hard macro. Inside it, eight copies
of the lane partition ``spmv_lane`` stand in two rows of four, and the top's own logic fills
the spine between the rows. These notes give what the core's floorplan, power grid, clock
tree, constraints and test program need from us. The partition is signed off in run L3. The
cluster is not (see Open items). The views that ``make views`` writes come from release 1.0
(run R2, commit 9703cf3). Outline, pins and supply figures were first read from the top's
first final layouts, run T6 (commit 849cc30) and run T6E (the ECO stage run again on T6's
routed database), and release 1.0 keeps the same outline, pins and grid. Every layout figure
names the run that gave it. Runs are listed in the run table of the runs folder.

Outline and placement
=====================

========================== ============================================================ =======================
item                       figure                                                       from
========================== ============================================================ =======================
partition outline          97.632 x 75.600 um (7,381 um2)                               run L3, final layout
partition utilization      52.68% (3,093 um2 of cells over the core less the SRAMs)     run L3, final layout
cluster outline            414.72 x 207.36 um (85,996 um2)                              run T6, final layout
spine and channels         spine 47.52 um, channels 4.32 to 6.048 um                    run T6, final layout
========================== ============================================================ =======================

The cluster's outline, spine and channels have been fixed by the top's floorplan script since
commit 7c49dc0. It asks for 5.184 um channels, but every partition's west edge snaps to a
1.728 um step (a whole number of sites and of M3 to M7 tracks), so the channels between the
four columns come out at 4.32, 6.048 and 4.32 um, and those to the die edges at 4.32 or
5.184 um.

The macro is meant to be placed R0, and no other orientation has been considered. Its north
edge faces the vector memory unit, its south edge the vector register file, and its west
edge the clock and ring sources.

Lane 2c stands in the north row and lane 2c+1 in the south row of column c, counted from the
west. North copies are placed R0 and south copies MX, so every partition's pin edge faces the
spine and the segmented chain zig-zags across the spine from west to east. In the final
layout of run T6 the columns start at x = 5.184, 107.136, 210.816 and 312.768 um, and the
rows at y = 4.32 um (south) and 127.44 um (north), so the spine runs from y = 79.92 to
127.44 um. The top's standard cells stand only in the spine.

Pins
====

Cluster
-------

===== ====== ======================================================= ==========================
edge  layer  ports                                                   place in run T6
===== ====== ======================================================= ==========================
north M7     ``panel_tdata[32i+31:32i]``, over the column of lane i  x = 20.608 to 395.168 um,
                                                                     64 bits a column
north M7     ``hdr_*``, over column 1                                x = 137.600 to 183.968 um
north M7     ``nz_*``, over columns 1 and 2                          x = 184.704 to 277.152 um
north M7     ``panel_tvalid``, ``panel_tready``, ``panel_tlast``,    x = 277.632 to 278.176 um
             over column 2
south M7     ``res_*``, under column 3                               x = 328.064 to 395.168 um
west  M6     ``core_clk``, ``ring_clk``                              y = 117.504 to 117.664 um
west  M6     ``core_rst_n``, ``ring_rst_n``                          y = 111.360 to 112.544 um
west  M6     ``ring_req_*``                                          y = 101.632 to 125.856 um
west  M6     ``ring_rsp_*``                                          y = 81.536 to 90.272 um
west  M6     ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``   y = 80.000 to 127.392 um
===== ====== ======================================================= ==========================

The ranges are read from the pin shapes of run T6's final layout, from the near edge of the
first pin to the far edge of the last, and columns are counted from the west. Every west pin
lies within the spine's height (y = 79.92 to 127.44 um).

Over a partition M7 is the only routing layer and nothing runs horizontally, so every north and
south pin needs a free M7 track of its own straight down to the spine. These 714 pins are fixed
by the floorplan script, one a track, in bit order over the middle 70% of their span, always on
the middle free track of a reserved period (track 4k+2, see Reserved tracks). Each is one track
wide (0.032 um) and 0.069 um deep. The 126 west pins are placed on M6 by the pin placer.

Partition
---------

Every signal pin of the partition is on its spine-facing edge, which is the bottom edge in
its own frame, and on M5. The segmented chain enters in the west fifth of that edge
(``chain_in_*``) and leaves in the east fifth (``chain_out_*``). The other pins, the clock
pins among them, are placed by wire length, so their positions come from the partition's
abstract (in run L3, ``core_clk`` at x = 0.78 um and ``ring_clk`` at x = 60.68 um). The
supply pins are M6 straps (see Power). The ports themselves are in the interface
specification, section Partition ports.

Power
=====

The cluster's supply pins are its M9 straps.

===== ====== ================================================== =====================================
net   layer  shape                                              position from the west edge (run T6)
===== ====== ================================================== =====================================
VSS   M9     1.6 um wide, 0.53 to 206.83 um, 33 straps          x = 3.2 + 12.8k um, k = 0 to 32
VDD   M9     1.6 um wide, 0.53 to 206.94 um, 32 straps          x = 6.4 + 12.8k um, k = 0 to 31
===== ====== ================================================== =====================================

Below them the cluster draws its own M8 mesh at 6.4 um, single-track M7 straps over the
whole die, M5 and M6 straps in the spine and channels, and rails in the spine (the floorplan
and power document, section Power, gives the layers). The processor's M8 and M9 grid must
therefore meet the cluster on M9. Its M9 straps over the macro must lie on these pins, with
the same pitch and offsets, and its M8 must stop at the macro's edge, since the cluster's own
M8 fills the outline.

The table is read from the final layout of run T6 (commit 849cc30) and holds for its second
ECO, T6E, which changes no supply shape. The database also has supply pins where the power
grid generator's rails and straps meet the west and east die edges: M1 and M2 rails (176 VDD
and 178 VSS shapes), M6 straps (76 each) and M8 straps (64 each). Only M9 is meant as the
supply connection.

Each partition's supply pins are its M6 straps, 0.032 um wide and across the full width.
VDD is on the first free track after a reserved one and VSS on the third, every tenth
reserved period (2.56 um), which gives 29 of each in run L3. The top reaches them with VIA67
cuts from its M7 straps.

The specification's 3% static drop per rail is split into 1.5% inside a partition and 1.5% in
the top, because the two drops add. Sign-off feeds the cluster at its M9 pins, so whatever
the processor's grid drops before them comes on top of these figures. Run L3 measured 0.51%
(VDD) and 0.50% (VSS) in the partition. Sign-off of run T6E's final layout (the second ECO
on T6's routed database, on the same grid) read 1.06% (VDD) and 1.01% (VSS) over the top,
against the top's 1.5% share, with each partition copy drawing the power of its own sign-off
run; our own analysis of T6's placed top read 1.04% and 1.01%. Run T4's sign-off read 3.30%
(VDD) and 3.45% (VSS) on T4's older and weaker grid. Sign-off's power on the testbench's
workload at TT is 145.5 mW (run T6E, each partition copy at 16.55 mW), most of it in the
SRAMs' typical-only model (132.8 mW of 145.8 mW in run T4), so it is an estimate.

Reserved tracks
===============

The product's rule keeps one M7 track in four over the whole cluster, and one M6 track in four
over each partition, empty for the processor's own routes.

========== ====== ========== ============================================ ==========================
level      layer  direction  tracks (reserved: n = 4k)                    reserved tracks
========== ====== ========== ============================================ ==========================
cluster    M7     vertical   x = 0.016 + 0.064n um from the west edge     1,620 (run T6)
partition  M6     horizontal y = 0.016 + 0.064n um from the pin edge      296 (run L3)
========== ====== ========== ============================================ ==========================

Every reserved track carries an obstruction one track wide across the block, and the compliance
report finds no shape on one (0 of 328,988 M7 shapes in run T6, and 0 of 3,060 M6 shapes in
run L3). At the top the north and south pins use the middle free track of a period, and the
M7 supply straps use the other two (VDD the first, VSS the third) in every fourth period,
405 pairs in run T6. A partition's tracks count from its pin edge, which faces the spine in
both rows, so the mirrored south copies keep the same tracks relative to the spine as the
north copies.

The abstract writer blocks every layer that a block uses, over the whole block. The hand-off
abstracts (``make views``) open each reserved track again as a corridor one track wide
through that blockage: the partition's M6 tracks in ``spmv_lane.lef``, and in
``spmv_cluster.lef`` the cluster's M7 tracks and, over each partition copy, that copy's M6
tracks in the cluster's frame. The partition abstract that the top is placed and routed on
is the flow's own, which blocks M1 to M6 whole; the hand-off one differs from it only in its
M6 obstructions.

Clocks
======

========== =============================== ================= ===========================================
port       function mode                   shift mode        drives
========== =============================== ================= ===========================================
core_clk   900 MHz (1.111 ns)              10 ns scan clock  all other registers, the SRAMs, the clock
                                                             gates
ring_clk   50 MHz (20 ns), asynchronous    10 ns scan clock  ring master, ring nodes, the ID and
           to ``core_clk``                                   RING_STATUS registers
========== =============================== ================= ===========================================

The port budgets count from the mean clock arrival at the cluster's own registers. The core's
tree should therefore treat each clock pin as a sink whose registers lie that far inside the
macro, and balance the core's registers on the port paths to that mean. The partition's
figures below are all sign-off's of run L3. The cluster's are from the final layout of
release 1.0 (run R2, commit 9703cf3), sign-off's for port registers, their mean arrival and
slew and the flow's flat timing for
insertion delay and skew. The flat timing reads both levels' layouts and parasitics in
OpenSTA. All are at SS unless named.

============================================= ===================== ================================ ==================
figure                                        partition (run L3)    cluster (run R2)                 limit
============================================= ===================== ================================ ==================
``core_clk`` mean register arrival, SS/TT/FF  230 / 164 / 128 ps    463 / 351 / 287 ps
``ring_clk`` mean register arrival, SS/TT/FF  78 / 56 / 43 ps       398 / 307 / 255 ps
``core_clk`` largest insertion delay                                521.5 ps                         595 ps
``core_clk`` skew                             22.4 ps               48.7 ps, 33.7 ps at FF           80 ps a partition,
                                                                                                     100 ps the cluster
``ring_clk`` skew                                                   33.0 ps                          100 ps
port registers, farthest from the mean        11.4 ps               24.0 ps                          55.6 ps
clock pin slew at TT                          18.6 ps               43.6 ps                          60 ps
============================================= ===================== ================================ ==================

In release 1.0 every clock figure meets its limit. Its clock is built as trunks along the
spine, and the earlier tops, clocked by hung rounds, read 189.0 ps of cluster skew and
607.3 ps of insertion delay (T6E). The cluster's mean arrivals are sign-off's means over its
port registers.

Port budgets
============

Every budget is the time outside the cluster, counted from the mean register arrival, with
5% derates, 33 ps setup and 8 ps hold uncertainty. Minimum delays are zero, every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output loads 10 fF.

======================== =================================================== =========== =============
interface                ports                                               clock       outside
======================== =================================================== =========== =============
matrix streams           ``nz_tvalid``, ``nz_tdata``, ``nz_tlast``,          core_clk    722 ps
                         ``hdr_valid``, ``hdr_data`` in, ``nz_tready``,
                         ``hdr_ready`` out
panel load               ``panel_tvalid``, ``panel_tdata``, ``panel_tlast``  core_clk    500 ps
                         in, ``panel_tready`` out
results                  ``res_ready`` in, ``res_valid``, ``res_data`` out   core_clk    555 ps
ring                     ``ring_req_*``, ``ring_rsp_ready`` in,              ring_clk    8,000 ps (40%)
                         ``ring_req_ready``, ``ring_rsp_*`` out
core scan chains         ``scan_in[15:0]``, ``scan_out[15:0]``               core_clk    556 ps
ring scan chain          ``scan_in[16]``, ``scan_out[16]``                   ring_clk    10,000 ps
resets                   ``core_rst_n``, ``ring_rst_n``                      none        1,111 ps
                                                                                         maximum delay
test mode                ``scan_en``, ``scan_mode``                          none        held low
======================== =================================================== =========== =============

In shift mode every port has 4,000 ps (40% of the 10 ns shift period) against either clock.
The matrix streams leave the cluster about 390 ps for its input capture and ready, which is
the tightest of these budgets.

Inside the cluster each partition port is one spine crossing, register to register, and for
most ports the partition keeps 444 ps of the period.

====== ================================================ ========== =================================
dir    partition ports                                  clock      outside the partition
====== ================================================ ========== =================================
in     ``slot_*``, ``gnt_grant``, ``ret_*``,            core_clk   667 ps
       ``retire_*``, ``load_*``, ``chain_in_*``,
       ``scan_in[1:0]``
out    ``req_*``, ``rd_data``, ``chain_out_*``,         core_clk   667 ps
       ``scan_out[1:0]``
in     ``bank_*``                                       core_clk   555 ps
in     ``core_rst``                                     core_clk   333 ps
both   ``ring_*``, ``scan_in[2]``, ``scan_out[2]``      ring_clk   8,000 ps (40%)
in     ``lane_id``                                      none       2,222 ps maximum delay, a strap
====== ================================================ ========== =================================

The budgets are carried by the SDC of each level and mode in the constraints folder. The
partition's Liberty views (SS, TT and FF) are written from its final layout and extracted
parasitics with the functional constraints less their driving cells, one corner a session, so
they carry the partition's side of its budgets as timing arcs. Each input's setup arc is
taken at the transition that the input sees in its place at the top (the worst over the eight
copies on run R10's layout at SS, ``constraints/spmv_lane.context.sdc``) with the clocks at
no transition; hold, clock-to-output and clock tree arcs are taken with no input transition.
A top layout that drives a partition input more slowly than that file says is timed
optimistically at that pin by these views. The cluster's Liberty views
are written the same way, one corner a session, on the partition's views of that corner.
These reference the mean register arrival through the sign-off tool's ``at_mean_arrival``
procedure (``/opt/signoff/sdc.tcl``), so a timing run that reads them needs that procedure, or
the arrival figures above typed in its place.

``make views`` (also part of ``make all``) writes the hand-off views of both levels from
their final routed databases into ``build/views/spmv_lane/`` and
``build/views/spmv_cluster/``:

============= ================================= ===================================
view          partition                         cluster
============= ================================= ===================================
GDS           ``spmv_lane.gds``                 ``spmv_cluster.gds``, partition merged
netlist       ``spmv_lane.v``                   ``spmv_cluster.v``
SPEF          ``spmv_lane.spef``                ``spmv_cluster.spef``
abstract LEF  ``spmv_lane.lef``                 ``spmv_cluster.lef``
Liberty       ``spmv_lane_{ss,tt,ff}.lib``      ``spmv_cluster_{ss,tt,ff}.lib``
SDC           ``spmv_lane.{func,shift}.sdc``    ``spmv_cluster.{func,shift}.sdc``
============= ================================= ===================================

There is one SPEF a level. The kit's extraction rules hold a single RC corner, so one set of
parasitics serves the SS, TT and FF timing alike.

Resets
======

Both resets are active low and asynchronous. Each asserts at once at the ports, so no port
accepts or offers a transfer from that moment, and releases through synchronizers and a
reset pipeline of the same depth to every partition and to the top.

============== ========================== ================================================
reset          minimum low time           readys after release
============== ========================== ================================================
``core_rst_n`` 8 ``ring_clk`` cycles      ``nz_tready``, ``hdr_ready`` and ``panel_tready``
               (160 ns)                   rise about seven ``core_clk`` cycles later
``ring_rst_n`` 4 ``ring_clk`` cycles      ``ring_req_ready`` rises about seven ``ring_clk``
               (80 ns)                    cycles later
============== ========================== ================================================

The minimum lengths are the specification's (cluster specification, section Minimum reset
lengths). The ready delays are counted from the reset controller's RTL (two synchronizers,
two pipeline stages and the release flop), and a source must wait for the ready rather than
count cycles. Both clocks must run throughout either reset, because every register other than
the synchronizers is reset synchronously and the core reset's length is counted in
``ring_clk`` cycles.

At power-up we expect this sequence:

1. Hold ``core_rst_n``, ``ring_rst_n``, ``scan_mode`` and ``scan_en`` low.
2. Start both clocks.
3. Keep each reset low for at least its minimum with both clocks running.
4. Release the resets in either order.
5. Offer traffic and ring requests, and let them wait for their readys.

Either reset may be asserted at any time later, alone or with the other. A core reset alone
empties the cluster and clears its counters, so the vector memory unit must restart both matrix
streams and the panel load at panel 0 afterwards. During it, ring accesses to core registers
are answered with ``ring_rsp_error``, except that one meeting an edge of the reset may be done
(cluster specification, section Register ring), and the ID register still answers. A ring reset
alone leaves matrix traffic running and drops the ring access in flight without a response, so
the requester must never wait for the response to an access accepted before a ring reset. The
cluster specification, section What a reset does, has the details.

Scan
====

Besides the chains, test uses ``scan_mode``, ``scan_en`` and both clock ports. ``scan_mode`` is
held high for the whole test and bypasses the reset synchronizers, so the reset ports reach the
logic directly. ``scan_en`` shifts the chains and also opens every clock gate. Both clock ports
take the 10 ns scan clock. The shift constraints time shift and capture within each clock at
that clock, but do not check hold between ``core_clk`` and ``ring_clk``, so a capture cycle
must pulse only one of the two clocks. With both pulsed, the crossings' short flop-to-flop
paths (each ring bridge's request flop into its synchronizer, and the held address and data
into the counters' write multiplexers) race, and those flops capture other values than the
patterns expect. The shift constraints also hold ``core_rst_n`` and ``ring_rst_n`` at 1, so
both must stay high whenever ``scan_mode`` is high.

========= ============================== ========== ====================================================== ===========
chain     ports                          clock      passes through (from ``scan_in``)                      flops (R13)
========= ============================== ========== ====================================================== ===========
0 to 15   ``scan_in[k]``,                core_clk   core chain k mod 2 of lane k/2 (1,597 flops in L3),    2,084
          ``scan_out[k]``                           then a band of 487 top flops
16        ``scan_in[16]``,               ring_clk   the top's 116 ring flops, then the ring chains of      596
          ``scan_out[16]``                          lanes 0 to 7 (60 flops each)
========= ============================== ========== ====================================================== ===========

The longest chain takes 2,084 shift cycles, 20.8 us at 100 MHz. The reset synchronizers use
the kit's asynchronous-clear flops and stay off the chains, and the SRAMs are not scanned.
Chains never mix clocks. In run R13 the top's band holds 487 flops on every core chain and
the top's part of the ring chain 116 (115 in T4 and T6, before the ring master's sampled
port enable), and the partition's chains of L3 hold 1,597, 1,597 and 60 flops. The scan shift simulation shifted every chain correctly on run L3
and on T6E's final netlist (17 chains, 2,148 cycles).

Registers
=========

The register ring is reached over the ``ring_req_*`` and ``ring_rsp_*`` ports.
``ring_req_addr[15:8]`` names the node and ``[7:0]`` the register.

====== =================================== =====================================================
node   owner                               registers
====== =================================== =====================================================
0x00   the top                             ID (0x53504D56), RING_STATUS, BEATS, ROWS,
                                           STREAM_ERRORS
k+1    lane k, for k = 0 to 7              GATHERS, DENIED, STALLS
====== =================================== =====================================================

The interface specification, section Register ring, gives the register numbers, access rules
and errors, and its section Where requests meet gives the outcome when an access meets
traffic or a reset.

Sources and sinks
=================

The matrix streams (``nz_*`` and ``hdr_*``) and the panel load (``panel_*``) come from the
vector memory unit, and the results (``res_*``) go to the vector register file. The three
input streams are independent. A source must never hold the panel load behind a stalled
matrix stream, because the matrix stream can be waiting for that very load. Panel n+2's
beats wait until panel n has retired, and panel n retires only when its own load is complete.
The load of panel n+2 may be offered at any time, and the cluster takes it once that SRAM is
free, up to two panels ahead of the matrix streams.

The result sink must likewise never make ``res_ready`` wait for later input, because while
results are not taken the cluster soon stops taking input.

Open items
==========

- Run R14, the one layout of the current RTL (commit eb6433b; not a release), has SIGNOFF
  PASS at both levels: the top with setup +6.7 ps at SS, hold +6.5 ps at FF and no pin over
  a limit, the partition with L3's layout; its flat timing passes (setup +11.9 ps at SS,
  hold +3.6 ps at FF), and its compliance report finds clock trunk wire off its layers (top
  445.9 um on 164 of 354 trunk nets, partition 44.2 um) (``runs/r28_port_buffer_eco.rst``).
  ``make views`` wrote the hand-off views from it.
- Run R11 (the views and flow of commit d92eaff, not a release) has SIGNOFF PASS at both
  levels: the partition with 29 checks passed, the top with 30 (setup +6.1 ps at SS, hold
  +8.8 ps at FF, no pin over a limit), and its flat timing passes (setup +11.5 ps at SS, hold
  +5.1 ps at FF). It was made by hand from saved results: the closing ECO round run again on
  run R10's routed top with the partition's views whose setup arcs are taken in context
  (``runs/r25_context_views.rst``); R10 was a closing round on run R8's, which had resumed
  run R7's ECO (``runs/r24_closing_round.rst``). Its compliance report finds clock trunk
  wire off its layers at both levels (top 759.7 um on 177 of 359 trunk nets, partition
  44.2 um). The items below describe release 1.0.
- In release 1.0 the cluster is not signed off, because its top is not. The partition is
  signed off in run L3 (SIGNOFF PASS, 28 checks passed) and again in release 1.0 (29 passed).
- On the top's final layout of release 1.0 (run R2), sign-off's routing, LVS as the kit allows
  it (traced to the cells' pins), DRC (0 judged markers, on 177 of the die's 882 windows),
  static drop, power and clock checks pass, 27 checks in all.
- Setup misses by 43.5 ps at SS on 113 of 18,225 endpoints, at the crossbar's bank registers
  and the compaction's header registers behind the ``hdr_data`` ports, and hold by 9.9 ps at
  FF on 40 paths from the ``nz_tdata`` ports (R2, sign-off). 13 pins are over the 320 ps slew
  limit at SS, worst the partition pin ``u_lane6/scan_in[0]`` (700 ps), at the end of 263 um
  of spine wire from the west edge's ``scan_in[12]``. The best top for setup, T6F (ECO rounds
  run by hand), read -12.0 ps, +3.0 ps of hold and 40 slew pins; its views were not built.
- The flow's flat timing of R2 meets every clock limit (see Clocks) and misses setup by
  128.3 ps at SS on the same ``scan_in[12]`` net, and hold by 7.2 ps at FF.
- The compliance report finds the reserved tracks and the padding clean at both levels, but
  it finds clock trunk wire off its layers, 738.5 um and 395 vias on 140 of 268 trunk nets at
  the top (R2), and 44.2 um and 58 vias on M2 to M4 on 31 of 58 trunk nets in the partition
  (L3, R2).
- In function mode the reset ports' maximum delay ends at the reset synchronizers' clear
  pins, and the clear arcs are not timed.
- Besides the M9 pins, the top's final layout of run T6 still has supply pins where the power
  grid generator's rails and straps meet the west and east die edges (see Power). The
  partition's flow removes such stubs and the top's does not yet. Only M9 is meant as the
  supply connection.
