The removed cell of release 1.0's B engine
==========================================

``frozen`` counted ``cells_removed`` 1 in release 1.0's B engine, although the
ECO removes no cell.

What the check reported
-----------------------

A clone checked out at ``v1.0`` (``3c3f103``), with an empty build folder,
ran ``make engine`` and ``make eco-engine`` on 8 threads, and
``signoff run signoff/smu_engine_b.toml --only frozen -v`` (signoff 1.6d) on
the result. It gives what release 1.0 gave: ``frozen`` open on layer/M1 with
91 changes, the same first five items (``_005_`` at 3.753 60.093, ``_173_`` at
1.809 60.057, ``_176_`` at 2.349 51.417, ``_177_`` at 3.645 59.823, ``_179_``
at 3.645 56.817), every other item passing, and ``cells_removed`` 1. The
check names no removed cell, even with ``-v``.

Cause
-----

The check's start and final cell lists (``frozen/start.txt`` and
``final.txt`` of the run's folder) hold 80,010 instances each. 373 names
differ only in the escaped separator of clock-tree buffers
(``clkbuf_0_u_p2_datapath\/u_requant\/clk_scale`` in the start,
``clkbuf_0_u_p2_datapath/u_requant/clk_scale`` in the final). Read alike,
the two lists hold the same names with the same masters, places and
orientations, so no clock-tree cell was removed, and a count of the escaped
names would be 373, not 1. The netlists that the check writes (``start.v``,
``final.v``) hold the same instances with the same masters.

Leaving out fill and decap cells, one instance has pins connected in the
start and none in the final: ``_404__5``, the TIELOx1 whose output drove the
port ``spare_out`` in the base. The B ECO gave ``spare_out`` the spare
buffer's net and left the tie cell in place with no net.

Fix
---

Release 1.1 keeps that tie cell on a net of its own (``spare_out_tie``, with
its V1 via on a stub).

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - ``cells_removed``
   * - release 1.0's B engine (built again from ``v1.0``)
     - 1
   * - B-E17
     - 0
   * - B-E18
     - 0

What failed or went unchecked
-----------------------------

When B-E17 first counted 0, the tie cell was the likely cause but not shown.
``_404__5`` is still only the one candidate found: the check does not print
the cell it counts, so this is not shown from its output.
