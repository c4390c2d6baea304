# Millrace-ATTN top level
include = "signoff/attn_top.limits.toml"
design = "designs/attn_top.json"
patience = 3

[files]
synth = "build/attn_top/orfs/results/asap7/attn_top/base/1_2_yosys.v"
odb = "build/attn_top/6_final.odb"
gds = "build/attn_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_top.sdc"]
vars = { ATTN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_top.sdc"]
vars = { ATTN_MODE = "shift" }

# The stream and output keep their functional budgets while the chains shift
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The core chains take the stream's budgets in the functional mode, and the
# ring chain keeps its 4 ns
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Hardened tile, its views from the tile's own layout
[[macro]]
name = "attn_tile"
lef = "build/attn_tile/attn_tile.lef"
gds = "build/attn_tile/6_final.gds"
lib = { slow = "build/attn_tile/attn_tile_slow.lib", typical = "build/attn_tile/attn_tile_typical.lib", fast = "build/attn_tile/attn_tile_fast.lib" }

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Resets enter their own two-stage synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronised to clk before the reset spine"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, synchronised to ring_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, the chains are stitched after global placement, and the clock gates that synthesis adds get test_mode on SE"

# Configuration handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_config.config_acknowledge", "u_input.u_credit.core_ready"]
reason = "request, acknowledge and ready levels of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_cap", "u_ring_node.config_inv_cap", "u_ring_node.config_cap_log2e"]
reason = "configuration words, held while the request is high and taken after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_errors", "u_config.status_groups"]
reason = "status words, held while the acknowledge is high and taken after the synchronised acknowledge"
