Release runs of 1.4 (release-7 and release-6)
=============================================

Release-7
---------

``make signoff`` from a clean clone of commit ``a7641d2`` with an empty
build folder and an empty ``HOME``, on 15 cores, with the locked limits,
bench and vectors beside the checkout. The commit is release-6's
``4991883`` with release-6's records and one setting: ``make signoff``
runs the four top sign-off runs one at a time (``SIGNOFF_TOP_JOBS = 1``).
It took 235.2 minutes (14,109 s). CI runs ci-par-1 to ci-par-3 (below)
shared the machine during the builds, the tile runs and the first top run
(02:10 to 03:01); the other three top runs and the own checks ran alone.
Memory peaked at 42.3 GB with a CI run beside the first top run, and at
29.2 GB once the top runs were alone. After the run, in the same checkout,
the final metal-only files of release 1.3 were summed.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS     154 s
    build-top              PASS     298 s
    build-eco              PASS     205 s
    build-metal            PASS     153 s
    build-tile-1100        PASS     247 s
    build-top-1100         PASS     347 s
    signoff-tile           PASS     664 s
    signoff-tile-1100      PASS     641 s
    signoff-top            PASS    2498 s
    signoff-eco            PASS    2745 s
    signoff-metal          PASS    2747 s
    signoff-top-1100       FAIL    2782 s
    eco-equivalence        PASS       5 s
    eco-frozen             PASS       0 s
    reserved-tracks-tile   PASS       2 s
    reserved-tracks-top    PASS       6 s
    power-groups           PASS       1 s
    flat-timing            PASS      90 s
    targets                PASS       4 s
    scan-tile              PASS       6 s
    scan-top               PASS      15 s
    resetx-tile            PASS       6 s
    resetx-top             PASS      10 s
    handoff                PASS     116 s
    eco-abstract           PASS       1 s
    reserved-tracks-tile-1100 PASS       2 s
    reserved-tracks-top-1100 PASS       8 s
    power-groups-1100      PASS       1 s
    flat-timing-1100       PASS      90 s
    targets-1100           PASS       5 s
    scan-tile-1100         PASS       7 s
    scan-top-1100          PASS      14 s
    resetx-tile-1100       PASS       6 s
    resetx-top-1100        PASS       9 s
    handoff-1100           PASS     224 s
    abstract-1100          PASS       0 s
    signoff: 35 passed, 1 failed

Sign-off verdicts::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pam4_mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pam4_mlsd_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS pam4_mlsd_metal: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pam4_mlsd_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, record

The one failed step is ``pam4_mlsd_1100``'s run, whose verdict is OPEN on
the locked testbench's ``hist`` run at 908 ps and the three checks that
need every run to pass, as in release-6 (design review R59,
``signoff/pending``). Every figure that ``--record`` wrote to
``runs/signoff.csv`` equals the committed one (the file came out
unchanged): release-6's for the other four, and release-5's for
``pam4_mlsd`` and ``pam4_mlsd_eco``, which release-6 lost to memory:
setup +71.4 and +41.4 ps at SS, hold +10.6 and +10.6 ps at FF, 155.79 and
155.18 mW. The logs of all 24 own-check steps equal release-6's but for
times and time stamps, on both grades, and release 1.3's final metal-only
files came out byte for byte again::

    fd9140699e8b12035735a31c31ff47c23ba504c862039a83c5242befdc48c10c  metal/6_final.def
    a5ca0fb04a4a1a2fc09bd75597a3d252ad74dc26b718cae9b46db26cfeb9d282  metal/6_final.odb
    f120e476c221ffd22e07fff8a81a72af9c3d9f26be91dfbd7933044761575745  metal/6_final.v
    110e4d4cadd500a8207d80039b79c601aa82584dbc61e241b7736bf132e9c266  metal/6_final.spef

Release-6
---------

