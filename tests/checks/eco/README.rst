Bad input of the ECO share check
================================

``scripts/check_eco_share.py`` reads the figures of sign-off's frozen and
placement checks from a ``report.json`` and fails when revision B adds or
moves more than 3% of the base's cells. The two reports here are cut down to
those figures, and ``make check-eco-bad-inputs`` runs the check on both.

.. list-table::
   :header-rows: 1

   * - Input
     - Cells added and moved
     - Base cells
     - Expected result
   * - ``within/report.json``
     - 72 and 132
     - 31,656
     - PASS, 0.64%
   * - ``over/report.json``
     - 540 and 480
     - 31,480
     - FAIL, 3.24%
