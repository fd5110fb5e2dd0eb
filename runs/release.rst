====================
Release run, 49d354f
====================

1. Run
======

A clone of commit 49d354f with an empty build/ folder ran ``make signoff``
and then ``make handoff`` on this machine's 15 cores. Every flow step ran
at 8 threads and every ``signoff`` run with 8 jobs, the two revisions side
by side in three make jobs. ``make signoff`` took 134 minutes (8,015 s)
and exited 0, and ``make handoff`` took 140 s. CI (``.ci/run``) passed on
the same commit in a fresh clone with an empty HOME: 10 steps passed,
none failed, in 956 s.

An earlier attempt on commit e6dc4d1 built the base only: under two make
jobs the final partition's view SDC was written before its build folder
existed, and ``make -k`` left the whole final revision unbuilt. It was
stopped once the cause was found, and commit 49d354f makes that folder
first. Its base partition had given SIGNOFF PASS.

2. Summary
==========

The closing lines of ``make signoff``:

::

    Sign-off summary, commit 49d354fb03def05d440d124ca898f55104ebbaa2, 134 min
    
    revision  step                 result     time  detail
    base      spur_chain           PASS     15 min  SIGNOFF PASS (spur_chain-base, exit 0)
    base      spur_canceller       PASS     30 min  SIGNOFF PASS (spur_canceller-base, exit 0)
    base      check_floorplan      PASS      0 min  check_floorplan: 0 failed
    base      check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    base      four_state           PASS      0 min  PASS four_state
    base      scan_shift           PASS      0 min  PASS scan_shift
    base      scan_shift_top       PASS      4 min  PASS scan_shift
    base      flat_timing          PASS      8 min  FLAT TIMING PASS
    base      clock_spread         PASS      9 min  CLOCK SPREAD PASS: flop means 13.1 ps apart, limit 17.0 ps
    base      vt_share_chain       PASS      0 min  PASS vt_share: 14.29% SLVT (3036 of 21242 cells), at most 35%
    base      vt_share_top         PASS      0 min  PASS vt_share: 8.27% SLVT (740 of 8945 cells), at most 35%
    final     spur_chain           PASS     19 min  SIGNOFF PASS (spur_chain-final, exit 0)
    final     spur_canceller       PASS     31 min  SIGNOFF PASS (spur_canceller-final, exit 0)
    final     check_floorplan      PASS      0 min  check_floorplan: 0 failed
    final     check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    final     same_floorplan       PASS      0 min  same_floorplan: 0 failed
    final     four_state           PASS      0 min  PASS four_state
    final     scan_shift           PASS      0 min  PASS scan_shift
    final     scan_shift_top       PASS      5 min  PASS scan_shift
    final     flat_timing          PASS      8 min  FLAT TIMING PASS
    final     clock_spread         PASS      8 min  CLOCK SPREAD PASS: flop means 9.5 ps apart, limit 17.0 ps
    final     vt_share_chain       PASS      0 min  PASS vt_share: 13.35% SLVT (2952 of 22111 cells), at most 35%
    final     vt_share_top         PASS      0 min  PASS vt_share: 7.80% SLVT (704 of 9025 cells), at most 35%
    
    signoff: 23 steps, 0 failed

3. Levels
=========

The table below gives the main figures of each level's ``signoff`` run.

=============================  ==============  ==============  ==============  ==============
Figure                         spur_chain      spur_canceller  spur_chain      spur_canceller
                               base            base            final           final
=============================  ==============  ==============  ==============  ==============
verdict                        PASS            PASS            PASS            PASS
setup, func, SS                +55.9 ps        +25.6 ps        +55.3 ps        +19.5 ps
hold, FF, worst mode           +5.5 ps         +12.3 ps        +3.8 ps         +15.0 ps
clock-pin slew, TT             26.2 ps         34.7 ps         27.8 ps         33.6 ps
port register skew             24.2 ps         18.0 ps         30.8 ps         20.0 ps
static IR drop, TT             0.38%           1.30%           0.67%           1.36%
power, TT                      14.4 mW         118.2 mW        15.1 mW         123.8 mW
cell area                      2,801 um2       1,052 um2       2,960 um2       1,056 um2
DRC markers judged             0               0               0               0
mutants (all, control)         90.0%, 85.0%    96.7%, 95.0%    90.0%, 85.0%    96.7%, 95.0%
lines and branches             100%            100%            100%            100%
=============================  ==============  ==============  ==============  ==============

``record`` passed at every level against runs/signoff.csv, which holds the
figures of run top_split and of the partitions' runs of chain_close and
chain_final; the release reproduced them. The top's ``levels`` check read
the partition's run of the same release in each revision. ``lock`` was
not applicable, since the clone had no lock to compare.

4. Own checks
=============

Every own check of both revisions passed. Flat timing (SS and FF, both
modes) gave setup +21.7 ps and hold +5.7 ps in the base, +16.4 ps and
+5.3 ps in the final, no pin over its slew limit, and every register set
within 30 ps of the top's core registers (-16.5 to +20.3 ps and -21.9 to
+17.2 ps). The partitions' flop means spread 14.9 ps at SS and 13.1 ps at
FF in the base and 10.3 ps and 9.5 ps in the final, against 17 ps. The
partition placed at 50.0% and 52.8%, and the SLVT share is 14.29% and
13.35% in the partition and 8.27% and 7.80% in the top.

5. Hand-off
===========

``make handoff`` wrote 28 files to each of build/handoff/base and
build/handoff/final, with their SHA256SUMS. The partitions' Liberty views
in both sets carry the 280 ps input slew limit.

6. Not run or not checked
=========================

The run has no open item and left nothing out. ``lock`` was not compared
in the clone (it passed in the working checkout). Survivors of the mutant
runs are listed in runs/bench.rst.
