Release 1.1 rebuilt with the speed grade's scripts
===================================================

The grade changes files that both grades use: the SDCs read the period as a
setting, the levels' ``config.mk`` include the grade's settings, the leaf
balance has a setup guard and the tree's repair a hold on the scale stage,
both off unless the grade's settings turn them on, and the layout check
holds the engine to 55.5% to 56.5%. The review (S3) asks that a rebuild of
the released levels then give their released sign-off figures.

We ran ``make signoff GRADES=1100 SIGNOFF_ALL_JOBS=6`` in a fresh clone of
``99bc360`` with build/ a link to an empty cache folder, on 8 threads for
each flow step, beside the grade's own runs. Every step passed::

    == 18:38:59 make engine
    == 19:56:57 make engine: passed (77 min)
    == 19:56:57 make engine-abstract
    == 19:58:03 make engine-abstract: passed (1 min)
    == 19:58:03 make top
    == 19:58:03 make signoff-run LEVEL_CONFIG=smu_engine
    == 20:06:59 make signoff-run LEVEL_CONFIG=smu_engine: passed (8 min)
    == 20:06:59 make eco-engine
    == 20:22:12 make eco-engine: passed (15 min)
    == 20:22:12 make signoff-run LEVEL_CONFIG=smu_engine_b
    == 20:32:51 make signoff-run LEVEL_CONFIG=smu_engine_b: passed (10 min)
    == 21:35:32 make top: passed (97 min)
    == 21:35:32 make reset-xcheck
    == 21:35:32 make signoff-run LEVEL_CONFIG=smu_top
    == 21:35:32 make eco-top
    == 21:35:33 make reset-xcheck: passed (0 min)
    == 21:35:33 make scan-sim
    == 21:44:06 make scan-sim: passed (8 min)
    == 21:44:07 make check-layout
    == 21:44:14 make check-layout: passed (0 min)
    == 21:44:14 make check-floorplan
    == 21:44:18 make check-floorplan: passed (0 min)
    == 21:44:18 make check-landings
    == 21:45:02 make check-landings: passed (0 min)
    == 21:45:02 make clock-report
    == 21:46:37 make clock-report: passed (1 min)
    == 21:46:37 make scale-stage-report
    == 21:47:10 make scale-stage-report: passed (0 min)
    == 21:47:10 make flat-timing
    == 21:48:30 make eco-top: passed (12 min)
    == 21:48:30 make eco-xor
    == 21:59:12 make flat-timing: passed (12 min)
    == 22:00:22 make eco-xor: passed (11 min)
    == 22:00:22 make eco-untouched
    == 22:00:26 make eco-untouched: passed (0 min)
    == 22:00:26 make signoff-run LEVEL_CONFIG=smu_top_b
    == 22:06:00 make signoff-run LEVEL_CONFIG=smu_top: passed (30 min)
    == 22:33:08 make signoff-run LEVEL_CONFIG=smu_top_b: passed (32 min)
    == signoff: every step passed

The engine's databases came out byte for byte as in the release run at
``8f5ebd7``, by the hash that the flow prints of each stage's database:

.. list-table::
   :header-rows: 1

   * - stage
     - release run
     - rebuild
   * - 2_1_floorplan
     - ``3fac1649f618112f24bc``
     - ``3fac1649f618112f24bc``
   * - 3_3_place_gp
     - ``46fd6d69034f2c864842``
     - ``46fd6d69034f2c864842``
   * - 3_5_place_dp
     - ``4a4fc4457981a60a57fb``
     - ``4a4fc4457981a60a57fb``
   * - 4_1_cts
     - ``959e242bbeb22725e9ea``
     - ``959e242bbeb22725e9ea``

The sign-off figures of all four levels are those of the release run, line
for line::

    smu_engine   SIGNOFF PASS  setup_slack_ns=0.027019 hold_slack_ns=0.008025 power_mw=64.908 wire_length_um=1.6208e+05
    smu_engine-b SIGNOFF PASS  (figures line equal to the release run's)
    smu_top      SIGNOFF PASS  setup_slack_ns=0.002483 hold_slack_ns=0.010442 power_mw=314.64 wire_length_um=3.2383e+05
    smu_top-b    SIGNOFF PASS  setup_slack_ns=0.002483 hold_slack_ns=0.010442 power_mw=314.65 wire_length_um=3.2531e+05

Flat timing read the release's figures (SS func setup +2.5 ps, hold
+4.5 ps), and ``make eco-xor`` was empty at both levels.

The scripts changed after ``99bc360`` add the grade's reports
(``make flag-hook-report``, the scale-stage report timed by the period) and
the land stage's clock-leaf step (``flow/common/leaf_slew.tcl``), which
writes nothing where no register clock pin reads over 57 ps at TT. On this
rebuild's databases before their land stages it read 45.4 ps (engine) and
52.6 ps (top) and wrote nothing. So the released levels' flow acts as in
this run, but the rebuild and the grade's runs were not made at one commit,
and a ``make signoff`` of both grades in one piece was not run.
