=============================================
R27 Release 1.6 run, stopped out of memory
=============================================

R27 was the first release run of Release 1.6: the whole ``make signoff`` of commit ``f34b8ec``
in a fresh clone beside the locked limits, with an empty build folder and ``--release`` passed
to the sign-off command. It decided the change of commit ``5d5b2e4``, and gave no verdict.

make rebuilt every database in 26 minutes and started the three sign-off runs side by side, five
threads each, as ``make signoff`` did then. Four and a half minutes later the machine's memory
(48 GB) was full, and the kernel stopped the sign-off run of ``dsc_engine_compact``::

    Out of memory: Killed process 6922 (python3) total-vm:9869616kB, anon-rss:5766052kB, file-rss:2760kB, shmem-rss:0kB, UID:0 pgtables:12236kB oom_score_adj:0

By then that run had passed ``lock``, ``placement``, ``size``, ``design``, ``structure``,
``grid`` and ``crossings``, and the two ECO 2 runs were at their timing and layout checks. The
run was stopped by hand once the loss was seen, since a release run that has lost one sign-off
can give no SIGNOFF PASS for it. CI ran on commit ``f34b8ec`` meanwhile, in a fresh clone with
an empty HOME, and passed its 15 steps in 471 s.

Memory
======

The project's sampling of used memory every 20 s, which ran through runs R26 and R27:

=======================================  ==========================  ==========================
Figure                                   R26 (``--record``)          R27 (``--release``)
=======================================  ==========================  ==========================
Sign-off runs at once, threads each      3, 5                        3, 5
Highest sample of used memory            39.3 GB                     45.7 GB, then the kill
Largest processes, read with ps          three sign-off processes    just after the kill: a
                                         (4.9 to 7.6 GB each) and    routing tile of the
                                         timing sessions of about    derivative's run (6.3 GB,
                                         2 GB each                   4 threads), the two other
                                                                     sign-off processes (4.8
                                                                     and 5.1 GB) and timing
                                                                     sessions of about 2.2 GB
                                                                     each
=======================================  ==========================  ==========================

Each sign-off process holds 5 to 8 GB of its own while its tools run, and each of its threads
can hold a timing session of about 2 GB, so by that count three runs of five threads can reach
about 50 GB when their timing and routing checks overlap; R26's did not overlap as closely. Two runs at six
threads, as in run R24, need about 30 GB. Commit ``5d5b2e4`` therefore runs at most two sign-offs
at a time, six threads each, and starts the third when one of the first two ends. The samples
are not committed.

Not covered
===========

Every check that R27 did not reach. Run R28 repeats the release run with the change.
