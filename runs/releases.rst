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
