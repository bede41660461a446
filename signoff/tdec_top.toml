# Engine top sign-off
include = "signoff/tdec_top.limits.toml"
design = "designs/tdec_top.json"
patience = 3

[files]
synth = "build/tdec_top/1_synth.v"
odb = "build/tdec_top/final.odb"
gds = "build/tdec_top/final.gds"

# Hardened partitions, with views written from their placed and routed databases
[[macro]]
name = "tdec_slice"
lef = "build/tdec_slice/views/tdec_slice.lef"
gds = "build/tdec_slice/final.gds"
lib = { slow = "build/tdec_slice/views/tdec_slice_slow.lib", typical = "build/tdec_slice/views/tdec_slice_typical.lib", fast = "build/tdec_slice/views/tdec_slice_fast.lib" }

[[macro]]
name = "tdec_front"
lef = "build/tdec_front/views/tdec_front.lef"
gds = "build/tdec_front/final.gds"
lib = { slow = "build/tdec_front/views/tdec_front_slow.lib", typical = "build/tdec_front/views/tdec_front_typical.lib", fast = "build/tdec_front/views/tdec_front_fast.lib" }

# The partitions' memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for this SRAM
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the top's own flops into the chains after placement"

[[mode]]
name = "func"
sdc = ["constraints/tdec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_top.sdc"]

# Resets: asserted from outside at any time, released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters its own domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives every reset pin directly"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset also clears the ring side's two-stage core-alive synchronizer, whose input is low on both sides of the release"

# Ring-to-core crossing: request and acknowledge with held data both ways
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.ring_alive"]
reason = "ring-side request and alive flag, each into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge", "u_crossing.core_alive"]
reason = "core-side acknowledge and alive flag, each into a two-stage synchronizer in the ring domain"

# The RTL's held_index, held_write and held_data: synthesis names the flops
# after the crossing's output ports that they drive
[[crossing]]
scheme = "qualified"
from = ["u_crossing.register_index", "u_crossing.register_write", "u_crossing.register_write_data"]
reason = "held steady while the request is high; the core reads them only once it has synchronized the request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_hold"]
reason = "held steady while the acknowledge is high; the ring side takes it only once it has synchronized the acknowledge"

# Scan ports in functional mode, at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Coverage exclusions: code that no input can reach
[[coverage.exclude]]
module = "tdec_front_qpp"
text = ["default: begin"]
reason = "the QPP generator's state register holds only its four named codes, which reset and every transition assign"

[[coverage.exclude]]
module = "tdec_front_tail"
text = ["> 9'd255) ? 8'd255"]
reason = "with 6-bit LLRs the three tail steps of one encoder differ between states by at most 3 x 64 = 192, so the stored metric never reaches the 255 clamp"

[[coverage.exclude]]
module = "tdec_tbcc"
text = ["default: begin"]
reason = "the TBCC state register holds only its seven named codes, which reset and every transition assign"

[[coverage.exclude]]
module = "tdec_acs_array"
text = ["difference > METRIC_MAX"]
reason = "turbo steps subtract the largest metric of the step, so no result is above 0, and TBCC steps subtract the largest metric of the step before, so no result exceeds one branch metric of 3 x 31 = 93, and a metric passed through without a step is already within 10 bits"

[[coverage.exclude]]
module = "tdec_ring_station"
text = ["default: begin"]
reason = "the station state register holds only its six named codes, which reset and every transition assign"

[[coverage.exclude]]
module = "tdec_ring_crossing"
text = ["default: begin"]
reason = "the ring-side state register holds only its three named codes, which reset and every transition assign"

[[coverage.exclude]]
module = "tdec_iteration_control"
text = ["max_iter <= (blk_iter_q == 4'd0)"]
reason = "the front end maps a max_iter field of 0 to 1 before ctl_blk_iter, so iteration control never receives 0"

[[coverage.exclude]]
module = "tdec_slice"
text = ["if (skid_valid) begin", "end else if (message_push) begin"]
reason = "a 3G slice pushes a message only every other cycle, so its xo register has emptied before the registered xo_ready stops the pipeline, and xo_ready stays high in LTE mode, so the skid never fills"

[[coverage.exclude]]
module = "tdec_chan_fetch"
text = ["if (extract_valid[recursion] && thread_mask"]
reason = "this flag drives only the assertion that no channel LLR word is read before it has landed, so it rises only on a design fault"

[[coverage.exclude]]
module = "tdec_front_qpp_rom"
reason = "waived: the constant table of the 188 LTE interleaver coefficient pairs, whose rows the bench can reach only by decoding a block of each size; tests/model/test_qpp_rom.py checks every row against the model's table instead"
