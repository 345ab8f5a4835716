# After global placement: spares, then the chains that take in their flops
source $::env(SMU_ROOT)/flow/spares/spares.tcl
source $::env(SMU_ROOT)/flow/scan/stitch.tcl
global_connect
estimate_parasitics -placement
