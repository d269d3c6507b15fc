=====================================
R01: cycle model and the depth floor
=====================================

``python3 model/cycle_model.py`` on the workload case (two panels of about 2,500 nonzeros,
blocks of 4 to 16, rows of 8 or more), both panels loaded before the matrix streams start,
``res_ready`` always high. The rate is counted as the testbench counts it: nonzeros taken on
the value port over the cycles from the first to the last value beat.

===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
depth 8      9      10     11     12     13     14     15     16     18     20     24     32
===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
rate  5.34   5.59   5.97   6.25   6.47   6.61   6.71   6.85   6.87   7.04   7.12   7.20   7.29
===== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The floor is the smallest depth at 6.0 with 5% margin, 6.3. Depth 12 reaches 6.47 on the
committed workload, but one of four other workload seeds gave 6.29 there, so we take 13 as the
floor. The model is more optimistic than the review's estimate (6.3 at depth 16), mostly
because it lets a lane present two requests as soon as entries back up.

What the model leaves out: the compaction's skid buffers and header expansion are reduced to
fixed latencies (headers two cycles ahead of use, values one), the credit loop is a fixed 37
cycles, and occupancy sees a retire one cycle late.

At the chosen depth of 20 the testbench measured 7.110 nonzeros a cycle (run B2), against the
model's 7.12.
