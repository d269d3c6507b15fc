=================
Integration notes
=================

Every core of the processor places one ``spmv_cluster`` hard macro. These notes say what the
core's integration must provide around it.

Sources and sinks
=================

The matrix streams (``nz_*``, ``hdr_*``) and the panel load (``panel_*``) come from the
vector memory unit across the core's spine, and the results (``res_*``) go to the vector
register file. The three input streams are independent. A source must never hold the panel
load behind a stalled matrix stream, because the matrix stream can be waiting for that very
load (panel n+2's beats wait until panel n has retired, and panel n retires only when its own
load is complete). The panel load for n+2 may be offered at any time; the cluster takes it
when the SRAM is free.

A row's result leaves only after its last nonzero has gathered, so the result sink must not
wait for a later row's input either.

Clocks and resets
=================

``core_clk`` (900 MHz) and ``ring_clk`` (50 MHz) are asynchronous to each other. In scan
shift both carry the 10 ns scan clock. ``core_rst_n`` must stay low for at least eight
``ring_clk`` cycles and ``ring_rst_n`` for at least four; either may be asserted at any time,
alone or together. After ``core_rst_n`` both matrix streams and the panel load start again at
panel 0. ``scan_mode`` must be low in functional operation; it bypasses the reset
synchronizers for test.

Port timing
===========

The port budgets are the specification's limits: the matrix streams have 722 ps outside the
cluster (in and ready out), the panel load 500 ps and the results 555 ps, all against the mean
clock arrival at the cluster's registers; the ring ports have 40% of ``ring_clk``. Every port
is driven by a BUFx2 cell and loads 10 fF in the cluster's constraints.

Pins and layers
===============

The matrix streams and the panel load enter on the north edge, the results leave on the south
edge, and clocks, resets, the ring and scan enter on the west edge. The cluster routes signals
on M1 to M7 and its power on M8 and M9. One M7 track in four over the whole cluster is left
empty for the processor's own routes.
