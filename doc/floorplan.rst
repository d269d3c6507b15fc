=====================================
Manapouri-SpMV floorplan and power
=====================================

The cluster is one top level with eight copies of the lane partition. The partition is laid
out once, with its pins on the edge that faces the spine, and the top places four copies in
a north row and four mirrored copies in a south row, with its own logic in the spine
between them. The scripts that build this are ``flow/floorplan_lane.tcl``,
``flow/floorplan_cluster.tcl``, ``flow/pdn_lane.tcl`` and ``flow/pdn_cluster.tcl``. They
find the SRAMs and partitions by their masters and size everything from the netlist, so the
figures below follow the RTL.

Partition
=========

Outline
-------

The specification's utilization is standard cells, taps included, over the core less the
SRAM footprints. We size the outline from the scan netlist's cell area. Taps and repair
buffers add about 4% by placement, so for 53% the core is

    A = 1.04 x cells / 0.53 + 2 x (16.72 x 42) um2

With the frozen RTL (run L1) that gives 93.74 x 71.28 um, or 6,682 um2, at about 9:7. Height steps by 2.16 um, a whole number of rows (0.27 um)
and of M4 tracks (0.048 um), so the SRAM pins land on M4 tracks. Width steps by 0.432 um,
whole sites and M5 tracks. Rows stop 0.54 um short of the top and bottom edges so that the
outer rails and their vias stay inside the die.

The two SRAMs (16.72 x 42 um) stand in the corners away from the pin edge, flush with the
side edges, and their bottom edges sit on the M4 grid just under the core's top. Their pins
are all on one side (M4), so SRAM 0 is mirrored (MY) and SRAM 1 is not (R0), and both pin
edges face the bank logic in the 56 um between them. Rows stop 1.08 um from each SRAM,
which leaves the strip beside the pin edge for the five or so hold buffers that each SRAM
input needs.

Pins
----

Every signal pin is on the bottom edge, on M5. The segmented chain enters in the west fifth
(``chain_in_*``) and leaves in the east fifth (``chain_out_*``), so the chain runs across a
row of lanes without doubling back. The other pins are placed by wire length after a first
global placement. The supply pins are the M6 straps.

Partition results
-----------------

Figures of the final layout of run L1 (``GATHER_QUEUE_DEPTH`` at 20), from sign-off's run
and the project's figures script.

========================================= =====================
item                                      value
========================================= =====================
outline                                   93.74 x 71.28 um (6,682 um2)
synthesized cells                         17,959
placed cells                              20,973
utilization, specification's measure      54.1% placed, 59.2% routed
utilization, signoff's measure            67.9%
worst setup slack, function, SS           +12.7 ps
worst hold slack, function, FF            +9.5 ps
scan chains                               1,597 and 1,597 flops (core), 60 (ring)
========================================= =====================

The routed figure is over the target because the tree and 1,591 hold buffers came after the
outline was sized. The next pass sizes the outline for them.

Top
===

Outline
-------

The partitions set the top's size. With a partition of W x H, channels of c between
partitions and m to the die edge, and a spine of s, the top is

    (2m + 4W + 3c) x (2m + 2H + s)

We use c = 5.184 um, m = 4.32 um and s = 38.88 um, which keeps every channel well under the
specification's 10 um. With the partition of run L1 this is 399.17 x 190.08 um (75,874 um2, run T1), just over 2:1.
Partition corners step by 1.728 um, a whole number of sites and of M3 to M7 tracks, so the
pins of every copy, mirrored or not, stay on the top's tracks.

Lane 2c is in the north row and lane 2c+1 in the south row of column c, counted from the
west. North copies are R0 and south copies MX, so every pin edge faces the spine, and the
segmented chain zig-zags across the spine from west to east, ending beside the carry
accumulator.

The spine is sized by the crossbar's wiring across its middle, not by its cells. A 38.88 um
spine has about 1,000 horizontal tracks on M2 (seven per row), 810 on M4 and 600 on M6,
about 2,400 in all, of which the crossbar's roughly 1,000 wires take 40%. The top's cells
then fill 45% of the free area in the spine and channels at placement.

Pins
----

