# Manapouri-SpMV lane partition: implementation settings
include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane.json"

# A trial run can point the layout checks at an earlier stage (-D final_odb=...).
[vars]
final_odb = "build/spmv_lane/6_final.odb"

[files]
synth = "build/spmv_lane/1_synth.v"
odb = "$final_odb"
gds = "build/spmv_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Port budgets, from the pipeline: every lane port is one spine crossing, register to
# register, of which the top takes 60% outside the lane and the lane keeps the rest. The
# bank port keeps half, for the role mux, the SRAM's hold buffers and its derated setup.
# The core reset comes from a pipeline copy placed beside the lane and fans out to every
# synchronous reset inside, so the lane keeps 70% for it.

[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["core_rst"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan is inserted on the placed database, and the scan enable is held low in function.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# Crossings between ring_clk and core_clk, all inside the ring node

[[crossing]]
scheme = "synchroniser"
from = ["core_rst"]
to = ["u_ring.u_core_rst_sync.meta*"]
reason = "the core reset state is synchronized into ring_clk, so that the node drops a core access while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.request$*"]
reason = "the ring side's request of the four-phase handshake, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_bridge.acknowledge$*"]
reason = "the core side's acknowledge of the four-phase handshake, synchronized into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring_out_data*", "creg_write"]
reason = "the held packet's write, address and data stay stable from request to done, and the core side reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_rdata", "u_ring.u_bridge.answer*"]
reason = "the answer is held from the core strobe until the next request, and the ring side takes it only after the synchronized acknowledge has fallen"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "straps tied to the lane number by the top, which never change in operation; they pick the delay-line tap, enable its clock gates and give the ring node its address"
