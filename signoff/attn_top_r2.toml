# Millrace-ATTN top level with two rows in flight
include = "signoff/attn_top.limits.toml"
name = "attn_top_r2"
design = "designs/attn_top_r2.json"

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
