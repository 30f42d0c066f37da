# Top-level sign-off
include = "signoff/mti_top.limits.toml"
design = "designs/mti_top.json"
# Give the top's tool runs three times their time-outs
patience = 3

[vars]
lane_views = "build/mti_lane/views"

[files]
synth = "build/synth/mti_top/1_synth.v"
odb = "build/mti_top/6_final.odb"
gds = "build/mti_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mti_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_top_shift.sdc"]

# Port budgets of the scan chains in the functional mode
# The chains carry nothing in this mode, and get half the core cycle or, for the register clock's chain, the register
# port's budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Drivers and loads of the clock, reset, test and scan pins in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAMs
# The kit's models OR each write into the stored word, so both macros are simulated with the project's own models,
# which overwrite the word and give X on the read data when the SRAM is not enabled.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Lane tile, hardened once and placed 12 times
[[macro]]
name = "mti_lane"
lef = "$lane_views/mti_lane.lef"
gds = "$lane_views/mti_lane.gds"
lib = { slow = "$lane_views/mti_lane_ss.lib", typical = "$lane_views/mti_lane_tt.lib", fast = "$lane_views/mti_lane_ff.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and reaches only the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_request*", "u_cfg_cdc.clear_level*", "u_cfg_cdc.status_acknowledge*"]
reason = "request and acknowledge levels of the register-clock side of the four-phase handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_acknowledge*", "u_cfg_cdc.status_request*", "u_clear_control.clear_done*", "u_core_reset_sync.rst_n*"]
reason = "request, acknowledge and done levels of the core side of the handshakes, and the synchronized core reset that STATUS shows"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_hold*"]
reason = "CTRL and FORGET, held in the register clock while the configuration request is low and captured by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold*"]
reason = "status and counters, held in the core clock while the status request is low and captured by the mirror on its synchronized request"

