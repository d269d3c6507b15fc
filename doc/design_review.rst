=============
Design review
=============

Before any RTL was written, the architecture was read against the requirements for faults in
normal operation, at limits, on errors and across mode changes, and every budget was worked
again with concrete cases. Each row below is a fault that a concrete case showed, the fix now
in the specification, and the test or run that covers it. Rows R1 to R7 are serious; the
rest are minor. Rows C1 to C4 came from a second reading of the architecture and are handled
in the first RTL.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Rows of 8, 4 and 8 nonzeros put two row starts into one beat, so two closes compete for
       one closed-segment field; a panel's last row never meets a following start and never
       closes.
     - serious
     - A row closes on its tail, and a beat holds at most one tail (Add order, Slots and beats).
     - testbench run ``mixed`` (rows of 1, 3, 4, 7, 8 and 30; panels ending on a row of eight)
   * - R2
     - With five-beat panels a queue of 16 holds panels n, n+1 and n+2, and one parity bit
       cannot tell n from n+2, so n+2 gathers panel n's x.
     - serious
     - The compaction holds panel n+2's first token until panel n retires; the end-of-panel
       marker moves the sequence; an entry issues only when its SRAM is loaded (Panel
       sequence).
     - testbench run ``panels`` (empty, short and back-to-back panels, streams ahead of the
       load)
   * - R3
     - A long row's close needs more dependent adds than a short row's, so a later short row
       can overtake it; a 16-entry result FIFO caps the rate near 3.5 a cycle against a 37-cycle
       credit loop.
     - serious
     - One fixed-latency close pipeline for every row, carries chosen by the row's partial
       count, a 32-entry result FIFO and a 48-entry row-id FIFO.
     - testbench run ``long_short`` under ``res_ready`` stalls; top cell count at first
       synthesis
   * - R4
     - Choosing the queue depth by size alone could pick 8 to 10 entries, where the rate falls
       to 4.3 to 5.5 nonzeros a cycle.
     - serious
     - The cycle model sets a depth floor (6.0 with 5% margin); size picks only above it.
     - cycle model at depths 8 to 32; testbench figure ``sustained_nz_per_cycle``
   * - R5
     - A ring read of a core register while only the core domain is in reset never gets an
       acknowledge, and the ring stops.
     - serious
     - The core reset state is synchronized into ``ring_clk``; core-register accesses during it
       answer at once with ``ring_rsp_error``; the identity register lives on ``ring_clk``.
     - testbench runs ``core_reset`` and ``ring``
   * - R6
     - A ready from a flop without reset completes a transfer in the first cycle of reset; a
       partition that leaves reset a cycle late loses a lockstep insert.
     - serious
     - Asynchronously asserted reset gates every port ready and valid; equal-depth reset
       pipelines to every lane and to the top; readys stay low until the longest has released.
     - testbench runs ``core_reset``, ``ring_reset`` and ``both_reset``
   * - R7
     - A flop in lane b before the SRAM makes the round trip ten cycles.
     - serious
     - The top's G3 register drives the SRAM pins through the role mux; the SRAM's own capture
       is G4.
     - round-trip unit testbench; placed timing of the G3 to SRAM path
   * - R8
     - The G8 retire strobe is a sixth spine crossing that the pipeline table left out.
     - minor
     - Shown in the pipeline table as a register-to-register crossing.
     - placed timing of the retire broadcast
   * - R9
     - A lane that wins both requests in one cycle has one return port.
     - minor
     - Two return ports and two element write ports per lane.
     - round-trip unit testbench with both requests granted
   * - R10
     - A +0.0 tie-off on lane 0 turns a sum of -0.0 products into +0.0.
     - minor
     - Empty partials are flags; in the datapath an empty operand is -0.0, an exact identity.
     - testbench run ``specials``; model tests of signed zeros
   * - R11
     - If beat boundaries or carry choice followed valid gaps, the add order and the result
       bits would change with timing.
     - minor
     - Beats depend on the data only; carries follow the row's partial count.
     - testbench run ``gaps`` against the same expected bits as ``workload``
   * - R12
     - The kit's SRAM simulation model ORs each write into the old word, so a second load
       looks right only by chance.
     - minor
     - Simulations use a corrected model.
     - testbench run ``panels`` (every SRAM loaded three times or more)
   * - R13
     - A chain that mixes the ring and core clocks cannot shift; the plan had no ring chain.
     - minor
     - Sixteen core chains and one ring chain at the top; ``scan_en`` alone is the clock gates'
       test enable.
     - scan shift simulation through every chain
   * - R14
     - signoff's ``utilisation_pct`` counts the SRAMs and reads about 63% where our measure
       reads 53%.
     - minor
     - The floorplan document defines our measure; both are reported.
     - floorplan check script
   * - R15
     - The one-tail rule inserts bubbles, so slots and values no longer line up.
     - minor
     - A value rotator in the compaction; the delay line carries a nonzero flag.
     - testbench runs ``mixed`` and ``empty_rows``
   * - R16
     - A source that holds the panel load behind a stalled matrix stream deadlocks the
       cluster.
     - minor
     - The integration notes forbid it.
     - none: a rule for the integrator
   * - R17
     - Lane 0 gates its whole delay line while lane 7 clocks all of it.
     - minor
     - Partition power and IR drop are judged on ``u_lane7``.
     - the partition's sign-off configuration
   * - R18
     - The top's estimate left out about 850 port buffers and the spine repeaters.
     - minor
     - Added to the top's estimate.
     - top cell count at first synthesis
   * - C1
     - Panel 0 is empty and panel 1 waits on its load; panel 2's first beat enters with
       parity 0, then panel 0's x arrives and marks SRAM 0 loaded, so panel 2 gathers panel 0's
       x. No lane port said that panel 0 had retired.
     - serious
     - A panel retires only when its load is also complete, in panel order, and a
       panel-retired strobe clears that parity's loaded mark before panel n+2 can issue.
     - testbench run ``panels`` (empty panel 0, streams ahead of the load)
   * - C2
     - A row whose last header has an empty mask puts no tail on any slot, so it never closes
       and later results take the wrong row ids.
     - serious
     - A close-only slot carries the tail; every end-of-row header gives one result, +0.0 for a
       row without nonzeros.
     - testbench run ``empty_rows``; model tests
   * - C3
     - With a core reset of two ring cycles, a node's core request is still high when the core
       side leaves reset, so a write answered with an error is performed.
     - serious
     - The core reset's minimum is eight ring cycles, longer than the time every node needs to
       drop its request.
     - testbench run ``core_reset`` (reset at each cycle of an access, read back after)
   * - C4
     - The asynchronously asserted reset also drove synchronous resets, so flops of one
       register could see reset on different edges and launch a corrupt ring request.
     - serious
     - Synchronous resets come from a second synchronizer without asynchronous clear; the
       asynchronous signal only gates the ports.
     - reset controller structure; testbench runs ``ring_reset`` and ``both_reset``
