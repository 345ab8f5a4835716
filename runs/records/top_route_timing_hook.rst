Top route: a timing hook that dropped the router's patches (T13)
================================================================

T13's sign-off run failed its routing and LVS checks on thousands of
minimum-area and corner-spacing violations, and on three M2 shapes missing
from the GDS. It was stopped before its end.

Cause
-----

A hook after detailed routing extracted parasitics for a timing report. The
extraction re-encoded every wire before the database was written, and the
router's patches were lost. The B stepping's ECO had had the same fault.

Fix
---

The hook was removed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - T13
     - T14
   * - routing and LVS at sign-off
     - fail, thousands of minimum-area and corner-spacing violations, three
       M2 shapes missing from the GDS
     - pass (the verdict failed on slack and electrical only)
   * - DRC violations of the sign-off deck
     - not run to the end
     - 0

What failed or went unchecked
-----------------------------

T13's sign-off run did not reach its end, so T13 has no sign-off figures.
Its timing figures come from the hook's own extraction
(``top_clock_east_strip.rst``).
