Releases
========

A release is named by the commit whose design, constraints and flow its
release run was built from. Commits after it that add only the run's
records and figures belong to the same release. Each release commit
rebuilds its results with ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Records completed at
     - Verdict
   * - 1.0
     - ``cc1669b``
     - release-1 (``release.rst``), no locked files beside the checkout,
       so ``lock`` was not compared
     - ``5e4cc10``
     - SIGNOFF PASS at both levels, 13 of 13 steps
   * - 1.1
     - ``2000693``
     - release-3 (``release_1_1.rst``), with the locked files beside the
       checkout; release-2 at ``0d482c1`` had failed its hand-off step
     - the commit that adds this row
     - SIGNOFF PASS at both levels with ``lock`` compared, 14 of 14 steps;
       the top's own-cell power goal open in ``signoff/pending``