============= ======================================================== ======
edge          ports                                                    layer
============= ======================================================== ======
north         ``panel_tdata`` slice of lane i above column i/2          M7
north         ``nz_*``, ``hdr_*``, ``panel_tvalid/tready/tlast`` over   M7
              the middle two columns
south         ``res_*`` over the south partition of column 3            M7
west          clocks, resets, ``ring_*``, ``scan_*``, at the spine      M6
============= ======================================================== ======

North and south ports reach the spine on M7 over the partitions, which block M1 to M6. Over
a partition M7 is the only routing layer, and nothing runs horizontally, so a group of pins
needs as many free M7 tracks as it has pins, right above it. Each north and south group is
spread evenly, in bit order, over the middle 70% of its span, on the middle free track of a
reserved period (the other two free tracks carry the supply straps in every tenth period),
and no two pins share a track. The pins are fixed before the pin placer runs.

Standard cells stand only in the spine. The rows outside it are removed before the taps go
in, and hard blockages cover both partition rows, so no logic sits in a channel or at the
die edge, from where it could reach the spine only over a partition. Each north and south
port gets its own buffer from the floorplan stage, and the placer puts it in the spine near
its pin; cells that a fixed pin still pulls over a partition are moved to the spine's edge
before legalization (``flow/spine_cells.tcl``). Synthesis's single tie cell of each kind is
split into one a load.

Top results
-----------

Figures of run T1, on the partition's views of L1, after the clock tree. The SRAMs have a
typical-only model, so the slack is an estimate.

========================================= =====================
item                                      value
========================================= =====================
outline                                   399.17 x 190.08 um (75,874 um2)
partitions                                93.74 x 71.28 um each
synthesized cells, partitions aside       50,803
widest channel                            6.05 um
worst setup slack, SS                     -130.4 ps
worst hold slack, FF                      -37.6 ps
scan chains                               16 core chains of 2,085 or 2,086 flops, one ring chain of 595
========================================= =====================

Reserved tracks and padding
===========================

``flow/make_rules.py`` writes the product's rules from the kit's technology and cell LEFs
into ``build/rules/partition.tcl`` and ``build/rules/top.tcl``. Every fourth M6 track of a
partition and every fourth M7 track of the top, counted from the block's first track, gets
an obstruction one track wide across the die (279 in a partition, about 1,500 at the top).
Every cell with five or more signal pins, the clock pin counted, gets one site of padding on
each side (273 masters over the three threshold voltages). The clock trunk layers are M5-M6
in a partition and M6-M7 at the top.

Top clock
=========

Each clock has a trunk along the middle of the spine (``flow/cts_trunk.tcl``). A BUFx16f at
the west port drives repeaters, no more than 60 um apart, to the spine's middle, where the
trunk splits west and east and then again to the four column centres. Each column buffer sits
level with the partitions' clock pins and drives a BUFx12 at each of its two partition pins
and a register root in the column's middle. The root feeds the taps of the top's register
trees (two a column for ``core_clk``, one for ``ring_clk``) and one feed for every ten clock
gates. The tree builder builds only below the taps. Each group (partition pin, tap or gate
feed) is then padded with BUFx2 delay buffers to the latest one, with each partition counted
at its pin's arrival plus its view's clock-tree path.

We keep trunk nets under 60 um because a first trunk with 103 um branches became a staircase
of M6 and M7 jogs around the crossbar's M6 wiring, 63 ps late at the west partitions, once it
was globally routed. On the global routes of run T9 the estimate reads 57.2 ps of
``core_clk`` skew over the cluster at SS (31.1 ps at FF) and 496.4 ps of insertion delay,
against targets of 100 ps and 595 ps. The routed tops so far (T6 to T6F) were clocked by an
older scheme that hung the partitions and the clock gates on the register tree by arrival
(``flow/cts_hang.tcl``, still selected by ``HANG_GATES``), which flat timing read at 189 ps
of skew.

Power
=====

Partition grid
--------------

=========== ===================================================================
layer       straps
=========== ===================================================================
M1, M2      rails, 0.018 um, on every row boundary
M5          VDD and VSS, 0.12 um, 0.072 um apart, every 5.4 um
M6          VDD and VSS, 0.032 um, every 2.56 um; these are the supply pins
SRAM        M4 bars inside the macro, joined to the M5 straps above
=========== ===================================================================

