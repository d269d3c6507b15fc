=========================================================
R08: the top on the partition's final views, to the tree
=========================================================

Run T1 rebuilt ``spmv_cluster`` from its scan netlist on the lane's views of run L1 (LEF
abstract and Liberty at SS, TT and FF from the extracted final layout), through the clock
tree, and started global routing.

Pins off the reserved tracks
============================

The compliance report of the placed top (P6) found 362 of 54,650 M7 shapes on reserved
tracks, all of them top-level pins, because the pin placer does not see the reservation. The
floorplan stage now moves each pin that lands on a reserved M7 track to the nearest free
track that no other pin holds::

    floorplan: 399.17 x 190.08 um, partitions 93.74 x 71.28 um
    floorplan: 1560 M7 tracks reserved
    floorplan: 357 pins moved off reserved tracks

Placement and tree
==================

On the final views the placed top reads -131.8 ps (TNS -16.0 ns) against -7.0 ps on the
placed views of P6: the views now carry the lane's clock latency, while the top's clocks are
still ideal at placement. The tree put the 88 lane clock pins on a macro tree of their own
and 5,261 register sinks on another, and gave 355.3 ps of setup skew on ``core_clk``
(uncertainty included). After setup and hold repair at SS and FF together:

============= =========== ===========
group         SS          FF
============= =========== ===========
setup         -130.4 ps   +116.1 ps
hold          -82.4 ps    -37.6 ps
============= =========== ===========

Hold repair added only 55 buffers for 3,385 violating endpoints, since most fixes would have
broken setup. The worst setup paths all end at the compaction unit's header capture::

    u_compaction.header_data[92]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1643.2 1770.8 -127.6 (VIOLATED)

``hdr_data`` enters on the north edge and must cross the north row of partitions on M7
to reach the spine, about 72 um with no place for a repeater, after the 722 ps that the load
unit takes. The next pass should put the stream pins over the channels between partition
columns, where repeaters can stand, and balance the lanes' clock pins against the top's
registers (the lane's own insertion is 236 ps).

Global routing
==============

With a quarter of every layer held back, global routing spent its extra iterations on
overflow in the spine and did not finish. The stage now holds back 15% at the top and carries
what overflow is left into detailed routing (``-allow_congestion``), where it shows as
violations. No routed top exists at this commit, so the top's sign-off run, flat timing,
cluster skew and compliance report have not run.
