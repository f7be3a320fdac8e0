# qsa_top sign-off
include = ["signoff/qsa_top.limits.toml", "signoff/qsa_top_bumps.toml"]
design = "design.json"

# Slice views, written one corner per session by the slice flow
[vars]
slice_views = "build/qsa_slice/views"
# Flow variant of the top that is judged: the port-skew ECO's (make eco-top)
variant = "skew"

[files]
synth = "build/qsa_top/results/asap7/qsa_top/$variant/1_2_yosys.v"
odb = "build/qsa_top/results/asap7/qsa_top/$variant/6_final.odb"
gds = "build/qsa_top/results/asap7/qsa_top/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qsa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qsa_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qsa_top_bist.sdc"]

# Port budgets beyond the specification's
# Scan and BIST result pins have half the core period outside, and in shift every port has half of 10 ns.
[[timing.port]]
name = "test_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
# The bench model replaces the word on a write; the kit's model ORs it in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "qsa_slice"
lef = "$slice_views/qsa_slice.lef"
gds = "$slice_views/qsa_slice.gds"
lib = { slow = "$slice_views/qsa_slice_slow.lib", typical = "$slice_views/qsa_slice_typical.lib", fast = "$slice_views/qsa_slice_fast.lib" }

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["csr_request", "csr_response"]
gated_by = ["rst_n", "reg_sync_rst_n"]
reason = "request and response are levels that each side holds until the other has answered. Each synchronizer's stages take a synchronous clear from the synchronized reset of their own domain."

[[crossing]]
scheme = "qualified"
from = ["csr_request_we", "csr_request_addr", "csr_request_data", "csr_read_data"]
reason = "the port registers the access on reg_clk in the cycle in which csr_request rises, and the core registers the read data before csr_response rises. Both hold until the request falls, and each side samples them only behind its synchronizer of the other side's level. After a core reset the core takes no access for 31 cycles, longer than the port needs to load a response that the reset cleared, so the read data also holds while the port can still sample it."

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin enters its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_run"]
gated_by = ["rst_n"]
reason = "the BIST request is an outside level. The synchronizer's stages take a synchronous clear from the synchronized core reset."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ing*_data[69]", "ing*_data[70]", "ing*_data[71]", "ing*_data[72]", "ing*_data[73]", "ing*_data[74]", "ing*_data[75]", "ing*_data[76]"]
reason = "bits 76:69 of each ingress word are the quote ID's high byte. The slice lane entry carries only the low 24 bits of the quote ID, so no logic reads them."

# Scan
[[inserted]]
hold = { test_scan_en = 0, "u_slice_*/test_scan_in" = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops, opens the clock gates' test enables on test_scan_en, puts a top segment ahead of each slice chain and stitches the reg_clk chain to test_scan_out[16]. The slices' scan inputs are held as well, because a slice reads them only while test_scan_en is high."

[power]
workload = "test=full_load"