# Power
# The drop is read with feed points spread over each bump pad of a 50 um array of each rail, on the rail's M9 strap
# under the pad. VDD bumps stand at (25 + 50 i, 25 + 50 j) um and VSS bumps at (50 + 50 i, 50 + 50 j) um, over a die
# of about 400 x 761 um.
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0],
  ["M9", 275.0, 269.0], ["M9", 275.0, 275.0], ["M9", 275.0, 281.0],
  ["M9", 325.0, 269.0], ["M9", 325.0, 275.0], ["M9", 325.0, 281.0],
  ["M9", 375.0, 269.0], ["M9", 375.0, 275.0], ["M9", 375.0, 281.0],
  ["M9", 25.0, 319.0], ["M9", 25.0, 325.0], ["M9", 25.0, 331.0],
  ["M9", 75.0, 319.0], ["M9", 75.0, 325.0], ["M9", 75.0, 331.0],
  ["M9", 125.0, 319.0], ["M9", 125.0, 325.0], ["M9", 125.0, 331.0],
  ["M9", 175.0, 319.0], ["M9", 175.0, 325.0], ["M9", 175.0, 331.0],
  ["M9", 225.0, 319.0], ["M9", 225.0, 325.0], ["M9", 225.0, 331.0],
  ["M9", 275.0, 319.0], ["M9", 275.0, 325.0], ["M9", 275.0, 331.0],
  ["M9", 325.0, 319.0], ["M9", 325.0, 325.0], ["M9", 325.0, 331.0],
  ["M9", 375.0, 319.0], ["M9", 375.0, 325.0], ["M9", 375.0, 331.0],
  ["M9", 25.0, 369.0], ["M9", 25.0, 375.0], ["M9", 25.0, 381.0],
  ["M9", 75.0, 369.0], ["M9", 75.0, 375.0], ["M9", 75.0, 381.0],
  ["M9", 125.0, 369.0], ["M9", 125.0, 375.0], ["M9", 125.0, 381.0],
  ["M9", 175.0, 369.0], ["M9", 175.0, 375.0], ["M9", 175.0, 381.0],
  ["M9", 225.0, 369.0], ["M9", 225.0, 375.0], ["M9", 225.0, 381.0],
  ["M9", 275.0, 369.0], ["M9", 275.0, 375.0], ["M9", 275.0, 381.0],
  ["M9", 325.0, 369.0], ["M9", 325.0, 375.0], ["M9", 325.0, 381.0],
  ["M9", 375.0, 369.0], ["M9", 375.0, 375.0], ["M9", 375.0, 381.0],
  ["M9", 25.0, 419.0], ["M9", 25.0, 425.0], ["M9", 25.0, 431.0],
  ["M9", 75.0, 419.0], ["M9", 75.0, 425.0], ["M9", 75.0, 431.0],
  ["M9", 125.0, 419.0], ["M9", 125.0, 425.0], ["M9", 125.0, 431.0],
  ["M9", 175.0, 419.0], ["M9", 175.0, 425.0], ["M9", 175.0, 431.0],
  ["M9", 225.0, 419.0], ["M9", 225.0, 425.0], ["M9", 225.0, 431.0],
  ["M9", 275.0, 419.0], ["M9", 275.0, 425.0], ["M9", 275.0, 431.0],
  ["M9", 325.0, 419.0], ["M9", 325.0, 425.0], ["M9", 325.0, 431.0],
  ["M9", 375.0, 419.0], ["M9", 375.0, 425.0], ["M9", 375.0, 431.0],
  ["M9", 25.0, 469.0], ["M9", 25.0, 475.0], ["M9", 25.0, 481.0],
  ["M9", 75.0, 469.0], ["M9", 75.0, 475.0], ["M9", 75.0, 481.0],
  ["M9", 125.0, 469.0], ["M9", 125.0, 475.0], ["M9", 125.0, 481.0],
  ["M9", 175.0, 469.0], ["M9", 175.0, 475.0], ["M9", 175.0, 481.0],
  ["M9", 225.0, 469.0], ["M9", 225.0, 475.0], ["M9", 225.0, 481.0],
  ["M9", 275.0, 469.0], ["M9", 275.0, 475.0], ["M9", 275.0, 481.0],
  ["M9", 325.0, 469.0], ["M9", 325.0, 475.0], ["M9", 325.0, 481.0],
  ["M9", 375.0, 469.0], ["M9", 375.0, 475.0], ["M9", 375.0, 481.0],
  ["M9", 25.0, 519.0], ["M9", 25.0, 525.0], ["M9", 25.0, 531.0],
  ["M9", 75.0, 519.0], ["M9", 75.0, 525.0], ["M9", 75.0, 531.0],
  ["M9", 125.0, 519.0], ["M9", 125.0, 525.0], ["M9", 125.0, 531.0],
  ["M9", 175.0, 519.0], ["M9", 175.0, 525.0], ["M9", 175.0, 531.0],
  ["M9", 225.0, 519.0], ["M9", 225.0, 525.0], ["M9", 225.0, 531.0],
  ["M9", 275.0, 519.0], ["M9", 275.0, 525.0], ["M9", 275.0, 531.0],
  ["M9", 325.0, 519.0], ["M9", 325.0, 525.0], ["M9", 325.0, 531.0],
  ["M9", 375.0, 519.0], ["M9", 375.0, 525.0], ["M9", 375.0, 531.0],
  ["M9", 25.0, 569.0], ["M9", 25.0, 575.0], ["M9", 25.0, 581.0],
  ["M9", 75.0, 569.0], ["M9", 75.0, 575.0], ["M9", 75.0, 581.0],
  ["M9", 125.0, 569.0], ["M9", 125.0, 575.0], ["M9", 125.0, 581.0],
  ["M9", 175.0, 569.0], ["M9", 175.0, 575.0], ["M9", 175.0, 581.0],
  ["M9", 225.0, 569.0], ["M9", 225.0, 575.0], ["M9", 225.0, 581.0],
  ["M9", 275.0, 569.0], ["M9", 275.0, 575.0], ["M9", 275.0, 581.0],
  ["M9", 325.0, 569.0], ["M9", 325.0, 575.0], ["M9", 325.0, 581.0],
  ["M9", 375.0, 569.0], ["M9", 375.0, 575.0], ["M9", 375.0, 581.0],
  ["M9", 25.0, 619.0], ["M9", 25.0, 625.0], ["M9", 25.0, 631.0],
  ["M9", 75.0, 619.0], ["M9", 75.0, 625.0], ["M9", 75.0, 631.0],
  ["M9", 125.0, 619.0], ["M9", 125.0, 625.0], ["M9", 125.0, 631.0],
  ["M9", 175.0, 619.0], ["M9", 175.0, 625.0], ["M9", 175.0, 631.0],
  ["M9", 225.0, 619.0], ["M9", 225.0, 625.0], ["M9", 225.0, 631.0],
  ["M9", 275.0, 619.0], ["M9", 275.0, 625.0], ["M9", 275.0, 631.0],
  ["M9", 325.0, 619.0], ["M9", 325.0, 625.0], ["M9", 325.0, 631.0],
  ["M9", 375.0, 619.0], ["M9", 375.0, 625.0], ["M9", 375.0, 631.0],
  ["M9", 25.0, 669.0], ["M9", 25.0, 675.0], ["M9", 25.0, 681.0],
  ["M9", 75.0, 669.0], ["M9", 75.0, 675.0], ["M9", 75.0, 681.0],
  ["M9", 125.0, 669.0], ["M9", 125.0, 675.0], ["M9", 125.0, 681.0],
  ["M9", 175.0, 669.0], ["M9", 175.0, 675.0], ["M9", 175.0, 681.0],
  ["M9", 225.0, 669.0], ["M9", 225.0, 675.0], ["M9", 225.0, 681.0],
  ["M9", 275.0, 669.0], ["M9", 275.0, 675.0], ["M9", 275.0, 681.0],
  ["M9", 325.0, 669.0], ["M9", 325.0, 675.0], ["M9", 325.0, 681.0],
  ["M9", 375.0, 669.0], ["M9", 375.0, 675.0], ["M9", 375.0, 681.0],
  ["M9", 25.0, 719.0], ["M9", 25.0, 725.0], ["M9", 25.0, 731.0],
  ["M9", 75.0, 719.0], ["M9", 75.0, 725.0], ["M9", 75.0, 731.0],
  ["M9", 125.0, 719.0], ["M9", 125.0, 725.0], ["M9", 125.0, 731.0],
  ["M9", 175.0, 719.0], ["M9", 175.0, 725.0], ["M9", 175.0, 731.0],
  ["M9", 225.0, 719.0], ["M9", 225.0, 725.0], ["M9", 225.0, 731.0],
  ["M9", 275.0, 719.0], ["M9", 275.0, 725.0], ["M9", 275.0, 731.0],
  ["M9", 325.0, 719.0], ["M9", 325.0, 725.0], ["M9", 325.0, 731.0],
  ["M9", 375.0, 719.0], ["M9", 375.0, 725.0], ["M9", 375.0, 731.0]
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0],
  ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0],
  ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0],
  ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0],
  ["M9", 350.0, 194.0], ["M9", 350.0, 200.0], ["M9", 350.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
  ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
  ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
  ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0],
  ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0],
  ["M9", 300.0, 244.0], ["M9", 300.0, 250.0], ["M9", 300.0, 256.0],
  ["M9", 350.0, 244.0], ["M9", 350.0, 250.0], ["M9", 350.0, 256.0],
  ["M9", 50.0, 294.0], ["M9", 50.0, 300.0], ["M9", 50.0, 306.0],
  ["M9", 100.0, 294.0], ["M9", 100.0, 300.0], ["M9", 100.0, 306.0],
  ["M9", 150.0, 294.0], ["M9", 150.0, 300.0], ["M9", 150.0, 306.0],
  ["M9", 200.0, 294.0], ["M9", 200.0, 300.0], ["M9", 200.0, 306.0],
  ["M9", 250.0, 294.0], ["M9", 250.0, 300.0], ["M9", 250.0, 306.0],
  ["M9", 300.0, 294.0], ["M9", 300.0, 300.0], ["M9", 300.0, 306.0],
  ["M9", 350.0, 294.0], ["M9", 350.0, 300.0], ["M9", 350.0, 306.0],
  ["M9", 50.0, 344.0], ["M9", 50.0, 350.0], ["M9", 50.0, 356.0],
  ["M9", 100.0, 344.0], ["M9", 100.0, 350.0], ["M9", 100.0, 356.0],
  ["M9", 150.0, 344.0], ["M9", 150.0, 350.0], ["M9", 150.0, 356.0],
  ["M9", 200.0, 344.0], ["M9", 200.0, 350.0], ["M9", 200.0, 356.0],
  ["M9", 250.0, 344.0], ["M9", 250.0, 350.0], ["M9", 250.0, 356.0],
  ["M9", 300.0, 344.0], ["M9", 300.0, 350.0], ["M9", 300.0, 356.0],
  ["M9", 350.0, 344.0], ["M9", 350.0, 350.0], ["M9", 350.0, 356.0],
  ["M9", 50.0, 394.0], ["M9", 50.0, 400.0], ["M9", 50.0, 406.0],
  ["M9", 100.0, 394.0], ["M9", 100.0, 400.0], ["M9", 100.0, 406.0],
  ["M9", 150.0, 394.0], ["M9", 150.0, 400.0], ["M9", 150.0, 406.0],
  ["M9", 200.0, 394.0], ["M9", 200.0, 400.0], ["M9", 200.0, 406.0],
  ["M9", 250.0, 394.0], ["M9", 250.0, 400.0], ["M9", 250.0, 406.0],
  ["M9", 300.0, 394.0], ["M9", 300.0, 400.0], ["M9", 300.0, 406.0],
  ["M9", 350.0, 394.0], ["M9", 350.0, 400.0], ["M9", 350.0, 406.0],
  ["M9", 50.0, 444.0], ["M9", 50.0, 450.0], ["M9", 50.0, 456.0],
  ["M9", 100.0, 444.0], ["M9", 100.0, 450.0], ["M9", 100.0, 456.0],
  ["M9", 150.0, 444.0], ["M9", 150.0, 450.0], ["M9", 150.0, 456.0],
  ["M9", 200.0, 444.0], ["M9", 200.0, 450.0], ["M9", 200.0, 456.0],
  ["M9", 250.0, 444.0], ["M9", 250.0, 450.0], ["M9", 250.0, 456.0],
  ["M9", 300.0, 444.0], ["M9", 300.0, 450.0], ["M9", 300.0, 456.0],
  ["M9", 350.0, 444.0], ["M9", 350.0, 450.0], ["M9", 350.0, 456.0],
  ["M9", 50.0, 494.0], ["M9", 50.0, 500.0], ["M9", 50.0, 506.0],
  ["M9", 100.0, 494.0], ["M9", 100.0, 500.0], ["M9", 100.0, 506.0],
  ["M9", 150.0, 494.0], ["M9", 150.0, 500.0], ["M9", 150.0, 506.0],
  ["M9", 200.0, 494.0], ["M9", 200.0, 500.0], ["M9", 200.0, 506.0],
  ["M9", 250.0, 494.0], ["M9", 250.0, 500.0], ["M9", 250.0, 506.0],
  ["M9", 300.0, 494.0], ["M9", 300.0, 500.0], ["M9", 300.0, 506.0],
  ["M9", 350.0, 494.0], ["M9", 350.0, 500.0], ["M9", 350.0, 506.0],
  ["M9", 50.0, 544.0], ["M9", 50.0, 550.0], ["M9", 50.0, 556.0],
  ["M9", 100.0, 544.0], ["M9", 100.0, 550.0], ["M9", 100.0, 556.0],
  ["M9", 150.0, 544.0], ["M9", 150.0, 550.0], ["M9", 150.0, 556.0],
  ["M9", 200.0, 544.0], ["M9", 200.0, 550.0], ["M9", 200.0, 556.0],
  ["M9", 250.0, 544.0], ["M9", 250.0, 550.0], ["M9", 250.0, 556.0],
  ["M9", 300.0, 544.0], ["M9", 300.0, 550.0], ["M9", 300.0, 556.0],
  ["M9", 350.0, 544.0], ["M9", 350.0, 550.0], ["M9", 350.0, 556.0],
  ["M9", 50.0, 594.0], ["M9", 50.0, 600.0], ["M9", 50.0, 606.0],
  ["M9", 100.0, 594.0], ["M9", 100.0, 600.0], ["M9", 100.0, 606.0],
  ["M9", 150.0, 594.0], ["M9", 150.0, 600.0], ["M9", 150.0, 606.0],
  ["M9", 200.0, 594.0], ["M9", 200.0, 600.0], ["M9", 200.0, 606.0],
  ["M9", 250.0, 594.0], ["M9", 250.0, 600.0], ["M9", 250.0, 606.0],
  ["M9", 300.0, 594.0], ["M9", 300.0, 600.0], ["M9", 300.0, 606.0],
  ["M9", 350.0, 594.0], ["M9", 350.0, 600.0], ["M9", 350.0, 606.0],
  ["M9", 50.0, 644.0], ["M9", 50.0, 650.0], ["M9", 50.0, 656.0],
  ["M9", 100.0, 644.0], ["M9", 100.0, 650.0], ["M9", 100.0, 656.0],
  ["M9", 150.0, 644.0], ["M9", 150.0, 650.0], ["M9", 150.0, 656.0],
  ["M9", 200.0, 644.0], ["M9", 200.0, 650.0], ["M9", 200.0, 656.0],
  ["M9", 250.0, 644.0], ["M9", 250.0, 650.0], ["M9", 250.0, 656.0],
  ["M9", 300.0, 644.0], ["M9", 300.0, 650.0], ["M9", 300.0, 656.0],
  ["M9", 350.0, 644.0], ["M9", 350.0, 650.0], ["M9", 350.0, 656.0],
  ["M9", 50.0, 694.0], ["M9", 50.0, 700.0], ["M9", 50.0, 706.0],
  ["M9", 100.0, 694.0], ["M9", 100.0, 700.0], ["M9", 100.0, 706.0],
  ["M9", 150.0, 694.0], ["M9", 150.0, 700.0], ["M9", 150.0, 706.0],
  ["M9", 200.0, 694.0], ["M9", 200.0, 700.0], ["M9", 200.0, 706.0],
  ["M9", 250.0, 694.0], ["M9", 250.0, 700.0], ["M9", 250.0, 706.0],
  ["M9", 300.0, 694.0], ["M9", 300.0, 700.0], ["M9", 300.0, 706.0],
  ["M9", 350.0, 694.0], ["M9", 350.0, 700.0], ["M9", 350.0, 706.0],
  ["M9", 50.0, 744.0], ["M9", 50.0, 750.0], ["M9", 50.0, 756.0],
  ["M9", 100.0, 744.0], ["M9", 100.0, 750.0], ["M9", 100.0, 756.0],
  ["M9", 150.0, 744.0], ["M9", 150.0, 750.0], ["M9", 150.0, 756.0],
  ["M9", 200.0, 744.0], ["M9", 200.0, 750.0], ["M9", 200.0, 756.0],
  ["M9", 250.0, 744.0], ["M9", 250.0, 750.0], ["M9", 250.0, 756.0],
  ["M9", 300.0, 744.0], ["M9", 300.0, 750.0], ["M9", 300.0, 756.0],
  ["M9", 350.0, 744.0], ["M9", 350.0, 750.0], ["M9", 350.0, 756.0]
]
