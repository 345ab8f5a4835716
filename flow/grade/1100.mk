# 1.1 GHz grade, as released: the 8.8 Gb/s HBM3E pin rate divided by eight.
# Every flow setting of this grade stands in the levels' own files.

export SMU_CLK_PERIOD = 909
