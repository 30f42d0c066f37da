# Top-level sign-off
include = ["signoff/mti_top.limits.toml", "signoff/mti_top.power.toml"]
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

# Register write data
# CTRL and FORGET store only bits 1 and 0 of a write; the specification's registers are 32 bits wide on the port.
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register file's writable fields are CTRL bits 1 and 0 and FORGET bits 1 and 0, so write data bits 31 to 2 are read by no register"

# Crossings
# Each tile takes core_rst_n through its own two-stage reset synchronizer, which the tile's own sign-off run checks.
# In test mode the tile's bypass takes the pin instead, as the top's own logic does.
[[crossing]]
scheme = "static"
from = ["core_rst_n"]
to = ["u_lane_*.core_rst_n"]
reason = "the tile's reset pin, which with test_mode at 0 reaches only the tile's own reset synchronizer"

# The chains carry nothing in the functional mode, where scan_en holds every scan flop on its functional input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane_*.scan_in"]
reason = "scan data, held by the tester while scan_en is 0 in the functional mode, and timed in the shift mode"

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
# The drop is read with feed points spread over each bump pad of a 50 um array of each rail, on the rail's M9 straps
# under the pad. VSS bumps stand at (25 + 50 i, 25 + 50 j) um and VDD bumps at (50 + 50 i, 50 + 50 j) um, each a 16 um
# pad, and the M9 straps of each rail run at a 50 um pitch under its bump columns. scripts/bump_sources.tcl reads the
# straps from the layout and writes the points into signoff/mti_top.power.toml, which is included above.
