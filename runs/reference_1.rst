Sign-off of release 1.0.1 with a longer time-out
================================================

Release 1.0.1 (commit cd76692) passed its release run, release-2, with the
timing audit of ``func`` at SS done in 43 minutes. A repeat on a clean
checkout of commit 512532a, beside the project, ended SIGNOFF FAIL after
2 h 48 min with the same layout and figures, because that audit had not
finished within sign-off's default time-out:

.. code-block:: text

   openroad had not finished after 60 minutes (patience = 3 triples every time-out)

It had reached 387 ports at that point, and the audit of ``shift`` 545.
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` failed with it, and
``record`` missed the four figures that the audit gives. The release
therefore passed or failed with the machine's load.

Fix
---

Commit 1f6ebb9 sets ``patience = 4`` in ``signoff/vfe.toml``, which
multiplies every tool's time-out by four (240 minutes for the audit).
Timed at its rate up to the time-out, the slow repeat would have needed
about 87 minutes for the whole audit, and the slowest passing run 53
minutes, so the audit has at least twice the time of the slowest run
seen. ``make signoff-times`` (``scripts/signoff_times.py``) lists each
tool's time, from its command line to the end of its log, and each check's
time, so that later runs can be held to the same rule.

Run reference-1
---------------

``make signoff RELEASE=1 SIGNOFF_JOBS=8`` ran on a clean checkout of commit
1f6ebb9 in a folder beside the project, so that the lock was compared, with
release 1.0.1's layout (its ring ECO). The first attempt built the layout,
passed the project's own checks and 24 of sign-off's checks, and was then
stopped by the kernel for want of memory after 1 h 22 min, when a second
sign-off run was started beside it by mistake in another checkout. The
second attempt ran in the same checkout and reused the layout that the
first had built, since its stages are stamped by content. Its sign-off run
took 1 h 32 min and printed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       24 of 24 items passed, 365 s
  PASS  routing      6 of 6 items passed, 4985 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vfe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equals release-2's (setup +14.502 ps, hold +8.09 ps,
54.134 mW, 1.742 points a cycle), and the power check's per-instance table
came out byte for byte as release-2's, so run power-table-1 reads this run.

================================ =========== ===========
Tool (minutes)                   release-2   reference-1
================================ =========== ===========
Timing audit, ``func`` at SS     42.7        40.3
Timing audit, ``shift`` at SS    40.1        36.6
Activity build of the workload   28.2        8.1
Flat timing, ``func`` at FF      23.4        11.9
Slowest DRC window               17.4        17.2
Routing check, finished at       92.5        83.1
================================ =========== ===========

In reference-1 the longest tools after the audits were the testbench's
``test=golden`` run (23.2 minutes), flat timing of ``shift`` at TT (22.5)
and the slowest DRC window (17.2). The slow repeat's audit is known only to
have passed 60 minutes. The defaults of the other tools' time-outs were
not read, so only the audit's margin is shown here.
