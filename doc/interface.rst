==========================================
Manapouri-SpMV interface specification
==========================================

This is what a user, a testbench or the top level sees at the ports and registers of
``spmv_cluster`` and ``spmv_lane``. Formats, arithmetic and add order are in the cluster
specification (sections Formats, Arithmetic and Add order). ``E`` is the entry index width,
``$clog2(GATHER_QUEUE_DEPTH)``.

Cluster ports
=============

All ports are scalars or packed vectors. Streams use valid and ready; a transfer happens on a
rising ``core_clk`` edge where both are high. A valid, once raised, holds its data until the
transfer.

================== ===== ======= =========== =================================================
port               dir   width   clock       meaning
================== ===== ======= =========== =================================================
core_clk           in    1                   core clock, 900 MHz
ring_clk           in    1                   register ring clock, 50 MHz, asynchronous
core_rst_n         in    1       async       core domain reset, active low
ring_rst_n         in    1       async       ring domain reset, active low
nz_tvalid          in    1       core_clk    value beat valid
nz_tready          out   1       core_clk    value beat accepted
nz_tdata           in    256     core_clk    eight FP32 values, value i in [32i+31:32i]
nz_tlast           in    1       core_clk    beat holds the panel's last value
hdr_valid          in    1       core_clk    header beat valid
hdr_ready          out   1       core_clk    header beat accepted
hdr_data           in    128     core_clk    two headers, first in [63:0]
panel_tvalid       in    1       core_clk    panel load beat valid
panel_tready       out   1       core_clk    panel load beat accepted
panel_tdata        in    256     core_clk    x[8j+i] in [32i+31:32i] of beat j
panel_tlast        in    1       core_clk    beat 511 of a panel
res_valid          out   1       core_clk    result valid
res_ready          in    1       core_clk    result accepted
res_data           out   64      core_clk    {row id, FP32 sum}
ring_req_valid     in    1       ring_clk    register request valid
ring_req_ready     out   1       ring_clk    register request accepted
ring_req_write     in    1       ring_clk    1 write, 0 read
ring_req_addr      in    16      ring_clk    {node, register}
ring_req_wdata     in    32      ring_clk    write data
ring_rsp_valid     out   1       ring_clk    response valid, held until taken
ring_rsp_ready     in    1       ring_clk    response taken
ring_rsp_rdata     out   32      ring_clk    read data, zero for a write or an error, valid
                                             only while ring_rsp_valid is high
ring_rsp_error     out   1       ring_clk    access failed, nothing was done, valid only
                                             while ring_rsp_valid is high
scan_en            in    1                   scan shift enable, also the clock gates' test enable
scan_mode          in    1                   test mode: bypasses the reset synchronizers
scan_in            in    17                  [15:0] core chains, [16] ring chain
scan_out           out   17                  chain outputs
================== ===== ======= =========== =================================================

Readys come straight from flops gated by the asynchronously asserted reset of their domain,
and stay low until every lane has left reset. ``res_valid``, ``ring_rsp_valid`` and ``ring_rsp_error`` are
gated the same way. In the RTL the scan outputs are tied low; scan insertion stitches them.

Register ring
=============

``ring_req_addr[15:8]`` names the node and ``[7:0]`` the register. A request is accepted only
when the master is idle (no access in flight and no response waiting), and exactly one
response follows each accepted request. An address that no node owns is answered with
``ring_rsp_error`` set, read data zero and no effect.

The ring sees each edge of ``core_rst_n`` up to three ``ring_clk`` cycles late, and
``RING_STATUS`` bit 0 shows what it sees. While bit 0 reads 1, an access to a core register is
answered at once with an error. An access that meets a core reset is either answered with an
error and has no effect, or answered normally and done, before the reset (which then clears
the register) or, if it reaches its node after the reset has ended, after it.

====== ====== ============== ========== ====== ==========================================
node   reg    name           clock      access meaning
====== ====== ============== ========== ====== ==========================================
0x00   0x00   ID             ring_clk   RO     0x53504D56
0x00   0x01   RING_STATUS    ring_clk   RO     bit 0: core domain in reset, bits 31:1
                                                read 0
0x00   0x10   BEATS          core_clk   RW     beats retired
0x00   0x11   ROWS           core_clk   RW     results sent on the result port
0x00   0x12   STREAM_ERRORS  core_clk   RW     panels whose last value beat lacked nz_tlast
k+1    0x10   GATHERS        core_clk   RW     lane k's granted requests
k+1    0x11   DENIED         core_clk   RW     lane k's denied requests
k+1    0x12   STALLS         core_clk   RW     cycles with lane k's head entry complete but
                                                no retire
====== ====== ============== ========== ====== ==========================================

Writes to RO registers, and reads or writes of other register numbers of an existing node,
are answered with an error. Counters are 32 bits, wrap, reset to zero with the core domain,
and load the written value.

Where requests meet
===================

======================================== ==================================================
case                                     outcome
======================================== ==================================================
requests of different beats on one bank  the request of the oldest beat is granted, and
                                         the others are presented again three cycles later
requests of one beat on one bank         the grant goes to the first request number
                                         r = 2k + p (lane k, port p) counting up from the
                                         bank's pointer and wrapping from 15 to 0 (cluster
                                         specification, section Gather crossbar)
