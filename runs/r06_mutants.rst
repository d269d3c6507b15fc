=================================
R06: mutant survivors and tests
=================================

The first sign-off mutant run on the passing testbench caught 25 of 30 mutants over all
modules at the top (at least 26 needed) and passed the control-logic draw. Survivors::

    survivor 6: rtl/ring_bridge.sv:86: u_lane6.u_ring.u_bridge.acknowledge inverted
    survivor 10: rtl/gather_crossbar.sv:70: u_crossbar.request_entry[57] inverted (same_beat)
    survivor 15: rtl/fp32_lzc.sv:20: u_carry.u_close_final.u_lzc ... high_any stuck at 1
    survivor 18: rtl/panel_loader.sv:37: u_loader.panel_done stuck at 1
    survivor 19: rtl/spmv_lane.sv:145: u_lane7.u_ring.u_bridge.core_rst stuck at 0

Each got a test of specified behaviour, not of the mutant: the panel load may run far ahead of
the matrix streams and is held to two panels ahead (18); core and ring resets sweep accesses to
every node with a read-back (6, and control survivors of other draws); the specials case
cancels deeply at every accumulator add (15); a grants case of Latin-square panels fixes every
lane's DENIED count by the oldest-beat-first rule (10); a stream_ends case checks
STREAM_ERRORS for every kind of panel end.

============== ============= ===============
level          before        after (CI run)
============== ============= ===============
top, all       25 of 30      passes (28 of 30 in a trial)
top, control   passes        passes (20 of 20 in a trial)
lane, all      not run       passes (29 of 30 in a trial)
lane, control  not run       passes
============== ============= ===============

Survivors left in the CI draw of the lane: two on the entry compare of the grant bookkeeping,
the ring bridge's ``!release_wait`` term (a node never gets a second start while it waits for
the acknowledge to fall, so no port sequence reaches it), and two on the queue's state update.
At the top, two survivors remove resets whose flops are flushed by their reset inputs within
the core reset's minimum length, so no input within the specification shows them. Ties in the
arbiter are not tested, because the specification does not number the sixteen requests.