``make signoff`` from a clean clone of commit ``4991883`` with an empty
build folder and an empty ``HOME``, on 15 cores, with the locked limits,
bench and vectors beside the checkout. It took 197.7 minutes (11,859 s). It built the 1.0 GHz tile, release
1.1's top, release 1.2's ECO and release 1.3's metal-only ECO, then the
1.1 GHz grade's tile and top from their sources to GDS, ran the sign-off
command on all six with ``--record`` (the two tiles first, then the four
tops two at a time), and then the project's own checks on the 1.3 top and
on the grade's top. A CI run of the same commit shared the machine for the
run's first 50 minutes and was stopped once its function checks had passed.
After the run, in the same checkout, ``make GRADE=1100 crosstalk``,
``clock-spacing``, ``targets-bad-inputs``, ``worst-paths`` and
``pictures-grade`` ran.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS    167 s
    build-top              PASS    261 s
    build-eco              PASS    190 s
    build-metal            PASS    114 s
    build-tile-1100        PASS    193 s
    build-top-1100         PASS    317 s
    signoff-tile           PASS    503 s
    signoff-tile-1100      PASS    403 s
    signoff-eco            FAIL    443 s
    signoff-top            FAIL   4770 s
    signoff-metal          PASS   5990 s
    signoff-top-1100       FAIL   4037 s
    eco-equivalence        PASS      5 s
    eco-frozen             PASS      1 s
    reserved-tracks-tile   PASS      3 s
    reserved-tracks-top    PASS      7 s
    power-groups           PASS      1 s
    flat-timing            PASS    109 s
    targets                PASS      6 s
    scan-tile              PASS      7 s
    scan-top               PASS     18 s
    resetx-tile            PASS      7 s
    resetx-top             PASS     13 s
    handoff                PASS    197 s
    eco-abstract           PASS      1 s
    reserved-tracks-tile-1100 PASS      3 s
    reserved-tracks-top-1100 PASS      9 s
    power-groups-1100      PASS      2 s
    flat-timing-1100       PASS    162 s
    targets-1100           PASS      6 s
    scan-tile-1100         PASS      9 s
    scan-top-1100          PASS     21 s
    resetx-tile-1100       PASS      7 s
    resetx-top-1100        PASS     12 s
    handoff-1100           PASS    295 s
    abstract-1100          PASS      1 s
    signoff: 33 passed, 3 failed