any grant on a bank                      the bank's pointer becomes the winner's r + 1
                                         (mod 16), whether it won on age or on the tie. It
                                         is 0 after a core reset, and a bank without a grant
                                         keeps it
two requests for one SRAM word           as two requests for one bank, one a cycle
a lane's two requests                    always to two different banks, so they never meet,
                                         and both can be granted in one cycle
panel load against the role swap         the load of panel n+2 into an SRAM starts only
                                         after panel n has retired and its loaded mark is
                                         cleared; gathers and loads never meet on one SRAM
panel n+2's beats against panel n        held at the compaction until panel n retires
ring write against a counter increment   the write wins; that cycle's increment is lost
ring access against traffic              counters read at any time; the value is that of
                                         one cycle between request and acknowledge
ring access against a core reset         answered with an error and no effect, or
                                         answered normally and done, before the reset or,
                                         if it reaches its node after the reset has ended,
                                         after it (section Register ring)
ring access against a ring reset         dropped without response; a core write in flight,
                                         including one presented in the cycle the reset
                                         asserts, is performed or not, and nothing else
                                         changes
stream transfer against either reset     no port accepts or offers a transfer while its
                                         domain is in reset
======================================== ==================================================

Partition ports
===============

All partition ports are on the spine-facing edge. Lane k's slot, request, return, retire and
chain ports are its own; the bank and read data ports serve every lane's gathers into its
SRAM. ``core_rst`` and ``ring_rst`` are synchronous and active high; the top drives them from
equal-depth pipelines.

==================== ===== ======== ======= ==================================================
port                 dir   width    cycle   meaning
==================== ===== ======== ======= ==================================================
core_clk             in    1                core clock
ring_clk             in    1                ring clock
core_rst             in    1                core domain reset
ring_rst             in    1                ring domain reset
lane_id              in    3                strap, tied to the lane number by the top
slot_insert          in    1        G1      a beat is inserted (same in every lane)
slot_nonzero         in    1        G1      this slot has a value and needs a gather
slot_tail            in    1        G1      this slot closes its row
slot_parity          in    1        G1      panel parity of the beat
slot_column          in    12       G1      column of the nonzero
slot_value           in    32       G1      matrix value
req_valid            out   2        G3      request r valid
req_bank             out   6        G3      bank of request r in [3r+2:3r]
req_word             out   16       G3      word of request r in [8r+7:8r]
req_half             out   2        G3      32-bit half of request r
req_parity           out   2        G3      SRAM parity of request r
req_entry            out   2E       G3      queue entry of request r
gnt_grant            in    2        G4      request r of the previous cycle was granted
bank_valid           in    1        G4      read this lane's SRAM at the end of the cycle
bank_word            in    8        G4      word address
bank_half            in    1        G4      half to return
bank_parity          in    1        G4      which SRAM
rd_data              out   32       G6      read register
ret_valid            in    2        G7      element for return port r
ret_entry            in    2E       G7      entry of return port r
ret_data             in    64       G7      element of port r in [32r+31:32r]
retire_beat          in    1        G8      retire the head entry
retire_panel         in    1                clear the loaded mark of retire_parity
retire_parity        in    1                parity of the retired panel
load_valid           in    1                panel element for this lane
load_data            in    32               element
load_last            in    1                last element of the panel
load_parity          in    1                SRAM being loaded
chain_in_open_valid  in    1                partial from lane k-1 is not empty
chain_in_open        in    32               partial value
chain_in_close       in    1                a row closed upstream in this beat
chain_in_close_valid in    1                the closed segment is not empty
chain_in_close_value in    32               closed segment value
chain_out_*          out   67               the five ``chain_in_*`` fields towards lane k+1
ring_in_valid        in    1                ring packet valid (ring_clk)
ring_in_data         in    51               ring packet
ring_out_valid       out   1                ring packet valid towards the next node
ring_out_data        out   51               ring packet
scan_en              in    1                scan shift enable and clock gates' test enable
scan_in              in    3                [1:0] core chains, [2] ring chain
scan_out             out   3                chain outputs
==================== ===== ======== ======= ==================================================

The cycle column gives the pipeline cycle (cluster specification, Data flow and pipeline) in
which the port is read or driven when the path has no conflict. Every output comes from a flop;
``chain_out_close_value`` passes one 2:1 mux after its flops, which picks this lane's own sum
or the segment passed from upstream. Every input is captured by a flop, through at most a
little decode logic (the grant and return ports write the entry state and element directly),
except ``bank_*``, which drive the SRAM pins through the role mux and the read half and parity
flops. The retire strobe is captured at the end of G8 and the head entry is read into the
multiplier input register at the end of G9.

Lane 0's ``chain_in_*`` are tied low by the top, and lane 7's ``chain_out_*`` go to the carry
accumulator.

Ring packet
-----------

=========== ======== ======================================
bits        field    meaning
=========== ======== ======================================
0           write    1 write, 0 read
16:1        addr     node and register
48:17       data     write data, then read data
49          done     a node performed the access
50          error    the access failed
=========== ======== ======================================

A node forwards a packet one ``ring_clk`` cycle after it arrives, or, if it owns the address,
after its access completes, with done set, and the read data or error filled in.
