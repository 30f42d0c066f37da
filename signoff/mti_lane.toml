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

# Output loads
# Each class of outputs is budgeted at the largest load that the top put on it before its ECO stage, with 30% to
# spare, in both modes.
[[timing.port]]
name = "fac_wdata"
load_ff = 32

[[timing.port]]
name = "his_wdata"
load_ff = 32

[[timing.port]]
name = "fac_req"
load_ff = 26

[[timing.port]]
name = "fac_we"
load_ff = 26

[[timing.port]]
name = "fac_addr"
load_ff = 26

[[timing.port]]
name = "his_req"
load_ff = 26

[[timing.port]]
name = "his_we"
load_ff = 26

[[timing.port]]
name = "his_addr"
load_ff = 26

[[timing.port]]
name = "res_valid"
load_ff = 48

[[timing.port]]
name = "res_i"
load_ff = 48

[[timing.port]]
name = "res_q"
load_ff = 48

[[timing.port]]
name = "res_power"
load_ff = 48

[[timing.port]]
name = "bin_ready"
load_ff = 41

[[timing.port]]
name = "sts_sat"
load_ff = 41

[[timing.port]]
name = "scan_out"
load_ff = 41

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
reason = "the tile's reset pin is asynchronous and, with test_mode at 0, reaches only the tile's own two-stage reset synchronizer"

# In test mode the reset pin bypasses the synchronizer and is the synchronous reset of every other flop.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset pin bypasses the tile's reset synchronizer, as at the top, and the tester drives it in step with the shift clock. The shift mode times it as an input with the 4 ns budget, and scripts/tile_reset_fanout.py shows that it then reaches exactly what the synchronized reset reaches in the functional mode"
