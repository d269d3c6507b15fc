================================================
R03: readys open before the logic leaves reset
================================================

The first full testbench run on the integrated RTL passed only 3 of 12 runs (workload, ring,
ring_reset). Every failing run started its matrix streams while the first panel load was
still going, and the first result carried a later row's id::

    BENCH FAIL mixed (case mixed, core cycle 895, 993.790 ns): result 0 is 7a5f54c5cd9e0667,
    expected 7a5f54b9c0acb777

Cause: the port gate was the asynchronously asserted reset alone. It releases after its two
synchronizer flops, but the logic behind it stays in reset for the second synchronizer and the
two pipeline stages, four cycles more. In those cycles the compaction's skid buffers showed
ready, and headers taken at cycles 201 to 204 were dropped.

Fix: the gate also waits for the top's pipelined reset. All 12 runs then passed. At placement
the single gate in the spine then missed the matrix streams' budget (run P4), so each port
group got its own synchronizer and release flop (run P5).

============================ ======== =======
testbench                    before   after
============================ ======== =======
runs passed                  3 of 12  12 of 12
============================ ======== =======
