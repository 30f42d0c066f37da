# Top synthesis settings

# Keep the hardened tile as a black box
lappend blackboxes mti_lane

# Read the SRAMs from their Liberty
lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
