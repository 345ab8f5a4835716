Engine IR drop at the register file
===================================

Run E9's sign-off read 2.65% (VDD) and 1.81% (VSS) of static drop against
the engine's 1.0% share, both at the register file::

    drop/VDD  2.6523 % (at most 1), 18.6 mV at u_scales/u_macro (89.1, 15.024)
    drop/VSS  1.812 % (at most 1), 12.7 mV at u_scales/u_macro (89.1, 15.024)

The floorplan document had estimated 0.33% for the densest area of a bank.

Diagnosis
---------

The solver loads a macro at the centre of its supply pins, and the register
file's pins are 18 M4 stripes of 0.096 um across its 8.36 um width. The
largest currents in sign-off's current file (``ir/VDD.current.csv``) were all
on one M5 strap at x = 87.97 um and its vias::

    M5,87.9720,12.7200,M6,87.8000,12.7770,3.478e-03
    M5,87.9720,23.4720,M6,87.8000,23.5770,3.458e-03
    M4,87.9720,1.9680,M4,89.1000,1.9680,1.436e-03

With the core's straps at a 5.4 um pitch only one VDD strap crossed the
macro, so it carried the whole 17 mA (12 mW in sign-off's power, not the
6 mW the plan assumed), and each M4 stripe carried its share 1.13 um
sideways to the macro's centre. The keep-clear ring and the M4 pins were not
the cause.

Fix and result
--------------

The register file has a grid of its own in ``flow/smu_engine/pdn.tcl``: M5
straps at 1.08 um over the macro, four of each net, with vias to its M4
stripes and to the M6 straps. pdngen cuts the core's M5 straps where the
macro's grid stands.

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst point
   * - E9
     - 2.65%
     - 1.81%
     - register file
   * - E11
     - 0.63%
     - 0.67%
     - register file (VDD), a clock buffer (VSS)

The engine's share is met. The total through both levels is taken by
``scripts/ir_total.py``, which adds the top's figure at the engine's pins to
the engine's own (see the README).
