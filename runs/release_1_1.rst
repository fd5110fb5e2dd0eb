========================
Release run 1.1, 33c4e0d
========================

1. Run
======

A clone of commit 33c4e0d with an empty build/ folder ran ``make signoff``
and then ``make handoff`` on this machine's 15 cores. Every flow step ran
at 8 threads and every ``signoff`` run with 8 jobs, the two revisions side
by side in three make jobs. ``make signoff`` took 115 minutes (6,872 s)
and exited 0, and ``make handoff`` took 131 s. CI (``.ci/run``) passed on
the same commit in a fresh clone with an empty HOME: 11 steps passed, none
failed, in 888 s.

2. Summary
==========

The closing lines of ``make signoff``:

::

    Sign-off summary, commit 33c4e0d43714e02580b57b604cae31a73b164bfa, 115 min

    revision  step                 result     time  detail
    base      spur_chain           PASS     15 min  SIGNOFF PASS (spur_chain-base, exit 0)
    base      spur_canceller       PASS     21 min  SIGNOFF PASS (spur_canceller-base, exit 0)
    base      check_floorplan      PASS      0 min  check_floorplan: 0 failed
    base      check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    base      four_state           PASS      0 min  PASS four_state
    base      scan_shift           PASS      0 min  PASS scan_shift
    base      scan_shift_top       PASS      3 min  PASS scan_shift
    base      flat_timing          PASS      5 min  FLAT TIMING PASS
    base      clock_spread         PASS      6 min  CLOCK SPREAD PASS: flop means 7.2 ps apart, limit 17.0 ps
    base      vt_share_chain       PASS      0 min  PASS vt_share: 14.46% SLVT (3045 of 21054 cells), at most 35%
    base      vt_share_top         PASS      0 min  PASS vt_share: 7.75% SLVT (701 of 9046 cells), at most 35%
    base      spare_reach_chain    PASS      0 min  spare_reach: 0 failed
    base      spare_reach_top      PASS      0 min  spare_reach: 0 failed
    final     spur_chain           PASS     20 min  SIGNOFF PASS (spur_chain-final, exit 0)
    final     spur_canceller       PASS     26 min  SIGNOFF PASS (spur_canceller-final, exit 0)
    final     check_floorplan      PASS      0 min  check_floorplan: 0 failed
    final     check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    final     same_floorplan       PASS      0 min  same_floorplan: 0 failed
    final     four_state           PASS      0 min  PASS four_state
    final     scan_shift           PASS      0 min  PASS scan_shift
    final     scan_shift_top       PASS      4 min  PASS scan_shift
    final     flat_timing          PASS      7 min  FLAT TIMING PASS
    final     clock_spread         PASS      8 min  CLOCK SPREAD PASS: flop means 8.6 ps apart, limit 17.0 ps
    final     vt_share_chain       PASS      0 min  PASS vt_share: 13.23% SLVT (2960 of 22371 cells), at most 35%
    final     vt_share_top         PASS      0 min  PASS vt_share: 7.99% SLVT (730 of 9134 cells), at most 35%
    final     spare_reach_chain    PASS      0 min  spare_reach: 0 failed
    final     spare_reach_top      PASS      0 min  spare_reach: 0 failed

    signoff: 27 steps, 0 failed

3. Levels
=========

The table below gives the main figures of each level's ``signoff`` run.

=============================  ==============  ==============  ==============  ==============
Figure                         spur_chain      spur_canceller  spur_chain      spur_canceller
                               base            base            final           final
