=====================================================
R02: first synthesis and the choice of queue depth
=====================================================

The lane was synthesized at several depths (``make lane-depth-count``, and depths 20 and 21
with the same script). Counts are all cells of the synthesized netlist before scan.

===== ================= =========================
depth synthesized cells placed instances (est.)
===== ================= =========================
8     14,009            14,800
16    18,299            19,341 (placed, run P1)
20    20,567            21,740
21    21,251            22,460
24    22,995            24,300
32    26,994            28,500
===== ================= =========================

Placement added 5.7% at depth 16 (taps, repair buffers), which gives the estimates. Depth 20
comes nearest 22,000 placed instances and lies above the cycle model's floor of 13, so
``GATHER_QUEUE_DEPTH`` is 20. The placed lane at depth 20 has 22,085 instances (run P3).

The top is much larger than planned. Its first synthesis gave 56,554 cells, of which sign-off
counts 53,198 as logic (buffers and ties aside), against 34,000 planned and 51,000 allowed. By
unit, synthesized alone: compaction 24,600 (the plan assumed 7,000; the row-id FIFO alone was
7,100), crossbar 14,400, carry accumulator 10,200 (four FP32 adders of 2,460), result path
5,700. Clock-gated FIFO storage removed the hold muxes of both FIFOs (run P5).
