====
Runs
====

Each run is ``make all`` unless noted, at the slow corner with ideal clocks (no clock tree
yet), 5% derates and 33 ps setup uncertainty. Hold, overflow and DRC need a clock tree and
routing, which no run has reached yet. Area is the die (core for the lane).

=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========
run level   stage     commit   WNS ps    TNS ps   hold  ovf  DRC          die um2    instances
=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========
P1  lane    placement 18911fb+ -45.0     -644.5   n/a   n/a  n/a          6,374      19,341
P2  top     placement 18911fb+ -50.2     -148.3   n/a   n/a  n/a          72,590     65,442
P3  lane    placement 62a3d0c  -111.4    -4,581.6 n/a   n/a  n/a          6,570      22,085
P4  top     placement 62a3d0c  -94.4     -555.2   n/a   n/a  n/a          72,590     66,348
P5  lane    placement 4ce91c0  -8.5      -34.1    n/a   n/a  n/a          6,374      19,072
P6  top     placement 4ce91c0  -7.0      -7.1     n/a   n/a  n/a          72,590     60,161
=== ======= ========= ======== ========= ======== ===== ==== ============ ========== =========

P1 and P2 ran on a working tree between commits (depth 16); P3 to P6 on the commits named.
The top's slack rests on the lane's placed views. Records of the runs that decided
something:

- ``r01_cycle_model.rst``: the rate at each queue depth and the depth floor
- ``r02_first_synthesis.rst``: cell counts and the choice of depth 20
- ``r03_port_gate_release.rst``: readys that opened before the logic left reset
- ``r04_signoff_bench_build.rst``: the testbench hang under sign-off's build
- ``r05_placement.rst``: placement of both levels and the three path fixes
- ``r06_mutants.rst``: mutant survivors and the tests that now catch them

The CI run of commit 4ce91c0 (``bash .ci/run`` in a clean clone) passed all ten checks in
about 18 minutes; sign-off's function checks passed at both levels.