Sign-off verdicts::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pam4_mlsd (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record
    (pam4_mlsd_eco: the run was killed, no verdict)
    SIGNOFF PASS pam4_mlsd_metal: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pam4_mlsd_1100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, record

Out of memory (release-6)
-------------------------

The first pair of top runs, ``pam4_mlsd`` and ``pam4_mlsd_eco``, ran
beside the CI run, and the machine's 47 GB ran out twice in six minutes.
The kernel killed the Python process of ``pam4_mlsd_eco``'s run, 443 s in,
which ended it without a verdict, and a 7.3 GB place-and-route session of
``pam4_mlsd``'s routing check, which failed that check alone::

    Out of memory: Killed process 22148 (python3) total-vm:12228204kB, anon-rss:7977580kB
    Out of memory: Killed process 25648 (openroad.bin) total-vm:7795484kB, anon-rss:7353772kB
    ERROR routing      5 of 6 items passed, 1157 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 71 STEP 2428 ;; see build/signoff/pam4_mlsd/routing/tile17-1.log

The CI run was stopped at once; the later pairs ran alone and peaked at
43 GB. Neither killed run was repeated that day; release-7 ran both. Both tops' final
files are byte for byte those of release-5, whose runs of both passed, and
``pam4_mlsd``'s other 28 checks gave release-5's figures (setup +71.4 ps,
hold +10.6 ps, 155.79 mW). ``make signoff`` now runs the tops one at a
time (``SIGNOFF_TOP_JOBS``), as release-7 did.

Release 1.3 rebuilt
-------------------

The run built release 1.3's final metal-only files byte for byte, against
the sums in ``runs/release_1_3.rst``::

    fd9140699e8b12035735a31c31ff47c23ba504c862039a83c5242befdc48c10c  metal/6_final.def
    a5ca0fb04a4a1a2fc09bd75597a3d252ad74dc26b718cae9b46db26cfeb9d282  metal/6_final.odb
    f120e476c221ffd22e07fff8a81a72af9c3d9f26be91dfbd7933044761575745  metal/6_final.v
    110e4d4cadd500a8207d80039b79c601aa82584dbc61e241b7736bf132e9c266  metal/6_final.spef

``pam4_mlsd_metal`` passed with release-5's figures: setup +32.9 ps at SS,
hold +8.5 ps at FF, 155.13 mW. The tile's run gave release-5's figures too.
The grade's tile and top came out byte for byte equal to the working
build's grade-tile-3 and grade-top-3.

The speed grade
---------------

``mlsd_tile_1100`` passed every check: setup +30.0 ps at SS, hold +10.8 ps
at FF, 14.43 mW against the goal of 15.0 mW, IR drop 0.30% on VDD and
0.27% on VSS. ``pam4_mlsd_1100`` passed 26 checks, among them timing in
both modes (setup +60.9 ps, hold +9.2 ps), the electrical limits with the
``scan_mode`` net's buffer in place, equivalence, crossings, LVS, DRC on
its sampled windows, IR drop (1.39% and 1.51%), its goals (174.24 mW
against 180) and both faults of ``ERASED_COUNT``. Its bench passed 15 of
16 runs at 908 ps, with the workload's 32 symbols a cycle, latency 26 and
exit 7; the ``hist`` run fails at the first aimed HIST0 read for the
testbench's fixed 8-cycle fetch (R59), and coverage, mutants and the two
netlists' ``hist`` runs, which need every run to pass, stand open on the
same row of ``signoff/pending``.

The grade's own checks all passed::

    flat timing: setup +29.1 ps at SS, hold +9.1 ps at FF, both modes (targets +10 and +5 ps)
    power groups: tiles 115.46, SRAMs by Liberty 33.46, SRAMs as planned 12.65, top's own cells 12.68 mW (at most 13.06)
    targets: tile outline kept, 54.19% at the floorplan and 59.6% routed; channels 6.112 um; SLVT tile 7.6%, top 4.8%, whole 7.3%
    reserved tracks: 0 of 19,599 top M6 shapes over the tiles off a free track
    scan shift: every chain of both levels; four-state reset: no control output unknown
    hand-off: 3,172 of 3,172 port checks in each mode, worst 1.25 ps at scan_in[5] (input hold, FF); scan outputs at most 1.22 ps
    abstract against 1.1: 838 pins and the outline of pam4_mlsd compared, 0 differences

Crosstalk on the grade
----------------------

``make GRADE=1100 crosstalk`` on the grade's top and tile, with the
sign-off's parasitics (``build/crosstalk_1100/bound/summary.txt``)::

    mode   corner judged       setup        hold  tile setup   tile hold   top setup    top hold  setup ends   hold ends
    func   FF     hold         161.5       -26.2       262.2         3.6       161.5       -26.2           0        1773
    func   SS     setup       -115.1       -34.3      -115.1        15.5       -70.8       -34.3         196         324
    shift  FF     hold         820.9       -26.2      5332.2         3.6       820.9       -26.2           0        1827
    shift  SS     setup        737.3       -34.3      4944.5        15.5       737.3       -34.3           0         514

Release 1.3's top read -45.4 ps of setup at SS and -31.2 ps of hold at FF
on 776 endpoints (release-5). The grade's hold misses sit on the top's own
register paths, the worst from ``u_input`` into ``u_feeder``, and its
setup misses on the paths into the tiles and inside the burst tracker.

The glitch estimate judges 1,080 nets of the grade's top and 503 of its
tile. 21 of the top's are over their margin (17 clock-gate enables, 9 mode
constants, 1 SRAM enable, no clock net) and 16 of the tile's (16
clock-gate enables, 2 constants), against 26 and 17 on release 1.3's top
and tile (release-5), four of them clock nets then::

    glitch: FAIL: 21 nets over threshold (clock 0, reset 0, set 0, enable 17, static 9, sync 0, sram 1)
    glitch: FAIL: 16 nets over threshold (clock 0, reset 0, set 0, enable 16, static 2, sync 0, sram 0)

The analysis took 20.9 minutes, the noise margins 15.6 of them.

CI side by side
---------------

The test command ran its parts one after another and took 1,906 s at
commit ``83b327b``; the top's mutants alone take about 12 minutes
(``signoff run signoff/pam4_mlsd.toml --only mutants``: 703 s on the
working build, beside release-7's builds). ``make ci`` now runs seven parts
four at a time, longest first, each with a folder of its own. Each run
below is ``.ci/run`` on a clean clone with an empty ``HOME``, while
release-7 ran on the same machine (its builds, tile runs and first top run)::

    run        commit    parts                                          result
    ci-par-1   7370965   six, the layout part's stages under the jobs     FAIL, stopped: the top's floorplan stage
                                                                            copied a database that a stage beside it
                                                                            had not yet written
    ci-par-2   875b421   six, the layout part's stages one at a time      passed, make ci 1,090 s (18.3 min in all)
    ci-par-3   ad737a9   seven, with the grade's tile through placement   passed, make ci 1,043 s (17.5 min in all)
                         and its early sign-off

In ci-par-1 the layout flow's own make took the jobs of the test command
and ran the floorplan's stage goals side by side; the layout part now runs
its flow with ``-j1``.
