# After floorplan: scan swap ahead of the power grid
source $::env(SMU_ROOT)/flow/scan/swap.tcl
