=================================================
R09: ring_rsp_error unknown after a ring reset
=================================================

The four-state reset simulation (``tests/gate/xprop.sh spmv_cluster``) on the placed top of
commit 4ce91c0's RTL failed on one output::

    FAIL ring_rsp_error: unknown in 1 of 45 ring cycles after reset, first at 83000 ps

The flag is a flop in the ring master with a synchronous reset from the ring reset
pipeline, which reaches it a few ring cycles after ``ring_rst_n`` falls. After a reset of
the specification's minimum length (4 ring cycles) from power-up, the flop is still unknown
at the first sample after release. ``ring_rsp_valid`` is gated by the ring port enable and
stays low, but the error flag was not gated.

The fix gates ``ring_rsp_error`` with the port enable, as the valid is. The ring unit
testbench passes with it (every check, including the reset sweeps), and the four-state
simulation of a netlist synthesized from the new RTL, with the lane's final netlist linked
in, gives the result below. The top's layout run T1 was made before the change.

::

    PASS ring_rsp_error: known in all 45 ring cycles after reset, now 0
    XPROP PASS spmv_cluster: 7 control outputs known after reset, 96 s

That netlist was synthesized by ``flow/synth.tcl`` into a scratch folder and written again
by OpenROAD, since the simulation's netlist reader takes OpenROAD's form; it has no scan
chains, so only the reset simulation ran on it.
