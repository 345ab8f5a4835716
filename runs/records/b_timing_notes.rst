The B scripts' timing notes on extracted parasitics
===================================================

The B ECO scripts write timing notes on the paths they patch. On B-T16 the
notes gave the NaN flag's read path +361.0 ps at SS, while the flow's final
SPEF and sign-off gave -26.9 ps (``b_top_flag_path.rst``). The notes had timed
each net by its pins alone, 0.5 to 0.9 fF on the 100 um runs.

Cause
-----

``eco_extract`` extracts into the database but does not annotate the timer.
The flow's final report gets its parasitics by writing the SPEF and reading
it back, and the B scripts did not.

Fix
---

``eco/b_parasitics.tcl`` now writes and reads the SPEF for the notes at both
B levels (``c2f2e58``).

.. list-table:: Before and after, NaN flag read path at SS
   :header-rows: 1

   * - run
     - the ECO's notes
     - final SPEF or sign-off
   * - B-T16, notes without parasitics
     - +361.0 ps
     - -26.9 ps
   * - test with the guides, notes on the extracted SPEF
     - +15.8 ps
     - +15.8 ps

In release 1.1's one-piece run the notes read, at SS on their extracted
SPEF:

.. list-table::
   :header-rows: 1

   * - path
     - setup
     - hold (FF)
     - run
   * - requantizer scale stage with the B rule
     - +78.9 ps
     - 34.0 ps
     - B-E18
   * - NaN flag into its flop
     - +323.1 ps
     - 49.3 ps
     - B-E18
   * - ``spare_out``
     - +237.8 ps
     -
     - B-E18
   * - NaN flag from the engines to ``read_data``
     - +15.7 ps
     -
     - B-T17

What failed or went unchecked
-----------------------------

The B figures of earlier runs in ``runs/records/`` that come from the notes
before ``c2f2e58`` were timed without wire parasitics and are optimistic.