=============================  ==============  ==============  ==============  ==============
verdict                        PASS            PASS            PASS            PASS
setup, func, SS                +69.5 ps        +27.0 ps        +55.8 ps        +23.3 ps
hold, FF, worst mode           +5.7 ps         +13.7 ps        +6.6 ps         +11.9 ps
hold, worst corner             +3.5 ps (SS)    +13.7 ps        +6.6 ps         +11.9 ps
clock-pin slew, TT             28.7 ps         35.5 ps         28.1 ps         32.2 ps
port register skew             25.0 ps         15.4 ps         29.4 ps         21.8 ps
static IR drop, TT             0.41%           1.30%           0.72%           1.37%
power, TT                      14.4 mW         118.9 mW        15.2 mW         124.7 mW
cell area                      2,806 um2       1,068 um2       2,996 um2       1,073 um2
DRC markers judged             0               0               0               0
mutants (all, control)         93.3%, 95.0%    96.7%, 95.0%    93.3%, 95.0%    96.7%, 95.0%
lines and branches             100%            100%            100%            100%
=============================  ==============  ==============  ==============  ==============

The partition's mutant figures count the second bench of the partition's
configuration (runs/bench.rst, section 6). By the design's own bench
alone, which binds at a release, they are 90.0% and 85.0% in both
revisions, as the tool notes. The partition's survivors are 3, 19 and 109
in the base and 3, 20 and 110 in the final revision, the same changes. The
top's survivors are 4 and 97 in the base and 4 and 98 in the final
revision, as in release 1.0.

``record`` passed at every level against runs/signoff.csv, which still
holds the figures of release 1.0's layouts, so every main figure of this
release lies within 2% (a slack within 20 ps) of them. The file was not
recorded again from this run. The top's ``levels`` check read the
partition's run of the same release in each revision. ``lock`` was not
applicable, since the clone had no lock to compare.

4. Own checks and spares
========================

Every own check of both revisions passed. Flat timing (SS and FF, both
modes) gave setup +23.8 ps and hold +8.8 ps in the base, +18.4 ps and
+5.7 ps in the final, no pin over its slew limit, and every register set
within 30 ps of the top's core registers (-14.7 to +15.5 ps and -20.8 to
+17.3 ps). The partitions' clock pins spread 3.7 ps at SS and 5.1 ps at FF
in the base and 6.8 ps and 7.5 ps in the final, and their flop means 6.8
and 7.2 ps, and 9.3 and 8.6 ps, against 17 ps. The slew stage after the
tops' last route found no pin above 97% of its limit in either revision,
so it routed nothing.

The spare groups were judged on the routed databases. The figures are
listed below.

=============================  ==============  ==============  ==============  ==============
Item                           spur_chain      spur_canceller  spur_chain      spur_canceller
                               base            base            final           final
=============================  ==============  ==============  ==============  ==============
groups                         14              28              14              28
spares, ties                   210, 14         140, 28         210, 14         140, 28
spare area                     29.60 um2       20.00 um2       29.60 um2       20.00 um2
spares among routed cells      1.00%           1.55%           0.94%           1.53%
                               (of 21,054)     (of 9,046)      (of 22,371)     (of 9,134)
worst cell to a group centre   18.02 um        17.26 um        17.78 um        17.18 um
worst member to its centre     2.64 um         1.35 um         2.62 um         1.40 um
placed utilization             50.5%           -               53.4%           -
scan chains                    554, 553,       32, with the    612, 612,       32, with the
                               553, 553        partition's     611, 611        partition's
=============================  ==============  ==============  ==============  ==============

The top's worst distance is 17.26 um in the north strip and 16.66 um in the
south strip in the base, and 17.18 and 16.64 um in the final revision.

5. Hand-off
===========

``make handoff`` wrote 28 files to each of build/handoff/base and
build/handoff/final, with their SHA256SUMS.

6. Not run or not checked
=========================

The run has no open item and left nothing out. ``lock`` was not compared
in the clone. runs/signoff.csv was not recorded from this run, as section
3 says. The slew stage's incremental route was not exercised, because no
pin needed repair. The north strip's first VSS rail still draws from the
channels alone (runs/spares.rst, section 4) and reads 6.98 mV in the base
and 5.63 mV in the final revision. The south strip's last VSS rail, now
strapped, reads 3.12 and 3.17 mV, against 11.3 mV in run spares_dev.
