# 1.2 GHz speed grade: the 9.6 Gb/s HBM3E pin rate divided by eight, 833.3 ps
# held to 833 ps. The design, outline, floorplan, macros, pins and chains are
# those of the 1.1 GHz grade. Each level's own settings for the grade stand in
# flow/LEVEL/grade_1200.mk.

export SMU_CLK_PERIOD = 833
