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

# Ring-to-core crossing: request and acknowledge with held data both ways
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.ring_alive"]
reason = "ring-side request and alive flag, each into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge", "u_crossing.core_alive"]
reason = "core-side acknowledge and alive flag, each into a two-stage synchronizer in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_index", "u_crossing.held_write", "u_crossing.held_data"]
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
