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
     - ``e27de93``
     - SIGNOFF PASS at both levels with ``lock`` compared, 14 of 14 steps;
       the top's own-cell power goal open in ``signoff/pending``
   * - 1.2
     - ``da9cec7``
     - release-4 (``release_1_2.rst``), with the locked files beside the
       checkout; the ECO top ``pam4_mlsd_eco`` built on release 1.1's
       routed top
     - ``df8511b``
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd`` and ``pam4_mlsd_eco``
       with ``lock`` compared, 18 of 19 steps; the hand-off comparison
       missed its 2 ps by 0.01 ps at one port, open in ``signoff/pending``
       with the own-cell power goal of 1.1
   * - 1.3
     - ``5d04f20``
     - release-5 (``release_1_3.rst``), with the locked files beside the
       checkout; the metal-only top ``pam4_mlsd_metal`` built on release
       1.2's routed top
     - the commit that adds this row
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``pam4_mlsd_eco`` and
       ``pam4_mlsd_metal`` with ``lock`` compared, 21 of 21 steps; the
       crosstalk bound, the glitch estimate and the own-cell power goal
       of 1.1 open in ``signoff/pending``
   * - 1.4
     - ``a7641d2``
     - release-7 (``release_1_4.rst``), with the locked files beside the
       checkout; the 1.0 GHz grade as in 1.3, and the 1.1 GHz grade
       ``mlsd_tile_1100`` and ``pam4_mlsd_1100`` laid out at 908 ps; the
       commit is ``4991883``, whose run release-6 lost two top runs to
       memory, with the top runs one at a time
     - the commit that adds this row
     - not signed off: SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``,
       ``pam4_mlsd_eco``, ``pam4_mlsd_metal`` and ``mlsd_tile_1100`` with
       ``lock`` compared; ``pam4_mlsd_1100`` OPEN on the locked
       testbench's ``hist`` run at 908 ps; 35 of 36 steps, every own
       check passing
   * - 1.4.1
     - ``7329758``
     - release-9 (``release_1_4_1.rst``), with the locked files beside the
       checkout, alone on the machine; the top-level testbench times its
       aimed reads by the read crossing's rule, the design as in 1.4
     - the commit that adds this row
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``pam4_mlsd_eco``,
       ``pam4_mlsd_metal``, ``mlsd_tile_1100`` and ``pam4_mlsd_1100`` with
       ``lock`` compared, 41 of 41 steps; the crosstalk bound of both
       grades, the glitch estimate and the own-cell power goal of 1.1
       open in ``signoff/pending``
   * - 1.5
     - ``4a6c85f``
     - release-12 (``release_1_5.rst``), with the locked files beside the
       checkout; three repairs at the top's reset and commit crossings,
       the 1.0 GHz top laid out again from the repaired RTL in place of
       release 1.3's metal-only top, and the grade's top laid out again;
       release-10 of ``906b7d0`` was stopped on its missing vectors and
       release-11 of ``e978e1b`` failed ``power-groups-1100``
     - the commit that adds this row
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``mlsd_tile_1100`` and
       ``pam4_mlsd_1100`` with ``lock`` compared, 33 of 34 steps: the
       grade's top Liberty 2.14 ps optimistic at ``scan_in[5]``
       (``handoff-1100``); that, the crosstalk bound and glitch estimate
       of both grades and the own-cell power goal of 1.1 open in
       ``signoff/pending``
   * - 1.5.1
     - ``13174dd``
     - release-13 (``release_1_5_1.rst``), with the locked files beside the
       checkout; release 1.5 with the grade's port nets over the tiles
       routed again at double spacing in its scripted ECO stage
     - ``0e4532f``
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``mlsd_tile_1100`` and
       ``pam4_mlsd_1100`` with ``lock`` compared, 34 of 34 steps; the
       crosstalk bound and glitch estimate of both grades and the own-cell
       power goal of 1.1 open in ``signoff/pending``
   * - 1.5.2
     - ``e716a69``
     - release-14 (``release_1_5_2.rst``), with the locked files beside the
       checkout; release 1.5.1 with a crosstalk repair stage after each
       top's scripted ECO stage
     - ``dc9b785``
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``mlsd_tile_1100`` and
       ``pam4_mlsd_1100`` with ``lock`` compared, 34 of 34 steps; the
       crosstalk bound (-33.9 and -27.5 ps at 1.0 GHz, hold -22.8 ps at the
       grade) and glitch estimate of both grades and the own-cell power
       goal of 1.1 open in ``signoff/pending``
   * - 1.5.3
     - ``5e9f425``
     - release-15 (``release_1_5_3.rst``), with the locked files beside the
       checkout; release 1.5.2 with the top-level testbench's check of
       ``DSP_READY``'s timing and the fault it must catch, the layouts
       release-14's byte for byte
     - the commit that adds this row
     - SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``, ``mlsd_tile_1100`` and
       ``pam4_mlsd_1100`` with ``lock`` compared, 34 of 34 steps, faults 5
       of 5 at each top; the crosstalk bound and glitch estimate of both
       grades and the own-cell power goal of 1.1 open in
       ``signoff/pending``
