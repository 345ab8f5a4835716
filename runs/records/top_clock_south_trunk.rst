Top clock tree: the south strip trunk (T14)
===========================================

T13 left three misses that came from the tree (``top_clock_east_strip.rst``):
hold -27.5 ps at FF on ``u_regs/sat_blocks``, whose leaves were clocked over
engine 0 through 210 um of wire, 113 ps of clock slew at TT on
``u_p2_ctrl/shared_blocks[11]``, hung on a BUFx8 62 um away, and setup
-14.6 ps at SS from ``u_drain/count[0]``, where the flow's repairs had no
setup margin.

Cause
-----

The register block's ``clk`` leaves in the south strip were clocked over
engine 0 from the channel above it, through 210 um of wire that read 109 ps
at FF. The tree builder had hung a few registers straight on a branch above
the leaves, more than 15 um from their driver. The flow's repairs had no
setup margin over the sign-off extraction.

Fix
---

T14 adds a repeated trunk for the register block's ``clk`` leaves, from the
root down the west strip and along the south strip, and a leaf of their own
for three registers that hung on branches above the leaves. The flow's setup
margin is now 20 ps and its slew margin 40%.

The trunk is cut into clusters of leaves at most 40 um wide, each on a padded
branch of its own, and a register more than 15 um from a driver above the
leaves gets a leaf buffer beside it (floorplan document, section Clock of
the top).

.. list-table:: Top at sign-off, whole runs
   :header-rows: 1

   * - figure
     - T12
     - T14
   * - setup at SS
     - -40.3 ps (102 endpoints)
     - -4.8 ps (1 endpoint)
   * - hold at FF
     - -9.3 ps (16 endpoints)
     - -4.7 ps (2 endpoints)
   * - port-register skew at SS
     - 70.3 ps
     - 16.5 ps
   * - clock slew at TT
     - pass
     - 51.7 ps
   * - register skew at SS (``make clock-report``)
     - 184.6 ps
     - 55.2 ps
   * - worst slew at SS
     - 408 ps (``u_shared``)
     - 175 ps at ``u_engine3/gb_data[48]`` (limit 150)
   * - hold buffers at global routing
     - 419
     - 1,350

What failed or went unchecked
-----------------------------

A first try put the register port's ``reg_clk`` leaves on the ``clk`` trunk as
well, which the global route's setup repair showed at once (-1.7 ns on
``reg_rdata``). The leaves are now taken only where their root is the ``clk``
port. With a 40% slew margin at global routing, ``repair_design`` stopped
FastRoute with GRT-0228 (an edge usage of 65535), so the global route's
repairs keep 20%, and the stages before it use 40%.

T14 still failed its sign-off run on setup, hold and the slew at the
engines' inputs. Those misses went to a fix stage on the routed database
(``top_fix_stage.rst``).
