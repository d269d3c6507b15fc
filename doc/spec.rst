=====================================
Manapouri-SpMV cluster specification
=====================================

Manapouri-SpMV is the FP32 masked sparse-matrix-vector cluster that every core of the
processor carries as one hard macro. It reads a matrix as a stream of column-block headers
and a stream of packed nonzero values, gathers the matching elements of a 4,096-column slice
of x (a panel) from eight SRAM banks, multiplies, and sums each row's products for that
panel. Each row that the panel touches leaves as one 64-bit result, in row order.

The cluster is one top level, ``spmv_cluster``, and eight copies of one hardened partition,
``spmv_lane`` (instances ``u_lane0`` to ``u_lane7``). Lane k owns multiply slot k and SRAM
bank k. Ports and registers are in the Manapouri-SpMV interface specification; this
document describes what the cluster computes and how.

Names
=====

=================================== ==========================================
what                                name
=================================== ==========================================
top level                           ``spmv_cluster``
partition                           ``spmv_lane``, instances ``u_lane0`` to ``u_lane7``
clocks                              ``core_clk`` (1.111 ns), ``ring_clk`` (20 ns)
resets, active low, asynchronous    ``core_rst_n``, ``ring_rst_n``
modes                               ``func`` (main), ``shift`` (both clocks 10 ns)
sizing parameter                    ``GATHER_QUEUE_DEPTH`` in ``spmv_pkg``, 8 to 32
=================================== ==========================================

Formats
=======

Headers
-------

A header is 64 bits. ``hdr_data[63:0]`` is the first header of a beat and
``hdr_data[127:64]`` the second. A header whose valid bit is clear is skipped, so a beat can
carry one header in either half, or none.

======== ============ ==========================================================
bits     field        meaning
======== ============ ==========================================================
31:0     row          row id, returned with the row's result
39:32    block        block index; the block covers columns 16 x block to 16 x block + 15
55:40    mask         bit i set means column 16 x block + i holds a nonzero
56       eor          end of row: this header is the row's last
57       eop          end of panel: a marker, all other fields ignored
58       valid        this half of the beat holds a header
63:59    reserved     ignored
======== ============ ==========================================================

A row's headers are consecutive in the stream, and every row ends with a header that has eor
set. Any block order within a row is allowed. A mask may be empty. A row whose masks are all
empty still gives one result, +0.0. After the last row of a panel comes one end-of-panel
marker. A panel may hold no row at all.

Values
------

``nz_tdata`` carries eight FP32 values a beat, value i in bits ``[32i+31:32i]``. Values are
packed in header order and, within a header, in ascending mask bit order, across block and
row boundaries. The beat that holds a panel's last value carries ``nz_tlast``; its lanes past
that value are ignored. A panel with no nonzero sends no value beat. At the end of a panel the
compaction unit discards what is left of a partly used value beat, and counts a stream error
(register ``STREAM_ERRORS``) when the beat that held the panel's last value, full or not, did
not carry ``nz_tlast``. Streams that disagree in any other way give undefined results, and so
does a panel end while a row is still open.

Panel load
----------

A panel load is 512 beats. Beat j carries x[8j + i] in ``panel_tdata[32i+31:32i]``, and
``panel_tlast`` marks beat 511. Element x[c] goes to bank c mod 8, word (c div 8) div 2,
half (c div 8) mod 2, so lane i takes slice i of every beat and pairs beats 2w and 2w+1 into
word w (low half first). A ``panel_tlast`` on another beat is a source error.

Results
-------

``res_data[63:32]`` is the row id of the row's end-of-row header and ``res_data[31:0]`` the
row's sum for the panel. Results leave in the order of the end-of-row headers.

Arithmetic
==========

All arithmetic is IEEE 754 binary32 with round to nearest, ties to even, with these rules,
which the reference model follows exactly:

- A subnormal operand is read as a zero of the same sign.
- A result whose magnitude, after rounding to 24 bits with an unbounded exponent, is below
  2^-126 is returned as a zero with the sign of the exact result. This flush covers exact
  results too, such as the difference of two close normal numbers.
- A result that rounds above the largest finite value is an infinity of the exact result's
  sign.
