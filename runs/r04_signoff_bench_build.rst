=================================================
R04: the testbench hung under sign-off's build
=================================================

``signoff run signoff/spmv_cluster.toml --only lock,design,bench`` failed 9 of 16 items, all
on the testbench's watchdog, although ``tb/run.sh`` passed all 12 runs on the same files::

    fail run/test=mixed,seed=2: BENCH FAIL mixed (case mixed, core cycle 41519, 46127.054 ns):
    no transfer on any port for 40000 core cycles

Bisecting the Verilator options showed that ``--output-groups 3 --output-split-cfuncs 1000``
alone turned a pass into the hang, with either model of the clock gate and with clock gating
removed. A trace of the cluster showed ``res_ready`` low for good while the result FIFO was
full, and printing the testbench's random state made the hang go away. The testbench's
``draw`` function updated each stream's xorshift state through an ``inout`` argument that was a
module variable; in the split build that state was lost between calls, so the result stream's
draws stopped changing and ``res_ready`` stayed low.

Fix: the states live in one array that ``draw`` updates itself. The sign-off run then passed
16 of 16 bench items in 52 s. The design was not changed.
