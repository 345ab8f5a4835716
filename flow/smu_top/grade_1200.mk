# smu_top, settings of the 1.2 GHz speed grade

# Clock tree
# The leaf balance pads a leaf only as far as its launched setup slack allows.
export SMU_LEAF_SETUP_GUARD = 1