- Any NaN operand, infinity times zero, and the sum of opposite infinities give the quiet NaN
  0x7FC00000. Every NaN result is this one pattern.
- An exact zero sum is +0.0, except that (-0) + (-0) is -0.0. Zero times a finite number is a
  zero whose sign is the exclusive or of the signs.

Add order
=========

The add order is a property of the data and never of timing. It follows from the packing of
slots into beats, the segmented chain across the lanes, and the carry accumulator.

Slots and beats
---------------

The compaction unit turns the header stream into a sequence of items:

- each set mask bit, in order, gives a nonzero item with its column and the next value;
- a header with eor marks its last nonzero item as the row's tail; if that header has an
  empty mask it adds a close-only item (a tail with no value);
- the end-of-panel marker ends the panel.

Items fill the eight slots of a beat in order, slot j taking the j-th item. A beat closes
early, with the rest of its slots empty (bubbles), when the next item is a tail and the beat
already holds one, or when the panel ends. Otherwise the compaction waits for more headers or
values rather than send a part-filled beat. A panel end that finds the beat empty sends
nothing. Beats never span panels. So a beat holds at most one tail, and a row of eight or more
nonzeros never loses a slot to the rule.

Example: rows A (3 nonzeros), B (2) and C (9). Beat 0 holds A0 A1 A2t B0 and then stops,
since B1 is a tail; beat 1 holds B1t C0 C1 C2 C3 C4 C5 C6, and beat 2 holds C7 C8t and waits
for the next row.

Segmented chain
---------------

Each slot's product is p = value x x[column], rounded once. A partial is either empty or an
FP32 value; ``a (+) b`` is a if b is empty, b if a is empty, empty if both are, and the
rounded sum a + b otherwise. Within a beat, lane 0 starts with an empty partial (a valid flag,
never a +0.0 value, so that a sum of -0.0 products stays -0.0), and lane k does the following
with the partial P it receives from lane k-1:

============== =============================== ===========================
slot k         partial passed to lane k+1      closed segment
============== =============================== ===========================
bubble         P                               passed on
nonzero        P (+) p                         passed on
nonzero, tail  empty                           closes with P (+) p
close-only     empty                           closes with P (possibly empty)
============== =============================== ===========================

In the datapath an empty partial is carried as -0.0 with its valid flag clear. The adder
then always adds, because x + (-0.0) = x exactly for every value that can reach it: products
and sums are never subnormal, and every NaN is the one quiet NaN. The flags decide only
whether a row's final sum is empty (+0.0).

Lane 7 hands the carry accumulator the beat's open partial and, if a tail was in the beat,
its closed segment S.

Carry accumulator
-----------------

The open row keeps three carries c0, c1 and c2, all empty when the row starts. The row's
n-th non-empty open partial P (n = 0, 1, 2, ...) is added into carry n mod 3, as
c = c (+) P. When the row closes with segment S, its result is

    R = (c0 (+) c1) (+) (c2 (+) S)

and an empty R is +0.0. In a beat that holds a tail, the closed segment belongs to the row
that closes and the open partial to the next row, which starts with empty carries. The choice
of carry depends only on the row's count of partials, so stalls and valid gaps cannot change
it, and every row takes the same close pipeline, so results leave in row order.

Example: a row of 30 nonzeros that starts in slot 0 gives open partials in beats 0, 1 and 2
(carries 0, 1, 2) and closes in beat 3 with S, the sum of its last six products.

Data flow and pipeline
======================

Nonzero j of a beat goes to slot j, and slot k is lane k. Element x[c] lives in lane
(c mod 8)'s SRAM, so most gathers cross the spine to another lane and back. The round trip
from the compaction output to the multiplier input is nine cycles for a beat that goes
straight into the queues, finds its panel loaded, has no request denied and has no older beat
still waiting ahead of it, since beats retire in order, one a cycle.
Each row names the register that is loaded at the end of the cycle.

====== ============= ================================================================
cycle  where         register loaded at the end of the cycle
====== ============= ================================================================
G0     top           compaction output (slot beat)
G1     lane k        queue entry (spine crossing)
G2     lane k        issue select into the request registers at the lane's pins
G3     top, bank b   arbitration into the grant and bank request registers (crossing)
G4     lane b        SRAM address and enable, straight from the top's G3 register
                     through the role mux (crossing); lane k captures its grants