M6 keeps one track in four free, so only single-track straps fit between the reserved
tracks. VDD is on the first free track after a reserved one and VSS on the third, so each
strap has a free track on its other side as well. pdngen places no V5 under a 0.032 um
strap, since it wants the M5 enclosure inside the crossing, so ``flow/pdn_lane.tcl`` draws
these straps, a VIA56 at every M5 crossing and the pins itself.

Top grid
--------

=========== ===================================================================
layer       straps
=========== ===================================================================
M1, M2      rails in the spine and channels
M5          as in a partition, in the spine and channels
M6          VDD and VSS, 0.288 um, every 5.4 um, 2.7 um apart, in the spine
M7          VDD and VSS, 0.032 um, every 1.024 um over the whole die
M8          VDD and VSS, 1.6 um, every 6.4 um
M9          VDD and VSS, 1.6 um, every 12.8 um; M9 carries the supply pins
=========== ===================================================================

The two M6 straps of a period lie half a period apart, so that each covers at most about
half a 0.57 um gcell row: drawn 0.096 um apart, a pair covered 0.672 um and left about one
gcell row in ten without a free M6 track, and clock trunk runs there went to M4 (run T10 in
the run records).

The M7 straps are single-track wires for the same reason as a partition's M6 straps. They
are joined by VIA78 to the M8 mesh above, and by VIA67 to the spine's M6 straps and to
every partition's M6 pins below, with cuts 0.16 um apart along the strap. M8 and M9 are
joined with a cut pitch of 0.114 um. The platform gives M8 and M9 no resistance, so
drop analysis needs a ``set_layer_rc`` for them (8.4e-3 and 8.9e-3).

The requirements allow 3% static drop per rail, which we split as 1.5% inside a partition
and 1.5% in the top, since the two drops add.

Timing exceptions
=================

Every exception in the four constraint files is listed below with the endpoints that it
reaches. The counts come from OpenSTA at SS on the saved routed layouts, run T4 for the top
(with each partition seen through its Liberty view) and run L2 for the partition. A bound
counts the endpoints of the paths that match its ``-from`` and ``-to``. Each
``set_false_path -hold`` stands beside a bound with the same ``-from`` and ``-to`` and
reaches the same endpoints, so the two share a row. For case analysis we count the endpoints
that leave the timing graph when it is set, from two sessions with and without it. Neither
level uses ``set_multicycle_path``, ``set_min_delay``, ``set_clock_groups`` or
``set_disable_timing``.

