=============
Design review
=============

Before any RTL was written, the architecture was read against the requirements for faults in
normal operation, at limits, on errors and across mode changes, and every budget was worked
again with concrete cases. Each row below is a fault that a concrete case showed, the fix now
in the specification, and the test or run that covers it. Rows R1 to R7 are serious and the
rest minor. Rows C1 to C4 came from a second reading of the architecture and are handled in
the first RTL. Row C5 was found later, when the mutant survivors were closed (run record
R06).

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 28 33

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Rows of 8, 4 and 8 nonzeros put two row starts into one beat, so two closes compete for
       one closed-segment field. A panel's last row never meets a following start and never
       closes.
     - serious
     - A row closes on its tail, and a beat holds at most one tail (cluster specification,
       section Slots and beats).
     - * testbench run ``mixed``, whose panels each end on a row of eight and where 52 of
         188 beats close early for a second tail (the rows 8, 4, 8 never occur in that
         order)
       * compaction unit testbench, every output token against the model
       * model tests ``test_packing_example``, ``test_one_tail_per_beat_and_full_rows`` and
         ``test_beats_never_span_panels``
   * - R2
     - With five-beat panels a queue of 16 holds panels n, n+1 and n+2, and one parity bit
       cannot tell n from n+2, so n+2 gathers panel n's x.
     - serious
     - The compaction holds panel n+2's first beat until panel n retires, the end-of-panel
       marker moves the sequence, and an entry issues only when its SRAM is loaded (cluster
       specification, section Panel sequence).
     - * testbench run ``panels``: an empty panel, a short one and eight of 40 nonzeros, with
         the load held back at most panel starts and run ahead at others, and a check that
         panel n+2's load starts only after panel n has retired
       * testbench run ``chained``, which replays panels without a reset
       * lane unit testbench, which expects presentations only from loaded SRAMs
   * - R3
     - A long row's close needs more dependent adds than a short row's, so a later short row
       can overtake it. A 16-entry result FIFO caps the rate near 3.5 a cycle against a
       37-cycle credit loop.
     - serious
     - One fixed-latency close pipeline for every row, carries chosen by the row's partial
       count, a 32-entry result FIFO and a 48-entry row-id FIFO.
     - * testbench run ``long_short``: rows of 100 to 300 nonzeros then rows of 1 to 3, under
         ``res_ready`` stalls of up to 2,000 cycles
       * top cell count at first synthesis (run record R02), and sign-off's size check
   * - R4
     - Choosing the queue depth by size alone could pick 8 to 10 entries, where the rate falls
       to 4.3 to 5.5 nonzeros a cycle.
     - serious
     - The cycle model sets a depth floor (6.0 with 5% margin) and size picks only above it.
     - * cycle model at depths 8 to 32, floor at 13 (run record R01), and model test
         ``test_rate_rises_with_depth``
       * testbench run ``workload``: 7.11 nonzeros a cycle at depth 20, held to 6.0 by
         sign-off's goal check
   * - R5
     - A ring read of a core register while only the core domain is in reset never gets an
       acknowledge, and the ring stops.
     - serious
     - The core reset state is synchronized into ``ring_clk``, and core-register accesses
       during it are answered at once with ``ring_rsp_error``. The identity register lives on
       ``ring_clk``.
     - * testbench run ``core_reset``: ID, RING_STATUS and core registers read during a long
         core reset, a ring access in the first cycle after it, and a core reset held across
         an access to every node
       * ring unit testbench: core registers refused during a core reset, and an access in
         each of the first ring cycles after one
   * - R6
     - A ready from a flop without reset completes a transfer in the first cycle of reset. A
       partition that leaves reset a cycle late loses a lockstep insert.
     - serious
     - Asynchronously asserted reset gates every port ready and valid. Equal-depth reset
       pipelines go to every lane and to the top, and readys stay low until the longest has
       released.
     - * testbench runs ``core_reset``, ``ring_reset`` and ``both_reset`` at the minimum
         lengths and in mid-traffic, with a stream beat or ring access waiting for the first
         cycle after a reset
       * every testbench run checks that readys and valids stay low in reset, at every edge
       * ring unit testbench: the nine reset pipelines agree on every edge, and the port
         enables drop with the reset
   * - R7
     - A flop in lane b before the SRAM makes the round trip ten cycles.
     - serious
     - The top's G3 register drives the SRAM pins through the role mux, and the SRAM's own
       capture is G4.
     - * round-trip unit testbench: exactly nine cycles without conflict, and the SRAM read on
         the edge after the top's grant register
       * sign-off's setup check of both levels, which times this path with all others (open
         at the top in run T6F, by 12.0 ps on the crossbar's bank registers; passed at the top
         in runs R10 and R11, +6.1 ps)
   * - R8
     - The G8 retire strobe is a sixth spine crossing that the pipeline table left out.
     - minor
     - Shown in the pipeline table as a register-to-register crossing.
     - * sign-off's setup check of the top and the flat timing check, which time the retire
         strobe with all other paths (both open in run T6F, whose worst endpoints are the
         crossbar's bank registers; in run R11 both pass, sign-off at +6.1 ps and flat timing
         at +11.5 ps)
   * - R9
     - A lane that wins both requests in one cycle has one return port.
     - minor
     - Two return ports and two element write ports per lane.
     - * round-trip unit testbench: two pairs of requests granted in one cycle and returned
         on both ports
   * - R10
     - A +0.0 tie-off on lane 0 turns a sum of -0.0 products into +0.0.
     - minor
     - Empty partials are flags. In the datapath an empty operand is -0.0, an exact identity.
     - * testbench run ``specials``, with rows of -0.0 products over all three carries
       * model tests ``test_signed_zero_rows`` and ``test_negative_zero_identity_agrees``
   * - R11
     - If beat boundaries or carry choice followed valid gaps, the add order and the result
       bits would change with timing.
     - minor
     - Beats depend on the data only, and carries follow the row's partial count.
     - * testbench run ``gaps``: random gaps on all three inputs, held loads and ``res_ready``
         stalls, against the same expected bits as ``workload``
       * model test ``test_half_empty_header_beats_change_nothing``
   * - R12
     - The kit's SRAM simulation model ORs each write into the old word, so a second load
       looks right only by chance.
     - minor
     - Simulations use a corrected model (``tests/models/fakeram_256x64.v``).
     - * testbench run ``panels``, where every SRAM is loaded five times with new x
       * testbench run ``chained``
   * - R13
     - A chain that mixes the ring and core clocks cannot shift, and the plan had no ring
       chain.
     - minor
     - Sixteen core chains and one ring chain at the top. ``scan_en`` alone is the clock
       gates' test enable.
     - * scan shift simulation through every chain (``tests/gate/scan_shift.sh`` under ``make
         signoff``): every chain shifted on the final netlists of runs L2 (three chains) and
         T4 (17 chains)
   * - R14
     - signoff's ``utilisation_pct`` counts the SRAMs and reads about 63% where our measure
       reads 53%.
     - minor
     - The floorplan document defines our measure, and both are reported.
     - * floorplan check script (``flow/check_floorplan.py``, in CI), which prints both
       * layout figures script (``flow/figures.py``, under ``make signoff``), 59.5% routed in
         run L2, which is open
   * - R15
     - The one-tail rule inserts bubbles, so slots and values no longer line up.
     - minor
     - A value rotator in the compaction, and a nonzero flag in the delay line.
     - * testbench runs ``mixed`` and ``empty_rows``
       * compaction unit testbench, every output token's values against the model
   * - R16
     - A source that holds the panel load behind a stalled matrix stream deadlocks the
       cluster.
     - minor
     - The integration notes (section Sources and sinks) forbid it.
     - * none, because the rule binds the source outside the cluster. The testbench's
         drivers keep the three streams independent, as the rule asks.
   * - R17
     - Lane 0 gates its whole delay line while lane 7 clocks all of it.
     - minor
     - Partition power and IR drop are judged on ``u_lane7``.
     - * the partition's sign-off takes its activity from ``dut.u_lane7`` (design description
         ``designs/spmv_lane.json``): 16.6 mW and 0.50% drop in run L2
   * - R18
     - The top's estimate left out about 850 port buffers and the spine repeaters.
     - minor
     - Added to the top's estimate.
     - * top cell count at first synthesis (run record R02), and sign-off's size check
   * - C1
     - Panel 0 is empty and panel 1 waits on its load. Panel 2's first beat enters with
       parity 0, then panel 0's x arrives and marks SRAM 0 loaded, so panel 2 gathers panel
       0's x. No lane port said that panel 0 had retired.
     - serious
     - A panel retires only when its load is also complete, in panel order, and a
       panel-retired strobe clears that parity's loaded mark before panel n+2 can issue.
     - * testbench run ``panels``, whose panel 0 is empty, with the load held back so that the
         matrix streams run ahead
       * round-trip unit testbench, which fails on any entry presented before its panel is
         loaded
   * - C2
     - A row whose last header has an empty mask puts no tail on any slot, so it never closes
       and later results take the wrong row ids.
     - serious
     - A close-only slot carries the tail, and every end-of-row header gives one result, +0.0
       for a row without nonzeros.
     - * testbench run ``empty_rows``, with close-only slots in every slot position
       * compaction unit testbench on the same case
       * model test ``test_empty_masks_close_rows``
   * - C3
     - With a core reset of two ring cycles, a node's core request is still high when the core
       side leaves reset, so a write answered with an error is performed.
     - serious
     - The core reset's minimum is eight ring cycles, longer than the time every node needs to
       drop its request.
     - * testbench run ``core_reset``: a minimum core reset at every core cycle of a ring write
         to each node, and the register read back after
       * ring unit testbench: minimum core resets swept over accesses in steps of one core
         cycle
   * - C4
     - The asynchronously asserted reset also drove synchronous resets, so flops of one
       register could see reset on different edges and launch a corrupt ring request.
     - serious
     - Synchronous resets come from a second synchronizer without asynchronous clear, and the
       asynchronous signal only gates the ports.
     - * ring unit testbench: the nine reset pipelines agree on every edge
       * testbench runs ``ring_reset`` and ``both_reset``
       * sign-off's gate-level simulation from random start states, which passes at both
         levels (runs L2, L3, T4 and T6E)
   * - C5
     - The specification does not number the sixteen requests that the rotating tie-break
       orders, so no test can predict who wins a tie at a bank.
     - minor
     - Lane k's port r is requester 2k+r. Among the oldest beat's requests the first
       requester counting up from the bank's pointer wins, and the pointer moves to the
       requester after the winner (cluster specification, section Gather crossbar).
     - * crossbar unit testbench: every pair of requesters from two lanes ties on every bank
         at every pointer, and all eight lanes meet on one bank, with grants and pointers
         checked against the cycle model's bank rule
       * model test ``test_bank_tie_order``
       * testbench run ``chained``, whose ``grants`` case checks every lane's DENIED count
         where no tie decides a grant (model test ``test_grants_case_leaves_no_tie``)

Coverage
========

Every test named above was read for the case it covers. The testbench runs are those of
``tb/runs.txt``, and CI runs them through sign-off's bench check together with the model
tests and the unit testbenches under ``tests/unit``. The scan shift simulation and the layout figures run on the final layouts under
``make signoff``, which also repeats the round-trip testbench. Rows R7, R8, R13, R14 and R17
rest on layout runs; the top's sign-off and flat timing pass in run R11, whose trunk
compliance is still open. Row R16 has no test.
