# Millrace-ATTN compute tile
include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/orfs/results/asap7/attn_tile/base/1_2_yosys.v"
odb = "build/attn_tile/6_final.odb"
gds = "build/attn_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.sdc"]
vars = { ATTN_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.sdc"]
vars = { ATTN_MODE = "shift" }

# Tile edges: each side of a boundary keeps 40% of the period, and outputs
# hold for 25 ps after the mean clock arrival; the reset from the spine
# keeps 75%. Both are derived in the floorplan description.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [2.66, 25.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.25, 25.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctl_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctl_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "key_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "key_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "val_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "val_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prob_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "prob_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "chain_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "part_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "part_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "store_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "store_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode*"
modes = ["func"]
input_pct = [2.66, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode*"
modes = ["shift"]
input_pct = [0.25, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, the chains are stitched after global placement, and the clock gates that synthesis adds get test_mode on SE"

# Lane 3 of the outer key and value buses has no tile beyond it to feed, and
# lane 3 of part_in has no lane to move to, as the array description states
[[allow]]
what = "constant_output"
names = [
  "key_out[192]", "key_out[193]", "key_out[194]", "key_out[195]", "key_out[196]", "key_out[197]",
  "key_out[198]", "key_out[199]", "key_out[200]", "key_out[201]", "key_out[202]", "key_out[203]",
  "key_out[204]", "key_out[205]", "key_out[206]", "key_out[207]", "key_out[208]", "key_out[209]",
  "key_out[210]", "key_out[211]", "key_out[212]", "key_out[213]", "key_out[214]", "key_out[215]",
  "key_out[216]", "key_out[217]", "key_out[218]", "key_out[219]", "key_out[220]", "key_out[221]",
  "key_out[222]", "key_out[223]", "key_out[224]", "key_out[225]", "key_out[226]", "key_out[227]",
  "key_out[228]", "key_out[229]", "key_out[230]", "key_out[231]", "key_out[232]", "key_out[233]",
  "key_out[234]", "key_out[235]", "key_out[236]", "key_out[237]", "key_out[238]", "key_out[239]",
  "key_out[240]", "key_out[241]", "key_out[242]", "key_out[243]", "key_out[244]", "key_out[245]",
  "key_out[246]", "key_out[247]", "key_out[248]", "key_out[249]", "key_out[250]", "key_out[251]",
  "key_out[252]", "key_out[253]", "key_out[254]", "key_out[255]", "val_out[192]", "val_out[193]",
  "val_out[194]", "val_out[195]", "val_out[196]", "val_out[197]", "val_out[198]", "val_out[199]",
  "val_out[200]", "val_out[201]", "val_out[202]", "val_out[203]", "val_out[204]", "val_out[205]",
  "val_out[206]", "val_out[207]", "val_out[208]", "val_out[209]", "val_out[210]", "val_out[211]",
  "val_out[212]", "val_out[213]", "val_out[214]", "val_out[215]", "val_out[216]", "val_out[217]",
  "val_out[218]", "val_out[219]", "val_out[220]", "val_out[221]", "val_out[222]", "val_out[223]",
  "val_out[224]", "val_out[225]", "val_out[226]", "val_out[227]", "val_out[228]", "val_out[229]",
  "val_out[230]", "val_out[231]", "val_out[232]", "val_out[233]", "val_out[234]", "val_out[235]",
  "val_out[236]", "val_out[237]", "val_out[238]", "val_out[239]", "val_out[240]", "val_out[241]",
  "val_out[242]", "val_out[243]", "val_out[244]", "val_out[245]", "val_out[246]", "val_out[247]",
  "val_out[248]", "val_out[249]", "val_out[250]", "val_out[251]", "val_out[252]", "val_out[253]",
  "val_out[254]", "val_out[255]"
]
reason = "the tile shifts the key and value lanes down by one towards the outer edge, so lane 3 of key_out and val_out is driven 0"

[[allow]]
what = "unread_input"
names = [
  "part_in[57]", "part_in[58]", "part_in[59]", "part_in[60]", "part_in[61]", "part_in[62]",
  "part_in[63]", "part_in[64]", "part_in[65]", "part_in[66]", "part_in[67]", "part_in[68]",
  "part_in[69]", "part_in[70]", "part_in[71]", "part_in[72]", "part_in[73]", "part_in[74]",
  "part_in[75]"
]
reason = "the tile moves part_in lanes 0 to 2 inward one lane, so lane 3 of part_in has no lane to move to"

# Memories of the top around the tile in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Supply feed points: where the top's M6 straps cross the tile's M5 straps,
# derived in the supply feed points section of the flow description
[power]
# Generated by flow/scripts/power_sources.tcl from build/attn_top/3_pdn.odb
sources.VDD = [
  ["M5", 1.812, 2.544], ["M5", 1.812, 7.944], ["M5", 1.812, 13.344], ["M5", 1.812, 18.744], ["M5", 1.812, 24.144], ["M5", 1.812, 29.544], ["M5", 1.812, 34.944], ["M5", 1.812, 40.344], ["M5", 1.812, 45.744], ["M5", 1.812, 51.144], ["M5", 1.812, 56.544], ["M5", 1.812, 61.944], ["M5", 1.812, 67.344], ["M5", 1.812, 72.744], ["M5", 1.812, 78.144], ["M5", 1.812, 83.544], ["M5", 1.812, 88.944], ["M5", 1.812, 94.344],
  ["M5", 3.972, 2.544], ["M5", 3.972, 7.944], ["M5", 3.972, 13.344], ["M5", 3.972, 18.744], ["M5", 3.972, 24.144], ["M5", 3.972, 29.544], ["M5", 3.972, 34.944], ["M5", 3.972, 40.344], ["M5", 3.972, 45.744], ["M5", 3.972, 51.144], ["M5", 3.972, 56.544], ["M5", 3.972, 61.944], ["M5", 3.972, 67.344], ["M5", 3.972, 72.744], ["M5", 3.972, 78.144], ["M5", 3.972, 83.544], ["M5", 3.972, 88.944], ["M5", 3.972, 94.344],
  ["M5", 6.132, 2.544], ["M5", 6.132, 7.944], ["M5", 6.132, 13.344], ["M5", 6.132, 18.744], ["M5", 6.132, 24.144], ["M5", 6.132, 29.544], ["M5", 6.132, 34.944], ["M5", 6.132, 40.344], ["M5", 6.132, 45.744], ["M5", 6.132, 51.144], ["M5", 6.132, 56.544], ["M5", 6.132, 61.944], ["M5", 6.132, 67.344], ["M5", 6.132, 72.744], ["M5", 6.132, 78.144], ["M5", 6.132, 83.544], ["M5", 6.132, 88.944], ["M5", 6.132, 94.344],
  ["M5", 8.292, 2.544], ["M5", 8.292, 7.944], ["M5", 8.292, 13.344], ["M5", 8.292, 18.744], ["M5", 8.292, 24.144], ["M5", 8.292, 29.544], ["M5", 8.292, 34.944], ["M5", 8.292, 40.344], ["M5", 8.292, 45.744], ["M5", 8.292, 51.144], ["M5", 8.292, 56.544], ["M5", 8.292, 61.944], ["M5", 8.292, 67.344], ["M5", 8.292, 72.744], ["M5", 8.292, 78.144], ["M5", 8.292, 83.544], ["M5", 8.292, 88.944], ["M5", 8.292, 94.344],
  ["M5", 10.452, 2.544], ["M5", 10.452, 7.944], ["M5", 10.452, 13.344], ["M5", 10.452, 18.744], ["M5", 10.452, 24.144], ["M5", 10.452, 29.544], ["M5", 10.452, 34.944], ["M5", 10.452, 40.344], ["M5", 10.452, 45.744], ["M5", 10.452, 51.144], ["M5", 10.452, 56.544], ["M5", 10.452, 61.944], ["M5", 10.452, 67.344], ["M5", 10.452, 72.744], ["M5", 10.452, 78.144], ["M5", 10.452, 83.544], ["M5", 10.452, 88.944], ["M5", 10.452, 94.344],
  ["M5", 12.612, 2.544], ["M5", 12.612, 7.944], ["M5", 12.612, 13.344], ["M5", 12.612, 18.744], ["M5", 12.612, 24.144], ["M5", 12.612, 29.544], ["M5", 12.612, 34.944], ["M5", 12.612, 40.344], ["M5", 12.612, 45.744], ["M5", 12.612, 51.144], ["M5", 12.612, 56.544], ["M5", 12.612, 61.944], ["M5", 12.612, 67.344], ["M5", 12.612, 72.744], ["M5", 12.612, 78.144], ["M5", 12.612, 83.544], ["M5", 12.612, 88.944], ["M5", 12.612, 94.344],
  ["M5", 14.772, 2.544], ["M5", 14.772, 7.944], ["M5", 14.772, 13.344], ["M5", 14.772, 18.744], ["M5", 14.772, 24.144], ["M5", 14.772, 29.544], ["M5", 14.772, 34.944], ["M5", 14.772, 40.344], ["M5", 14.772, 45.744], ["M5", 14.772, 51.144], ["M5", 14.772, 56.544], ["M5", 14.772, 61.944], ["M5", 14.772, 67.344], ["M5", 14.772, 72.744], ["M5", 14.772, 78.144], ["M5", 14.772, 83.544], ["M5", 14.772, 88.944], ["M5", 14.772, 94.344],
  ["M5", 16.932, 2.544], ["M5", 16.932, 7.944], ["M5", 16.932, 13.344], ["M5", 16.932, 18.744], ["M5", 16.932, 24.144], ["M5", 16.932, 29.544], ["M5", 16.932, 34.944], ["M5", 16.932, 40.344], ["M5", 16.932, 45.744], ["M5", 16.932, 51.144], ["M5", 16.932, 56.544], ["M5", 16.932, 61.944], ["M5", 16.932, 67.344], ["M5", 16.932, 72.744], ["M5", 16.932, 78.144], ["M5", 16.932, 83.544], ["M5", 16.932, 88.944], ["M5", 16.932, 94.344],
  ["M5", 19.092, 2.544], ["M5", 19.092, 7.944], ["M5", 19.092, 13.344], ["M5", 19.092, 18.744], ["M5", 19.092, 24.144], ["M5", 19.092, 29.544], ["M5", 19.092, 34.944], ["M5", 19.092, 40.344], ["M5", 19.092, 45.744], ["M5", 19.092, 51.144], ["M5", 19.092, 56.544], ["M5", 19.092, 61.944], ["M5", 19.092, 67.344], ["M5", 19.092, 72.744], ["M5", 19.092, 78.144], ["M5", 19.092, 83.544], ["M5", 19.092, 88.944], ["M5", 19.092, 94.344],
  ["M5", 21.252, 2.544], ["M5", 21.252, 7.944], ["M5", 21.252, 13.344], ["M5", 21.252, 18.744], ["M5", 21.252, 24.144], ["M5", 21.252, 29.544], ["M5", 21.252, 34.944], ["M5", 21.252, 40.344], ["M5", 21.252, 45.744], ["M5", 21.252, 51.144], ["M5", 21.252, 56.544], ["M5", 21.252, 61.944], ["M5", 21.252, 67.344], ["M5", 21.252, 72.744], ["M5", 21.252, 78.144], ["M5", 21.252, 83.544], ["M5", 21.252, 88.944], ["M5", 21.252, 94.344],
  ["M5", 23.412, 2.544], ["M5", 23.412, 7.944], ["M5", 23.412, 13.344], ["M5", 23.412, 18.744], ["M5", 23.412, 24.144], ["M5", 23.412, 29.544], ["M5", 23.412, 34.944], ["M5", 23.412, 40.344], ["M5", 23.412, 45.744], ["M5", 23.412, 51.144], ["M5", 23.412, 56.544], ["M5", 23.412, 61.944], ["M5", 23.412, 67.344], ["M5", 23.412, 72.744], ["M5", 23.412, 78.144], ["M5", 23.412, 83.544], ["M5", 23.412, 88.944], ["M5", 23.412, 94.344],
  ["M5", 25.572, 2.544], ["M5", 25.572, 7.944], ["M5", 25.572, 13.344], ["M5", 25.572, 18.744], ["M5", 25.572, 24.144], ["M5", 25.572, 29.544], ["M5", 25.572, 34.944], ["M5", 25.572, 40.344], ["M5", 25.572, 45.744], ["M5", 25.572, 51.144], ["M5", 25.572, 56.544], ["M5", 25.572, 61.944], ["M5", 25.572, 67.344], ["M5", 25.572, 72.744], ["M5", 25.572, 78.144], ["M5", 25.572, 83.544], ["M5", 25.572, 88.944], ["M5", 25.572, 94.344],
  ["M5", 27.732, 2.544], ["M5", 27.732, 7.944], ["M5", 27.732, 13.344], ["M5", 27.732, 18.744], ["M5", 27.732, 24.144], ["M5", 27.732, 29.544], ["M5", 27.732, 34.944], ["M5", 27.732, 40.344], ["M5", 27.732, 45.744], ["M5", 27.732, 51.144], ["M5", 27.732, 56.544], ["M5", 27.732, 61.944], ["M5", 27.732, 67.344], ["M5", 27.732, 72.744], ["M5", 27.732, 78.144], ["M5", 27.732, 83.544], ["M5", 27.732, 88.944], ["M5", 27.732, 94.344],
  ["M5", 29.892, 2.544], ["M5", 29.892, 7.944], ["M5", 29.892, 13.344], ["M5", 29.892, 18.744], ["M5", 29.892, 24.144], ["M5", 29.892, 29.544], ["M5", 29.892, 34.944], ["M5", 29.892, 40.344], ["M5", 29.892, 45.744], ["M5", 29.892, 51.144], ["M5", 29.892, 56.544], ["M5", 29.892, 61.944], ["M5", 29.892, 67.344], ["M5", 29.892, 72.744], ["M5", 29.892, 78.144], ["M5", 29.892, 83.544], ["M5", 29.892, 88.944], ["M5", 29.892, 94.344],
  ["M5", 32.052, 2.544], ["M5", 32.052, 7.944], ["M5", 32.052, 13.344], ["M5", 32.052, 18.744], ["M5", 32.052, 24.144], ["M5", 32.052, 29.544], ["M5", 32.052, 34.944], ["M5", 32.052, 40.344], ["M5", 32.052, 45.744], ["M5", 32.052, 51.144], ["M5", 32.052, 56.544], ["M5", 32.052, 61.944], ["M5", 32.052, 67.344], ["M5", 32.052, 72.744], ["M5", 32.052, 78.144], ["M5", 32.052, 83.544], ["M5", 32.052, 88.944], ["M5", 32.052, 94.344],
  ["M5", 34.212, 2.544], ["M5", 34.212, 7.944], ["M5", 34.212, 13.344], ["M5", 34.212, 18.744], ["M5", 34.212, 24.144], ["M5", 34.212, 29.544], ["M5", 34.212, 34.944], ["M5", 34.212, 40.344], ["M5", 34.212, 45.744], ["M5", 34.212, 51.144], ["M5", 34.212, 56.544], ["M5", 34.212, 61.944], ["M5", 34.212, 67.344], ["M5", 34.212, 72.744], ["M5", 34.212, 78.144], ["M5", 34.212, 83.544], ["M5", 34.212, 88.944], ["M5", 34.212, 94.344],
  ["M5", 36.372, 2.544], ["M5", 36.372, 7.944], ["M5", 36.372, 13.344], ["M5", 36.372, 18.744], ["M5", 36.372, 24.144], ["M5", 36.372, 29.544], ["M5", 36.372, 34.944], ["M5", 36.372, 40.344], ["M5", 36.372, 45.744], ["M5", 36.372, 51.144], ["M5", 36.372, 56.544], ["M5", 36.372, 61.944], ["M5", 36.372, 67.344], ["M5", 36.372, 72.744], ["M5", 36.372, 78.144], ["M5", 36.372, 83.544], ["M5", 36.372, 88.944], ["M5", 36.372, 94.344],
  ["M5", 38.532, 2.544], ["M5", 38.532, 7.944], ["M5", 38.532, 13.344], ["M5", 38.532, 18.744], ["M5", 38.532, 24.144], ["M5", 38.532, 29.544], ["M5", 38.532, 34.944], ["M5", 38.532, 40.344], ["M5", 38.532, 45.744], ["M5", 38.532, 51.144], ["M5", 38.532, 56.544], ["M5", 38.532, 61.944], ["M5", 38.532, 67.344], ["M5", 38.532, 72.744], ["M5", 38.532, 78.144], ["M5", 38.532, 83.544], ["M5", 38.532, 88.944], ["M5", 38.532, 94.344],
  ["M5", 40.692, 2.544], ["M5", 40.692, 7.944], ["M5", 40.692, 13.344], ["M5", 40.692, 18.744], ["M5", 40.692, 24.144], ["M5", 40.692, 29.544], ["M5", 40.692, 34.944], ["M5", 40.692, 40.344], ["M5", 40.692, 45.744], ["M5", 40.692, 51.144], ["M5", 40.692, 56.544], ["M5", 40.692, 61.944], ["M5", 40.692, 67.344], ["M5", 40.692, 72.744], ["M5", 40.692, 78.144], ["M5", 40.692, 83.544], ["M5", 40.692, 88.944], ["M5", 40.692, 94.344],
  ["M5", 42.852, 2.544], ["M5", 42.852, 7.944], ["M5", 42.852, 13.344], ["M5", 42.852, 18.744], ["M5", 42.852, 24.144], ["M5", 42.852, 29.544], ["M5", 42.852, 34.944], ["M5", 42.852, 40.344], ["M5", 42.852, 45.744], ["M5", 42.852, 51.144], ["M5", 42.852, 56.544], ["M5", 42.852, 61.944], ["M5", 42.852, 67.344], ["M5", 42.852, 72.744], ["M5", 42.852, 78.144], ["M5", 42.852, 83.544], ["M5", 42.852, 88.944], ["M5", 42.852, 94.344],
  ["M5", 45.012, 2.544], ["M5", 45.012, 7.944], ["M5", 45.012, 13.344], ["M5", 45.012, 18.744], ["M5", 45.012, 24.144], ["M5", 45.012, 29.544], ["M5", 45.012, 34.944], ["M5", 45.012, 40.344], ["M5", 45.012, 45.744], ["M5", 45.012, 51.144], ["M5", 45.012, 56.544], ["M5", 45.012, 61.944], ["M5", 45.012, 67.344], ["M5", 45.012, 72.744], ["M5", 45.012, 78.144], ["M5", 45.012, 83.544], ["M5", 45.012, 88.944], ["M5", 45.012, 94.344],
  ["M5", 47.172, 2.544], ["M5", 47.172, 7.944], ["M5", 47.172, 13.344], ["M5", 47.172, 18.744], ["M5", 47.172, 24.144], ["M5", 47.172, 29.544], ["M5", 47.172, 34.944], ["M5", 47.172, 40.344], ["M5", 47.172, 45.744], ["M5", 47.172, 51.144], ["M5", 47.172, 56.544], ["M5", 47.172, 61.944], ["M5", 47.172, 67.344], ["M5", 47.172, 72.744], ["M5", 47.172, 78.144], ["M5", 47.172, 83.544], ["M5", 47.172, 88.944], ["M5", 47.172, 94.344],
  ["M5", 49.332, 2.544], ["M5", 49.332, 7.944], ["M5", 49.332, 13.344], ["M5", 49.332, 18.744], ["M5", 49.332, 24.144], ["M5", 49.332, 29.544], ["M5", 49.332, 34.944], ["M5", 49.332, 40.344], ["M5", 49.332, 45.744], ["M5", 49.332, 51.144], ["M5", 49.332, 56.544], ["M5", 49.332, 61.944], ["M5", 49.332, 67.344], ["M5", 49.332, 72.744], ["M5", 49.332, 78.144], ["M5", 49.332, 83.544], ["M5", 49.332, 88.944], ["M5", 49.332, 94.344],
  ["M5", 51.492, 2.544], ["M5", 51.492, 7.944], ["M5", 51.492, 13.344], ["M5", 51.492, 18.744], ["M5", 51.492, 24.144], ["M5", 51.492, 29.544], ["M5", 51.492, 34.944], ["M5", 51.492, 40.344], ["M5", 51.492, 45.744], ["M5", 51.492, 51.144], ["M5", 51.492, 56.544], ["M5", 51.492, 61.944], ["M5", 51.492, 67.344], ["M5", 51.492, 72.744], ["M5", 51.492, 78.144], ["M5", 51.492, 83.544], ["M5", 51.492, 88.944], ["M5", 51.492, 94.344],
  ["M5", 53.652, 2.544], ["M5", 53.652, 7.944], ["M5", 53.652, 13.344], ["M5", 53.652, 18.744], ["M5", 53.652, 24.144], ["M5", 53.652, 29.544], ["M5", 53.652, 34.944], ["M5", 53.652, 40.344], ["M5", 53.652, 45.744], ["M5", 53.652, 51.144], ["M5", 53.652, 56.544], ["M5", 53.652, 61.944], ["M5", 53.652, 67.344], ["M5", 53.652, 72.744], ["M5", 53.652, 78.144], ["M5", 53.652, 83.544], ["M5", 53.652, 88.944], ["M5", 53.652, 94.344],
  ["M5", 55.812, 2.544], ["M5", 55.812, 7.944], ["M5", 55.812, 13.344], ["M5", 55.812, 18.744], ["M5", 55.812, 24.144], ["M5", 55.812, 29.544], ["M5", 55.812, 34.944], ["M5", 55.812, 40.344], ["M5", 55.812, 45.744], ["M5", 55.812, 51.144], ["M5", 55.812, 56.544], ["M5", 55.812, 61.944], ["M5", 55.812, 67.344], ["M5", 55.812, 72.744], ["M5", 55.812, 78.144], ["M5", 55.812, 83.544], ["M5", 55.812, 88.944], ["M5", 55.812, 94.344],
  ["M5", 57.972, 2.544], ["M5", 57.972, 7.944], ["M5", 57.972, 13.344], ["M5", 57.972, 18.744], ["M5", 57.972, 24.144], ["M5", 57.972, 29.544], ["M5", 57.972, 34.944], ["M5", 57.972, 40.344], ["M5", 57.972, 45.744], ["M5", 57.972, 51.144], ["M5", 57.972, 56.544], ["M5", 57.972, 61.944], ["M5", 57.972, 67.344], ["M5", 57.972, 72.744], ["M5", 57.972, 78.144], ["M5", 57.972, 83.544], ["M5", 57.972, 88.944], ["M5", 57.972, 94.344]
]
sources.VSS = [
  ["M5", 1.62, 2.16], ["M5", 1.62, 7.56], ["M5", 1.62, 12.96], ["M5", 1.62, 18.36], ["M5", 1.62, 23.76], ["M5", 1.62, 29.16], ["M5", 1.62, 34.56], ["M5", 1.62, 39.96], ["M5", 1.62, 45.36], ["M5", 1.62, 50.76], ["M5", 1.62, 56.16], ["M5", 1.62, 61.56], ["M5", 1.62, 66.96], ["M5", 1.62, 72.36], ["M5", 1.62, 77.76], ["M5", 1.62, 83.16], ["M5", 1.62, 88.56], ["M5", 1.62, 93.96],
  ["M5", 3.78, 2.16], ["M5", 3.78, 7.56], ["M5", 3.78, 12.96], ["M5", 3.78, 18.36], ["M5", 3.78, 23.76], ["M5", 3.78, 29.16], ["M5", 3.78, 34.56], ["M5", 3.78, 39.96], ["M5", 3.78, 45.36], ["M5", 3.78, 50.76], ["M5", 3.78, 56.16], ["M5", 3.78, 61.56], ["M5", 3.78, 66.96], ["M5", 3.78, 72.36], ["M5", 3.78, 77.76], ["M5", 3.78, 83.16], ["M5", 3.78, 88.56], ["M5", 3.78, 93.96],
  ["M5", 5.94, 2.16], ["M5", 5.94, 7.56], ["M5", 5.94, 12.96], ["M5", 5.94, 18.36], ["M5", 5.94, 23.76], ["M5", 5.94, 29.16], ["M5", 5.94, 34.56], ["M5", 5.94, 39.96], ["M5", 5.94, 45.36], ["M5", 5.94, 50.76], ["M5", 5.94, 56.16], ["M5", 5.94, 61.56], ["M5", 5.94, 66.96], ["M5", 5.94, 72.36], ["M5", 5.94, 77.76], ["M5", 5.94, 83.16], ["M5", 5.94, 88.56], ["M5", 5.94, 93.96],
  ["M5", 8.1, 2.16], ["M5", 8.1, 7.56], ["M5", 8.1, 12.96], ["M5", 8.1, 18.36], ["M5", 8.1, 23.76], ["M5", 8.1, 29.16], ["M5", 8.1, 34.56], ["M5", 8.1, 39.96], ["M5", 8.1, 45.36], ["M5", 8.1, 50.76], ["M5", 8.1, 56.16], ["M5", 8.1, 61.56], ["M5", 8.1, 66.96], ["M5", 8.1, 72.36], ["M5", 8.1, 77.76], ["M5", 8.1, 83.16], ["M5", 8.1, 88.56], ["M5", 8.1, 93.96],
  ["M5", 10.26, 2.16], ["M5", 10.26, 7.56], ["M5", 10.26, 12.96], ["M5", 10.26, 18.36], ["M5", 10.26, 23.76], ["M5", 10.26, 29.16], ["M5", 10.26, 34.56], ["M5", 10.26, 39.96], ["M5", 10.26, 45.36], ["M5", 10.26, 50.76], ["M5", 10.26, 56.16], ["M5", 10.26, 61.56], ["M5", 10.26, 66.96], ["M5", 10.26, 72.36], ["M5", 10.26, 77.76], ["M5", 10.26, 83.16], ["M5", 10.26, 88.56], ["M5", 10.26, 93.96],
  ["M5", 12.42, 2.16], ["M5", 12.42, 7.56], ["M5", 12.42, 12.96], ["M5", 12.42, 18.36], ["M5", 12.42, 23.76], ["M5", 12.42, 29.16], ["M5", 12.42, 34.56], ["M5", 12.42, 39.96], ["M5", 12.42, 45.36], ["M5", 12.42, 50.76], ["M5", 12.42, 56.16], ["M5", 12.42, 61.56], ["M5", 12.42, 66.96], ["M5", 12.42, 72.36], ["M5", 12.42, 77.76], ["M5", 12.42, 83.16], ["M5", 12.42, 88.56], ["M5", 12.42, 93.96],
  ["M5", 14.58, 2.16], ["M5", 14.58, 7.56], ["M5", 14.58, 12.96], ["M5", 14.58, 18.36], ["M5", 14.58, 23.76], ["M5", 14.58, 29.16], ["M5", 14.58, 34.56], ["M5", 14.58, 39.96], ["M5", 14.58, 45.36], ["M5", 14.58, 50.76], ["M5", 14.58, 56.16], ["M5", 14.58, 61.56], ["M5", 14.58, 66.96], ["M5", 14.58, 72.36], ["M5", 14.58, 77.76], ["M5", 14.58, 83.16], ["M5", 14.58, 88.56], ["M5", 14.58, 93.96],
  ["M5", 16.74, 2.16], ["M5", 16.74, 7.56], ["M5", 16.74, 12.96], ["M5", 16.74, 18.36], ["M5", 16.74, 23.76], ["M5", 16.74, 29.16], ["M5", 16.74, 34.56], ["M5", 16.74, 39.96], ["M5", 16.74, 45.36], ["M5", 16.74, 50.76], ["M5", 16.74, 56.16], ["M5", 16.74, 61.56], ["M5", 16.74, 66.96], ["M5", 16.74, 72.36], ["M5", 16.74, 77.76], ["M5", 16.74, 83.16], ["M5", 16.74, 88.56], ["M5", 16.74, 93.96],
  ["M5", 18.9, 2.16], ["M5", 18.9, 7.56], ["M5", 18.9, 12.96], ["M5", 18.9, 18.36], ["M5", 18.9, 23.76], ["M5", 18.9, 29.16], ["M5", 18.9, 34.56], ["M5", 18.9, 39.96], ["M5", 18.9, 45.36], ["M5", 18.9, 50.76], ["M5", 18.9, 56.16], ["M5", 18.9, 61.56], ["M5", 18.9, 66.96], ["M5", 18.9, 72.36], ["M5", 18.9, 77.76], ["M5", 18.9, 83.16], ["M5", 18.9, 88.56], ["M5", 18.9, 93.96],
  ["M5", 21.06, 2.16], ["M5", 21.06, 7.56], ["M5", 21.06, 12.96], ["M5", 21.06, 18.36], ["M5", 21.06, 23.76], ["M5", 21.06, 29.16], ["M5", 21.06, 34.56], ["M5", 21.06, 39.96], ["M5", 21.06, 45.36], ["M5", 21.06, 50.76], ["M5", 21.06, 56.16], ["M5", 21.06, 61.56], ["M5", 21.06, 66.96], ["M5", 21.06, 72.36], ["M5", 21.06, 77.76], ["M5", 21.06, 83.16], ["M5", 21.06, 88.56], ["M5", 21.06, 93.96],
  ["M5", 23.22, 2.16], ["M5", 23.22, 7.56], ["M5", 23.22, 12.96], ["M5", 23.22, 18.36], ["M5", 23.22, 23.76], ["M5", 23.22, 29.16], ["M5", 23.22, 34.56], ["M5", 23.22, 39.96], ["M5", 23.22, 45.36], ["M5", 23.22, 50.76], ["M5", 23.22, 56.16], ["M5", 23.22, 61.56], ["M5", 23.22, 66.96], ["M5", 23.22, 72.36], ["M5", 23.22, 77.76], ["M5", 23.22, 83.16], ["M5", 23.22, 88.56], ["M5", 23.22, 93.96],
  ["M5", 25.38, 2.16], ["M5", 25.38, 7.56], ["M5", 25.38, 12.96], ["M5", 25.38, 18.36], ["M5", 25.38, 23.76], ["M5", 25.38, 29.16], ["M5", 25.38, 34.56], ["M5", 25.38, 39.96], ["M5", 25.38, 45.36], ["M5", 25.38, 50.76], ["M5", 25.38, 56.16], ["M5", 25.38, 61.56], ["M5", 25.38, 66.96], ["M5", 25.38, 72.36], ["M5", 25.38, 77.76], ["M5", 25.38, 83.16], ["M5", 25.38, 88.56], ["M5", 25.38, 93.96],
  ["M5", 27.54, 2.16], ["M5", 27.54, 7.56], ["M5", 27.54, 12.96], ["M5", 27.54, 18.36], ["M5", 27.54, 23.76], ["M5", 27.54, 29.16], ["M5", 27.54, 34.56], ["M5", 27.54, 39.96], ["M5", 27.54, 45.36], ["M5", 27.54, 50.76], ["M5", 27.54, 56.16], ["M5", 27.54, 61.56], ["M5", 27.54, 66.96], ["M5", 27.54, 72.36], ["M5", 27.54, 77.76], ["M5", 27.54, 83.16], ["M5", 27.54, 88.56], ["M5", 27.54, 93.96],
  ["M5", 29.7, 2.16], ["M5", 29.7, 7.56], ["M5", 29.7, 12.96], ["M5", 29.7, 18.36], ["M5", 29.7, 23.76], ["M5", 29.7, 29.16], ["M5", 29.7, 34.56], ["M5", 29.7, 39.96], ["M5", 29.7, 45.36], ["M5", 29.7, 50.76], ["M5", 29.7, 56.16], ["M5", 29.7, 61.56], ["M5", 29.7, 66.96], ["M5", 29.7, 72.36], ["M5", 29.7, 77.76], ["M5", 29.7, 83.16], ["M5", 29.7, 88.56], ["M5", 29.7, 93.96],
  ["M5", 31.86, 2.16], ["M5", 31.86, 7.56], ["M5", 31.86, 12.96], ["M5", 31.86, 18.36], ["M5", 31.86, 23.76], ["M5", 31.86, 29.16], ["M5", 31.86, 34.56], ["M5", 31.86, 39.96], ["M5", 31.86, 45.36], ["M5", 31.86, 50.76], ["M5", 31.86, 56.16], ["M5", 31.86, 61.56], ["M5", 31.86, 66.96], ["M5", 31.86, 72.36], ["M5", 31.86, 77.76], ["M5", 31.86, 83.16], ["M5", 31.86, 88.56], ["M5", 31.86, 93.96],
  ["M5", 34.02, 2.16], ["M5", 34.02, 7.56], ["M5", 34.02, 12.96], ["M5", 34.02, 18.36], ["M5", 34.02, 23.76], ["M5", 34.02, 29.16], ["M5", 34.02, 34.56], ["M5", 34.02, 39.96], ["M5", 34.02, 45.36], ["M5", 34.02, 50.76], ["M5", 34.02, 56.16], ["M5", 34.02, 61.56], ["M5", 34.02, 66.96], ["M5", 34.02, 72.36], ["M5", 34.02, 77.76], ["M5", 34.02, 83.16], ["M5", 34.02, 88.56], ["M5", 34.02, 93.96],
  ["M5", 36.18, 2.16], ["M5", 36.18, 7.56], ["M5", 36.18, 12.96], ["M5", 36.18, 18.36], ["M5", 36.18, 23.76], ["M5", 36.18, 29.16], ["M5", 36.18, 34.56], ["M5", 36.18, 39.96], ["M5", 36.18, 45.36], ["M5", 36.18, 50.76], ["M5", 36.18, 56.16], ["M5", 36.18, 61.56], ["M5", 36.18, 66.96], ["M5", 36.18, 72.36], ["M5", 36.18, 77.76], ["M5", 36.18, 83.16], ["M5", 36.18, 88.56], ["M5", 36.18, 93.96],
  ["M5", 38.34, 2.16], ["M5", 38.34, 7.56], ["M5", 38.34, 12.96], ["M5", 38.34, 18.36], ["M5", 38.34, 23.76], ["M5", 38.34, 29.16], ["M5", 38.34, 34.56], ["M5", 38.34, 39.96], ["M5", 38.34, 45.36], ["M5", 38.34, 50.76], ["M5", 38.34, 56.16], ["M5", 38.34, 61.56], ["M5", 38.34, 66.96], ["M5", 38.34, 72.36], ["M5", 38.34, 77.76], ["M5", 38.34, 83.16], ["M5", 38.34, 88.56], ["M5", 38.34, 93.96],
  ["M5", 40.5, 2.16], ["M5", 40.5, 7.56], ["M5", 40.5, 12.96], ["M5", 40.5, 18.36], ["M5", 40.5, 23.76], ["M5", 40.5, 29.16], ["M5", 40.5, 34.56], ["M5", 40.5, 39.96], ["M5", 40.5, 45.36], ["M5", 40.5, 50.76], ["M5", 40.5, 56.16], ["M5", 40.5, 61.56], ["M5", 40.5, 66.96], ["M5", 40.5, 72.36], ["M5", 40.5, 77.76], ["M5", 40.5, 83.16], ["M5", 40.5, 88.56], ["M5", 40.5, 93.96],
  ["M5", 42.66, 2.16], ["M5", 42.66, 7.56], ["M5", 42.66, 12.96], ["M5", 42.66, 18.36], ["M5", 42.66, 23.76], ["M5", 42.66, 29.16], ["M5", 42.66, 34.56], ["M5", 42.66, 39.96], ["M5", 42.66, 45.36], ["M5", 42.66, 50.76], ["M5", 42.66, 56.16], ["M5", 42.66, 61.56], ["M5", 42.66, 66.96], ["M5", 42.66, 72.36], ["M5", 42.66, 77.76], ["M5", 42.66, 83.16], ["M5", 42.66, 88.56], ["M5", 42.66, 93.96],
  ["M5", 44.82, 2.16], ["M5", 44.82, 7.56], ["M5", 44.82, 12.96], ["M5", 44.82, 18.36], ["M5", 44.82, 23.76], ["M5", 44.82, 29.16], ["M5", 44.82, 34.56], ["M5", 44.82, 39.96], ["M5", 44.82, 45.36], ["M5", 44.82, 50.76], ["M5", 44.82, 56.16], ["M5", 44.82, 61.56], ["M5", 44.82, 66.96], ["M5", 44.82, 72.36], ["M5", 44.82, 77.76], ["M5", 44.82, 83.16], ["M5", 44.82, 88.56], ["M5", 44.82, 93.96],
  ["M5", 46.98, 2.16], ["M5", 46.98, 7.56], ["M5", 46.98, 12.96], ["M5", 46.98, 18.36], ["M5", 46.98, 23.76], ["M5", 46.98, 29.16], ["M5", 46.98, 34.56], ["M5", 46.98, 39.96], ["M5", 46.98, 45.36], ["M5", 46.98, 50.76], ["M5", 46.98, 56.16], ["M5", 46.98, 61.56], ["M5", 46.98, 66.96], ["M5", 46.98, 72.36], ["M5", 46.98, 77.76], ["M5", 46.98, 83.16], ["M5", 46.98, 88.56], ["M5", 46.98, 93.96],
  ["M5", 49.14, 2.16], ["M5", 49.14, 7.56], ["M5", 49.14, 12.96], ["M5", 49.14, 18.36], ["M5", 49.14, 23.76], ["M5", 49.14, 29.16], ["M5", 49.14, 34.56], ["M5", 49.14, 39.96], ["M5", 49.14, 45.36], ["M5", 49.14, 50.76], ["M5", 49.14, 56.16], ["M5", 49.14, 61.56], ["M5", 49.14, 66.96], ["M5", 49.14, 72.36], ["M5", 49.14, 77.76], ["M5", 49.14, 83.16], ["M5", 49.14, 88.56], ["M5", 49.14, 93.96],
  ["M5", 51.3, 2.16], ["M5", 51.3, 7.56], ["M5", 51.3, 12.96], ["M5", 51.3, 18.36], ["M5", 51.3, 23.76], ["M5", 51.3, 29.16], ["M5", 51.3, 34.56], ["M5", 51.3, 39.96], ["M5", 51.3, 45.36], ["M5", 51.3, 50.76], ["M5", 51.3, 56.16], ["M5", 51.3, 61.56], ["M5", 51.3, 66.96], ["M5", 51.3, 72.36], ["M5", 51.3, 77.76], ["M5", 51.3, 83.16], ["M5", 51.3, 88.56], ["M5", 51.3, 93.96],
  ["M5", 53.46, 2.16], ["M5", 53.46, 7.56], ["M5", 53.46, 12.96], ["M5", 53.46, 18.36], ["M5", 53.46, 23.76], ["M5", 53.46, 29.16], ["M5", 53.46, 34.56], ["M5", 53.46, 39.96], ["M5", 53.46, 45.36], ["M5", 53.46, 50.76], ["M5", 53.46, 56.16], ["M5", 53.46, 61.56], ["M5", 53.46, 66.96], ["M5", 53.46, 72.36], ["M5", 53.46, 77.76], ["M5", 53.46, 83.16], ["M5", 53.46, 88.56], ["M5", 53.46, 93.96],
  ["M5", 55.62, 2.16], ["M5", 55.62, 7.56], ["M5", 55.62, 12.96], ["M5", 55.62, 18.36], ["M5", 55.62, 23.76], ["M5", 55.62, 29.16], ["M5", 55.62, 34.56], ["M5", 55.62, 39.96], ["M5", 55.62, 45.36], ["M5", 55.62, 50.76], ["M5", 55.62, 56.16], ["M5", 55.62, 61.56], ["M5", 55.62, 66.96], ["M5", 55.62, 72.36], ["M5", 55.62, 77.76], ["M5", 55.62, 83.16], ["M5", 55.62, 88.56], ["M5", 55.62, 93.96],
  ["M5", 57.78, 2.16], ["M5", 57.78, 7.56], ["M5", 57.78, 12.96], ["M5", 57.78, 18.36], ["M5", 57.78, 23.76], ["M5", 57.78, 29.16], ["M5", 57.78, 34.56], ["M5", 57.78, 39.96], ["M5", 57.78, 45.36], ["M5", 57.78, 50.76], ["M5", 57.78, 56.16], ["M5", 57.78, 61.56], ["M5", 57.78, 66.96], ["M5", 57.78, 72.36], ["M5", 57.78, 77.76], ["M5", 57.78, 83.16], ["M5", 57.78, 88.56], ["M5", 57.78, 93.96]
]
