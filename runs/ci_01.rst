CI schedule
===========

``make ci`` ran its checks one after another, and the last CI runs took 1,349 s and
1,260 s against the 20-minute aim. The tile's and the top's flows through placement
are on the critical path, since the top is synthesized and placed on views of the placed
tile. The function runs, the model tests, the four-state check and the ECO guard's
comparison need no flow, and now run beside it (``mk/ci.mk``).

Schedule
--------

``make ci`` runs each check in a make of its own, four at a time, with its output in
``build/ci/logs``. Besides the order of the levels, the top's flow waits for
``function-top``, and ``function-tile`` for ``function-eco``. This holds CI to 15 threads
at the flows' release settings (``TILE_CORES`` 6, ``TOP_CORES`` 8):

=============  ================================================  =======
phase          jobs (threads)                                    threads
=============  ================================================  =======
tile's flow    ``tile-place`` (6), ``function-top`` (4),         15
               ``function-eco`` then ``function-tile`` (4),
               one short simulation (1)
top's flow     ``top-place`` (8), one function run (4),          15
               ``early-tile`` (2), ``tile-floorplan-check`` (1)
top's checks   ``early-top`` (8), ``top-floorplan-check`` (1)    9
=============  ================================================  =======

``function-eco`` also waits for ``model-test``, because ``eco-source`` copies ``model/``
while the model's tests may be writing bytecode there. The early checks run only in CI.
They now name their cores (``-j 2`` at the tile, ``-j 8`` at the top), as ``signoff``
takes every core of the machine by default and runs up to eight timing sessions. Both
checks give the same items and figures as in the serial run below (sdc 20 and 23 items,
9,498 and 19,064 timed endpoints).

The four sessions that write the tile's views for the top (``mk/top.mk``) are
independent and now run side by side, in release builds too. Their files match the serial
ones except for the folder named in each Liberty header.

Every make that evaluates a level's stages rewrites that level's hash files, so two
such makes at once could each see the other's half-written file and start a stage again.
The checks on a placed level are therefore run with ``-o`` on its ``place.done``, and only
the level's own job keys its stages. A check on a level that failed to place is skipped,
and ``make ci`` fails once all checks have ended if any failed, was skipped or left no
status.

Runs
----

Both runs were made on the shared 15-core machine, which was carrying other flows
(1-minute load 6 to 12 in the serial run, 7.5 to 21.9 with a mean of 14.0 in the parallel
one), so both are slower than an idle CI machine. The serial run made each CI target
alone with ``make`` in a clone of commit 3516099. Its early check of the top already had
``-j 8``. The parallel run was ``.ci/run`` in a fresh clone with this schedule, under an
empty ``HOME``.

==========================  ===========  ============
check                       serial, s    parallel, s
==========================  ===========  ============
``model-test``              3            4
``eco-guard-test``          1            1
``xcheck``                  4            5
``function-top``            260          394
``function-eco``            245          382
``function-tile``           33           31
``tile-place``              374          539
``early-tile``              25           47
``tile-floorplan-check``    2            1
``top-place``               507          464
the tile's views in it      97           31
``early-top``               33           38
``top-floorplan-check``     2            1
whole run                   1,488        1,044
==========================  ===========  ============

The parallel run passed all 12 checks with 3.6 threads on average (3,772 s of CPU time).
Its critical path was ``tile-place``, ``top-place`` and ``early-top`` (1,041 s), and the
top's flow started as the tile's placement ended. Load slowed the ORFS steps of the tile
by a factor of 1.47 and those of the top by 1.28 against the CI run of 1,349 s.

Expected time on an idle machine
--------------------------------

The ORFS steps of the CI run of 1,349 s took 357 s at the tile and 332 s at the top.
About 10 s at each level lie outside ORFS (the floorplan scripts and the stage keys), the
four view sessions take about 25 s, and the top's early check about 32 s. The critical
path is therefore about 367 + 25 + 344 + 32 = 768 s, or 12.8 minutes, with ``function-top``
(about 270 s) and ``function-eco`` with ``function-tile`` (about 250 s) inside the tile's
flow. This leaves about 7 minutes for later steps in the top's placement.

What was not done
-----------------

CI was not timed on an idle machine, so the 12.8 minutes are an estimate from the ORFS
step times of earlier CI runs. The thread counts in the table are the settings of each
job, and ORFS uses more than one thread only in a few steps (global placement averaged 2
to 3 cores). A further cut would need a change of what CI checks or of the stock flow.
The top could be built on views of the tile's floorplan and overlap the tile's placement
(about 220 s), but its placement would then repair timing against other tile arcs than
those of the placed tile. Each ORFS step reads the database and libraries again, and the
five short steps at each level take 10 to 15 s each, about 130 s over both levels.

Later runs
----------

The hand-off documents' check (``handoff-docs-test``) and the spare-cell check with its
planted faults (``spare-cells``, ``spare-cells-fault``, after ``top-place``) joined the
schedule afterwards. A clean-clone run of ``.ci/run`` with an empty ``HOME`` at commit
af085e9 failed ``spare-cells-fault``, since ODB refused to disconnect a pin of a
dont_touch spare in the planted copy. With that fixed, the run at commit 23541c7 passed
15 checks in 952 s, beside a sign-off run and an ECO round (``tile-place`` 495 s,
``function-top`` 361 s).
The same run at commit afd58bb, beside two working builds of the top (six threads
each), passed 15 checks in 1,055 s (``tile-place`` 520 s, ``top-place`` 499 s,
``function-top`` 352 s), within the 20 minutes; the stop's own CI on commit 86e6642 had
taken 836 s.
At commit 60bd4db, beside an ECO sign-off and a tile sign-off of a working build (four
threads each), the run passed 15 checks in 897 s; the stop's own CI on commit 19aee14
had taken 737 s.
At commit 78dcd3e, with the machine otherwise idle, it passed 15 checks in 818 s.
