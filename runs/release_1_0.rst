Release 1.0
===========

Release 1.0 is commit 08127f8. Both revisions were built from a clean clone
of that commit into an empty build folder, signed off on their own
configurations, and then signed off again with ``--release``. Every step ran
on 8 threads. The databases came out byte-identical to runs 13 and 17, so the
figures in the README stand for the release.

How it was built
----------------

``make signoff THREADS=8`` started at 22:36 UTC on 2026-12-22 in the clone,
with ``build`` a link to an empty folder. It rebuilt the base through the GDS
in 85 minutes, ran ``signoff run signoff/ruian_scb.toml``, which gave SIGNOFF
PASS, then the base's own checks, and built the ECO revision in 32 minutes.
Its ECO sign-off run passed every check up to the goals, and was then killed
during the fault runs at 01:56 UTC, because memory ran out: the ``--release``
run of the ECO revision (below) was running its faults at the same time, and
the kernel stopped one process of 10 GB. ::

  PASS  goals        5 of 5 items passed, 0 s
  make: *** [flow/backend.mk:83: signoff-eco] Killed

``make signoff THREADS=8`` was then run again in the same clone and build
folder, with nothing else running, from 02:08 UTC. Every stage of the base
found its inputs unchanged and kept its database. The base's sign-off run
gave SIGNOFF PASS again (30 checks, record 17 of 17) and its own checks
passed. The ECO revision's first round then ran again for 1,083 s, because
it reads the base sign-off run's SPEF, whose header carries the date of the
run. It gave the same database, so the later rounds, finish and GDS were
kept. The ECO revision's sign-off run gave SIGNOFF PASS (32 checks, faults
and goals included), its own checks passed, and the command ended at 04:23
UTC. Both revisions have thus passed sign-off on their own configurations
within this one ``make signoff``, on top of the first command's rebuild.

Stage times of the first command, in seconds:

=================== ======= =================== =======
base stage          seconds ECO revision stage  seconds
=================== ======= =================== =======
synthesis           36      round 1             1,186
global placement    66      round 2             300
repair              474     round 3             351
clock tree, repair  137     finish              165
global route        454     GDS                 15
detailed route      2,373
ECO rounds 1 and 2  1,178
finish and GDS      126
=================== ======= =================== =======

The ECO rounds ran slower than in run 17 because the base's ``--release``
run shared the machine with them.

Sign-off
--------

========================= =============================== ===============================
run                       base (``ruian_scb.toml``)       ECO (``ruian_scb_eco.toml``)
========================= =============================== ===============================
``make signoff``          PASS, 30 checks; record         PASS in the second command,
                          17 of 17 within 2%, in both     32 checks; the first was
                          commands                        killed in its faults
``--release``             PASS, 30 checks; lock 2 of 2,   PASS, 32 checks; faults 2 of
                          record 17 of 17                 2, goals 5 of 5, record 18 of
                                                          18
setup at ss, func         +0.012 ns                       +0.036 ns
hold at ff                +0.060 ns (40 ps)               +0.040 ns (60 ps)
power at tt               206.91 mW                       207.21 mW
========================= =============================== ===============================

The ``--release`` runs were ``signoff run signoff/ruian_scb.toml --release
--out build/signoff_release_base`` (from 00:37 to 01:10 UTC) and ``signoff
run signoff/ruian_scb_eco.toml --release --out build/signoff_release_eco``
(from 01:19 to 02:08 UTC), in the clone. ``signoff/pending`` was empty. Their
summaries, as printed, are in ``release_1_0_signoff.txt``.

Own checks
----------

In the first command, and again in the second, the base's own checks
passed: ``make check-views REVISION=base`` (803 pins and 927 shapes agree
between LEF and GDS, 32 timing figures at each corner within 0.005 ns for
setup and hold and 0.010 ns for clock-to-output), ``make scan-shift`` (all
eight chains), ``make x-check`` (49,152 output samples, none unknown), ``make
clock-report`` and ``make eco-report`` (439 nets over 0.8 ns, as in run 13).
In the second command the ECO revision's own checks passed as well: ``make
check-views REVISION=eco`` (803 pins and 927 shapes, 32 figures at each
corner within the same tolerances), ``make scan-shift`` on the ECO netlist
(all eight chains), ``make clock-report``, ``make eco-report`` (no net
flagged) and ``make eco-compare`` (macros and power grid unchanged, 571 of
2,237 instances touched, hold buffers 0.36% of cell area).

Same databases as runs 13 and 17
--------------------------------

The final database, netlist and DEF of the base, and the final database of
the ECO revision, are byte-identical to those of runs 13 and 17 (``cmp``).
The global route stage's database differs in 37,212 bytes at a fixed stride
while its log and the detailed route database that follows are identical, so
those bytes do not reach the layout. The SPEF differs in its header date.

Not part of the release
-----------------------

``make test`` (the CI run) and ``make survivor-proof`` are not part of
``make signoff``. CI passed on a clone of commit e2851ff in 492 s, and the
proof (commit c28344b) passed in 10 s. Neither changes a file that the flow
reads.