.. list-table::
   :header-rows: 1
   :widths: 6 20 6 7 43 18

   * - mode
     - exception
     - top
     - partition
     - why it is safe
     - shown by
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - 7,995
     - 3,261
     - Function mode holds the scan enable low. Every endpoint is a scan-enable pin (7,987
       flops and the eight partitions' ``scan_en`` at the top), and shift mode times them
       all.
     - the shift rows below
   * - func
     - ``set_case_analysis 0`` on ``scan_mode``
     - 0
     - none
     - It selects the synchronizer in each of the five reset bypass multiplexers, as the
       cluster runs in operation.
     - none needed
   * - func
     - ``set_max_delay 1111`` from ``core_rst_n`` and ``ring_rst_n``
     - 12
     - none
     - The resets assert asynchronously and are released through two-flop synchronizers of
       asynchronous-clear flops. The bound reaches the ten clear pins (recovery) and two
       inputs of the bypass logic where ``scan_mode`` stops the path. A late release at the
       first flop is resolved by the second, whose input is still low at that edge.
     - sign-off's crossings check (reset) and testbench runs ``core_reset``,
       ``ring_reset`` and ``both_reset``
   * - func
     - ``set_max_delay 1111`` and ``set_false_path -hold`` from ``ring_clk`` to ``core_clk``
     - 130
     - 130
     - One endpoint is the first flop of the request synchronizer. The other 129 take the
       request's held write, address and data (96 counter bits) or capture the answer (33
       bits). Those fields are loaded a ring cycle before the request and stay until the
       access is done, and one core period keeps their skew well inside the synchronizer's
       two cycles.
     - sign-off's crossings check (synchronizer, qualified) and testbench runs ``ring``
       and ``ring_reset``
   * - func
     - the same from ``core_clk`` to ``ring_clk``
     - 43
     - 35
     - The acknowledge and the core reset state each enter a two-flop synchronizer (2). The
       answer and its error (33) are held from the core strobe to the next request, and the
       ring side takes them only after the synchronized acknowledge has fallen. At the top,
       each partition's ``core_rst`` pin (8) leads to the partition's own ring-side
       synchronizer.
     - as above
   * - func
     - ``set_max_delay 2222`` and ``set_false_path -hold`` from ``lane_id``
     - none
     - 54
     - ``lane_id`` is a strap that the top ties to the lane number. It selects the
       delay-line tap into the adder (45 flops), enables the delay line's clock gates (7)
       and gives the ring node its address (2 flops). These paths take about 1.23 ns at
       SS, so the bound is two core periods.
     - the proof below
   * - shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - 2
     - none
     - Test mode hands each reset port straight to the logic, past its synchronizer. With
       the resets held (next row), the two synchronizer flops behind the bypass see a
       constant, and both rows remove them.
     - none needed
   * - shift
     - ``set_case_analysis 1`` on ``core_rst_n`` and ``ring_rst_n``
     - 12
     - none
     - The tester keeps both resets high while ``scan_mode`` is set. The endpoints are the
       ten clear pins of the reset synchronizers, whose outputs test mode bypasses, and the
       two flops behind the bypass.
     - none needed
   * - shift
     - ``set_max_delay 10000`` and ``set_false_path -hold`` from ``ring_clk`` to
       ``core_clk``
     - 8,010
     - 3,331
     - ``scan_en`` has a delay on each clock, so its ``ring_clk`` copy reaches every core
       scan-enable pin (7,880 at the top, 3,201 in the partition). Each of these pins is
       also timed for setup and hold from the ``core_clk`` copy. The other 130 are the
       crossings of function mode.
     - the proof below, and own-clock setup and hold at 8,009 of 8,010 and 3,330 of 3,331
       pins (all but the synchronizer)
   * - shift
     - the same from ``core_clk`` to ``ring_clk``
     - 166
     - 97
     - Likewise 123 and 60 ring scan-enable pins, each also timed from the ``ring_clk``
       copy. The rest are the crossings of function mode, and in the partition also the two
       ring-node flops that ``lane_id`` reaches, because shift times ``lane_id`` as an
       ordinary input.
     - as above, at 156 of 166 and 95 of 97 pins

Two of these relax paths within one clock, so each has a proof from the saved netlists. In run T4 every one of the 24 ``lane_id`` pins is driven by a TIEHI or TIELO cell,
and OpenSTA reads each as the constant of its lane number. The strap never switches, so
neither the two-period bound nor the missing hold check can hide a transition. In shift the
tester drives both clock ports from the one scan clock, so the crossing rows relax paths
between registers clocked together. No scan-in (SI) pin is among their endpoints at either
level, so the chains never cross between the domains and nothing crosses while ``scan_en``
is high. In a capture cycle the crossings of function mode are live and their hold is not
checked, so a capture must pulse only one of ``core_clk`` and ``ring_clk``.

Shift mode holds the resets by case analysis rather than timing them as ports of their scan
clocks. Timed as ports, ``ring_rst_n`` missed removal by 53 ps at SS at its synchronizer's
flops, which test mode bypasses. The partition's ``core_rst`` and ``ring_rst`` come from the
top's reset pipelines, whose flops are on the scan chains and move while shifting, so the
partition's shift constraints time them as ordinary inputs.

One gap is still open. OpenSTA leaves the clear arcs of the synchronizer flops out unless
``sta_preset_clear_arcs_enabled`` is set, and neither sign-off nor the flow sets it, so the
function-mode bound on the resets stops at the clear pins and does not time the assertion
through the port gates. With those arcs on (run T4, SS), ``core_rst_n`` reaches
``hdr_ready`` 162 ps late, ``nz_tready`` 146 ps and ``res_valid`` 114 ps against the bound
less each port's output delay. The ring outputs, whose 8 ns output delay is longer than the
bound, cannot meet it at all.

Sign-off's excepted-endpoint figure adds these counts over both modes, with each bound and
its hold false path counted apart. It read 16,806 at the top in run T4 and 7,294 in the
partition in run L2. With the present shift constraints the same count at the top is 16,710.
Nearly all of it is the scan-enable pins of the shift rows.
