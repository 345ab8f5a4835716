# smu_engine, settings of the 1.2 GHz speed grade

# Clock tree and timing repair
# At 833 ps the scale stage has about 490 ps of slack as the released engine
# is laid out, short of the 500 ps kept for the B rule, whose increment takes
# about 490 ps more. The repairs hold it to 540 ps, so that the B stepping
# would keep some 50 ps.
export SMU_SCALE_STAGE_KEEP = 540
