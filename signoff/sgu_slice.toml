include = "signoff/sgu_slice.limits.toml"
design = "designs/sgu_slice.json"

# The ECO's acceptance step names another database (-D database=...)
[vars]
database = "build/sgu_slice/results/asap7/sgu_slice/base/6_final.odb"

[files]
synth = "build/sgu_slice/results/asap7/sgu_slice/base/1_2_yosys.v"
odb = "$database"
gds = "build/sgu_slice/results/asap7/sgu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["fill_out_mask[3]"]
reason = "a fill beat's mask shifts down by one at each hop (interface specification, fill chain), so its top bit leaves every slice as 0"

# Counter snapshot for the register ring (rtl/common/sgu_snapshot.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.acknowledge", "u_snapshot.request"]
reason = "toggle handshake between clk and ring_clk: each toggle passes a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.held"]
to = ["u_snapshot.ring_value"]
reason = "held changes only at the clk edge on which the acknowledge toggles, and ring_value loads it only when the synchronized acknowledge equals the request"

# Port budgets of the slice, one set for all eight placements (derived in constraints/sgu_slice.sdc)
[[timing.port]]
name = "idx_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "act_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "fill_in_*"
input_ns = [-0.085, 0.385]

[[timing.port]]
name = "fill_out_*"
output_ns = [0.0, 0.565]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.085, 5.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
