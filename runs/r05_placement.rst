====================================
R05: placement of the lane and top
====================================

Both levels run ``make all``: synthesis, the SDFH swap, floorplan, power grid,
timing-driven global placement, scan stitching by location, ``repair_design`` and detailed
placement. Slack is at the slow corner with ideal clocks, 5% derates (10% on the SRAMs, which
have only a typical view), 33 ps setup uncertainty and the scan flops and clock gates in. The
top is timed against the lane's placed views, so its figures are estimates.

At depth 16 (runs P1, P2) both levels met the -56 ps aim. Moving to depth 20 (P3, P4) broke
it in three places:

- ``lane_id`` was timed as a core input with 667 ps of input delay, and reached the ring
  node's address match under the one-period crossing bound (-40 ps). It is a strap tied to a
  constant, so it is now a static input with a two-period bound.
- The lane's issue select grew with the queue: ``u_queue.loaded`` through the eligibility,
  the oldest-first pick from the head, the second pick and the field muxes into ``req_word``
  (-111 ps). The queue now keeps eligibility and the order from the head in registers
  updated from next-state values.
- At the top, one port gate beside the reset synchronizer in the spine drove the readys of
  all three edges: ``u_reset.u_core_async.sync_n`` to ``panel_tready`` -94 ps,
  ``nz_tready`` -63 ps, ``hdr_ready`` -61 ps. Each port group now has its own gate.

====== ============================= ========= ========== ===========
run    change                        lane WNS  top WNS    top cells
====== ============================= ========= ========== ===========
P1, P2 depth 16                      -45.0 ps  -50.2 ps   56,519
P3, P4 depth 20                      -111.4 ps -94.4 ps   56,554
P5, P6 depth 20 and the fixes above  -8.5 ps   -7.0 ps    50,803   
====== ============================= ========= ========== ===========

The last row also has clock-gated FIFO storage in the top. The worst paths are then the lane's
``slot_insert`` input (-8.5 ps) and the crossbar's ``head`` to ``bank_word`` (-7.0 ps).

.. image:: pictures/lane_place.png
   :width: 420

What was not run: clock tree synthesis, hold repair, the fast corner, routing and
extraction. Hold, overflow and DRC figures do not exist yet.