G5     lane b        read register, 32-bit half selected
G6     top           return register towards lane k and scoreboard bit (crossing)
G7     lane k        element written into the entry (crossing); top's retire decision
G8     lane k        head entry read out on the lockstep retire strobe (crossing)
G9     lane k        multiplier input register
====== ============= ================================================================

No flop stands in lane b between the top's G3 register and the SRAM pins, because the SRAM
captures its own inputs; a flop there would make the trip ten cycles.

Compaction unit (top)
---------------------

Registered skid buffers take the header and value streams, and every ready comes from a flop
through one reset gate. The unit forms beats by the rules under Add order, pairs each nonzero
slot with its value through a value rotator, and writes the row id of every end-of-row header
into the row-id FIFO. It holds the first beat of panel n+2 until panel n has retired, so at
most two panels are in flight and one parity bit names each (panel n has parity n mod 2).

Gather request queue (lane)
---------------------------

The top inserts a whole beat into all eight queues at once and retires a whole beat from all
eight at once, so entry e of every lane belongs to the same beat, and the top tracks occupancy
without feedback. An entry holds value, column, nonzero, tail, parity, its state (waiting,
presented, issued, returned) and the returned element. Every cycle a lane presents up to two
waiting nonzero entries, oldest first, to two different banks. The second is the oldest waiting
entry whose bank differs from the first's. An entry may be presented only when its panel is
loaded in the SRAM that its parity names. A presented entry learns its grant two cycles later
and, if denied, waits again, so it is presented again three cycles after it was first
presented.

Gather crossbar (top)
---------------------

One arbiter per bank grants one request per cycle. The sixteen requests are numbered
r = 2k + p for port p of lane k, and port 0 carries the lane's older entry. The request of the
oldest beat wins (age counted from the queue head). Requests of one beat are ranked from the
bank's pointer upwards, wrapping from 15 to 0, and the first one wins. Every grant moves the
pointer to the winner's r + 1 (mod 16), whether it won on age or on the tie. A bank that grants
nothing keeps its pointer, and a core reset sets every pointer to 0.

For example, let bank 3's pointer be 5, because its last grant went to lane 2's port 0.
Requests of one beat from lane 1 port 0 (r = 2), lane 3 port 1 (r = 7) and lane 6 port 0
(r = 12) give the grant to r = 7, and the pointer moves to 8. If r = 2 and r = 12 meet again
in one beat, 12 wins and the pointer moves to 13. A request of an older beat wins over both,
wherever the pointer stands. The two requests of one lane never name one bank, so of the 120
pairs only the 112 from different lanes can tie.

The grant goes back to the lane and the bank request to lane b's SRAM at once. A lane can win
both of its requests in one cycle, so it has two return ports and two element write ports. The
top's scoreboard keeps one bit per lane and entry, set at insertion for slots that need no
gather.

Retire and credits
------------------

The head beat retires when all its scoreboard bits are set and, if it holds a tail, a result
credit is free. Credits count free result FIFO entries less results still in flight, so
nothing after retire can stall. A retired beat enters every lane's multiplier in the same
cycle.

Multiplier, delay line and segmented adder (lane)
-------------------------------------------------

