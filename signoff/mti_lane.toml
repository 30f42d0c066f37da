# Lane tile sign-off
include = "signoff/mti_lane.limits.toml"
design = "designs/mti_lane.json"

[files]
synth = "build/synth/mti_lane/1_synth.v"
odb = "build/mti_lane/6_final.odb"
gds = "build/mti_lane/views/mti_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mti_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_lane_shift.sdc"]

# Port budgets
# Every tile port is registered next to its pin, and the outside gets 0.5 ns of each cycle, counted from the mean
# clock arrival at the tile's registers. While shifting, the outside gets 4 ns of the 10 ns cycle, as at the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the tile's reset pin is asynchronous and reaches only the tile's own two-stage reset synchronizer"