The multiplier takes three cycles. The chain passes a beat's partial from lane k-1 to lane k
with a latency of three cycles (the receiving lane's input register and a two-stage adder),
so lane k's product waits 3k cycles in a delay line of 21 stages of product, nonzero and tail,
tapped by the lane's ``lane_id`` straps. The stages past the tap are clock gated. Lane 7
clocks every stage, so partition power and IR drop are judged on ``u_lane7``.

Carry accumulator (top)
-----------------------

It keeps the carries of the open row as three interleaved sums, each updated by one pipelined
adder whose loop is shorter than three cycles, and closes a row through a fixed-latency tree
of three adders. Carries are kept in two banks that alternate by row, so that a row's close
reads its carries after their last update has landed and before a later row writes that
bank.

Result FIFO
-----------

32 entries of values; the output stage pairs each with the head of the 48-entry row-id FIFO.
The compaction stalls when the row-id FIFO is full.

Panel sequence
==============

Panel n's elements load into SRAM n mod 2, and its beats carry parity n mod 2. A lane marks an
SRAM loaded when the last word of a panel is written, and clears the mark on the top's
panel-retired strobe for that parity.

Panel n retires when its end-of-panel marker has passed the compaction, all its beats have
retired, its load is complete, and panel n-1 has retired. The top then sends the panel-retired
strobe for parity n mod 2 to every lane. Only after that may the load of panel n+2 start and
panel n+2's first beat enter the queues. The strobe travels a pipeline no longer than the load
path's, so it clears the mark before any entry of panel n+2 can be presented. So an empty
panel and the first panel take their turn like any other, and an entry never reads an older
panel's x.

The panel load and the matrix streams are independent ports. A source must not hold the panel
load behind a stalled matrix stream, since the matrix stream can wait on that load.

Flow control
============

The only stall points are the compaction's inputs and the lockstep retire. Retire waits for
result credits, and nothing after it stalls. The credit loop (retire, multiplier, 21 stages of
delay, the last add, the crossing, the close pipeline and the credit return) is about 37
cycles, and rows of eight close about 0.8 rows a cycle at full rate, so the result FIFO has 32
entries. The row-id FIFO covers every row between the compaction and the port.

Register ring
=============

The ring master sits in the top on ``ring_clk``. It takes one request at a time, sends it as
a packet through lanes 0 to 7 and back, and answers on the response port. The node that owns
the address performs the access and marks the packet done. A packet that returns unclaimed is
answered with ``ring_rsp_error``.

The identity and ring status registers live on ``ring_clk``. All other registers (counters)
live on ``core_clk`` and are reached through a four-phase request and acknowledge handshake
with two-flop synchronizers, the request side holding address and data stable. The ring sees
each edge of ``core_rst_n`` up to three ``ring_clk`` cycles late, and ``RING_STATUS`` bit 0
shows what it sees. While bit 0 reads 1, an access to a core register is answered at once with
an error. An access that meets a core reset is either answered with an error and has no effect,
or answered normally and done, before the reset (which then clears the register) or, if it
reaches its node after the reset has ended, after it. A node that is waiting for a core
acknowledge when the reset reaches it drops its request and marks the packet with an error, so
a parked core never hangs the ring. A ring write in the same cycle as a counter increment wins,
and that increment is lost.

Clocks, resets and test
=======================

``core_clk`` and ``ring_clk`` are asynchronous. Every register runs on one of them.

Each reset asserts asynchronously at its port through a two-flop synchronizer built from the
kit's asynchronous-reset flops, which stay off the scan chains and are bypassed by
``scan_mode``. That asynchronously asserted signal only gates the readys and valids at the
ports, together with the pipelined reset below, so no port accepts or offers a transfer from
the moment its domain's reset asserts until the logic behind it has left reset. The ring master
is the one exception, in the cycle in which ``ring_rst_n`` asserts. It decides on the port
enable as sampled on the edge before, so a request that is valid on the first edge after the
assertion can still be taken, and is then performed or not (interface specification, section
Where requests meet). All other logic has synchronous resets, because the kit's scan flops have
no reset pin. These are driven from a second two-flop synchronizer without asynchronous clear
behind the first, so that every synchronous-reset flop sees reset assert on the same edge and a
half-applied reset can never launch a transfer. The top sends each lane a pipelined reset of
the same depth, and uses that same depth itself, so all logic of a domain leaves reset in the
same cycle.

Minimum reset lengths
---------------------

============ ================================= =========================================
reset        minimum low time                  why
============ ================================= =========================================
core_rst_n   8 ring_clk cycles (160 ns)        every ring node must see the core reset
                                               through its synchronizer and drop its
                                               core request before the core side leaves
                                               reset
ring_rst_n   4 ring_clk cycles (80 ns)         both synchronizers and the ring pipeline
============ ================================= =========================================

Each minimum holds from any state, power-up included, for one reset alone and for both
together, and wherever in a ring access the reset asserts.

What a reset does
-----------------

A core reset alone empties the queues, the compaction, the carry accumulator and both FIFOs,
clears the loaded marks and the panel sequence, and clears the core counters. Both stream
sequences start again at panel 0 after it. Ring accesses to core registers that meet it are
answered as the section Register ring describes, and the identity register still answers.

A ring reset alone returns the ring master and nodes to idle and drops any access in flight,
without response. A core register write that was in flight is either performed or not, and no
other core register changes. Matrix traffic is not disturbed.

Scan and clock gating
---------------------

Scan is full scan with SDFH flops, inserted after synthesis and stitched by location after
global placement. Each lane has two core chains and one ring chain; chains never mix clocks.
At the top, ``scan_in[15:0]`` feed 16 core chains, each through one lane core chain and a
share of the top's core flops, and ``scan_in[16]`` feeds one ring chain through all eight
lanes' ring chains and the ring master. Clock gates are the kit's ICG behind the
``clock_gate`` wrapper, with test enable ``scan_en``.

Sizing
======

``GATHER_QUEUE_DEPTH`` sets the rate and most of the partition's size. The cycle model sets
its floor (the smallest depth that sustains 6.0 nonzeros a cycle with 5% margin on the
testbench's workload), and the first synthesis picks the depth at or above it that comes
nearest 22,000 placed instances a partition. The figures are in the run records.

The depth stays 20. After the tree and hold repair the partition has 20,973 placed cells,
near the estimate, and the rate is met.

The top was first estimated at about 17,000 instances, partitions aside. Its first synthesis
gave 50,500 to 56,554 cells, and the planned size of the top is corrected to about 50,000
cells. The units came out as follows, with nothing cut or padded to meet the estimate.

====================================  ===============  ==============================
unit                                  estimate         first synthesis (cells)
====================================  ===============  ==============================
compaction, with the row-id FIFO      about 7,000      24,600 (row-id FIFO 7,100)
gather crossbar and scoreboard        about 5,000      14,400
carry accumulator                     about 6,000      10,200
result path and result FIFO           about 5,000      5,700
====================================  ===============  ==============================

The compaction is the largest gap. Its value rotator and the mask expansion of two headers a
cycle are wide multiplexers, and the 48-entry row-id FIFO holds a 32-bit row id per entry.
Sign-off holds the top to twice the corrected plan (100,000 cells).

RTL freeze
==========

The RTL is frozen. The last change before the freeze gated ``ring_rsp_error`` with the ring
port enable, as ``ring_rsp_valid`` is, because the four-state reset simulation found it
unknown when the port opened after a minimum-length ring reset. Any later RTL change needs a
reason from a report, a review or a failing test, and is recorded with the runs.

Changes after the freeze:

- The units' assertions (simulation only; synthesis does not read them) start checking once
  reset has been high for three cycles in a row. Sign-off's gate-level simulation of the
  top, with the partitions as RTL, failed from every random start state: for the first two
  cycles the units see power-up values of the reset controller's two-stage reset pipeline,
  and an assertion fired on state that was not yet reset. The assertion blocks and their
  guard sit inside ```ifndef SYNTHESIS``, and synthesis defines ``SYNTHESIS``. Synthesis
  of the changed RTL still gives another netlist (the partition 17,904 cells against
  17,959), so layouts built before the change are not those that ``make`` now builds. The
  cause is the checks, not their guard. Before the change the check processes stood outside
  the ```ifndef``; with assertions ignored, elaboration still built their enabling
  conditions as 43 unloaded gates, which changed the generic netlist that reaches technology
  mapping by three AND gates, and the mapper's result by 55 cells. Neither ``reset_cycles``
  nor ``checks_armed`` is in either level's netlist, and the netlists with and without
  ``SYNTHESIS`` defined are identical.
- The ring master takes a request only on an edge where the ring port enable, sampled on the
  edge before, was high. Without it the testbench's ``ring_reset`` run finds a core register
  written by a request that was offered after the cycle in which the ring reset asserted,
  while ``ring_req_ready`` was low, and then withdrawn: the master took it on its ready flop,
  which the pipelined reset reaches only four ``ring_clk`` edges after the port closes. The
  partition is unchanged, and the top's synthesis gains the one flop (52,449 cells against
  52,440).
