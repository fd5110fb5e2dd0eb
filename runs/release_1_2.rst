=====================
Release 1.2 sign-off
=====================

1. Release run
==============

Release 1.2 adds STATUS.CLIPPED and the register-map version 0x02 to both
revisions as metal-only changes of their 1.1 layouts (specification,
section 15.5). The release run cloned commit 60aba7f (whose flow is that
of commit 885e5ba) into a fresh folder with build/ empty and ran ``make
signoff SIGNOFF_RECORD=--record`` (every flow at 8 threads, three steps
side by side), which built both revisions' 1.1 layouts, the changes and
the resynthesis, signed off every changed level of both revisions, ran
every own check and recorded the changed levels' figures in
runs/signoff.csv. It took 10,139 s (169 min) and exited 2. ``make
handoff`` then built both revisions' changed hand-off sets
(build/handoff/clipped_base and clipped_final, 26 files each) in 246 s and
exited 0.

The closing table of the run:

::

    Sign-off summary, commit 60aba7f1b0b342aecfc41b7fa815f320fe193677, 169 min

    revision      step                 result     time  detail
    clipped_base  spur_chain           FAIL     17 min  SIGNOFF OPEN (spur_chain_clipped-base, exit 0)
    clipped_base  spur_canceller       FAIL     38 min  SIGNOFF OPEN (spur_canceller_clipped-base, exit 0)
    clipped_base  check_floorplan      PASS      0 min  check_floorplan: 0 failed
    clipped_base  check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    clipped_base  four_state           PASS      0 min  PASS four_state
    clipped_base  scan_shift           PASS      0 min  PASS scan_shift
    clipped_base  scan_shift_top       PASS      3 min  PASS scan_shift
    clipped_base  flat_timing          PASS      7 min  FLAT TIMING PASS
    clipped_base  clock_spread         PASS      9 min  CLOCK SPREAD PASS: flop means 7.2 ps apart, limit 17.0 ps
    clipped_base  vt_share_chain       PASS      0 min  PASS vt_share: 14.46% SLVT (3045 of 21054 cells), at most 35%
    clipped_base  vt_share_top         PASS      0 min  PASS vt_share: 7.75% SLVT (701 of 9046 cells), at most 35%
    clipped_base  spare_reach_chain    PASS      0 min  spare_reach: 0 failed
    clipped_base  spare_reach_top      PASS      0 min  spare_reach: 0 failed
    clipped_final spur_chain           FAIL     24 min  SIGNOFF OPEN (spur_chain_clipped-final, exit 0)
    clipped_final spur_canceller       FAIL     48 min  SIGNOFF OPEN (spur_canceller_clipped-final, exit 0)
    clipped_final check_floorplan      PASS      0 min  check_floorplan: 0 failed
    clipped_final check_top_floorplan  PASS      0 min  check_top_floorplan: 0 failed
    clipped_final same_floorplan       PASS      0 min  same_floorplan_clipped: 0 of 4 layouts failed
    clipped_final four_state           PASS      0 min  PASS four_state
    clipped_final scan_shift           PASS      0 min  PASS scan_shift
    clipped_final scan_shift_top       PASS      7 min  PASS scan_shift
    clipped_final flat_timing          PASS     15 min  FLAT TIMING PASS
    clipped_final clock_spread         PASS     14 min  CLOCK SPREAD PASS: flop means 8.7 ps apart, limit 17.0 ps
    clipped_final vt_share_chain       PASS      0 min  PASS vt_share: 13.23% SLVT (2960 of 22371 cells), at most 35%
    clipped_final vt_share_top         PASS      0 min  PASS vt_share: 7.99% SLVT (730 of 9134 cells), at most 35%
    clipped_final spare_reach_chain    PASS      0 min  spare_reach: 0 failed
    clipped_final spare_reach_top      PASS      0 min  spare_reach: 0 failed

    signoff: 27 steps, 4 failed

No changed level is signed off. Each ends SIGNOFF OPEN, since its misses
stand in signoff/pending, and the summary counts OPEN as a failure. The
misses are all the change's corner-to-corner spacing on M2 and M3 between
a changed net and a net that the route held (runs/metal_eco.rst,
section 2):

::

    base partition   OPEN routing  rules/Corner_Spacing/M2: 11, M3: 26
                     OPEN drc      rule/M2.S.6: 7, rule/M3.S.6: 14
    base top         OPEN drc      rule/M2.S.6: 26, rule/M3.S.6: 39 (in the placed partitions)
                     OPEN levels   the partition's run is OPEN
    final partition  OPEN routing  rules/Corner_Spacing/M2: 9, M3: 37
                     OPEN drc      rule/M2.S.6: 3, rule/M3.S.6: 24
    final top        OPEN routing  rules/Corner_Spacing/M2: 1, M3: 3 (the top's own change)
                     OPEN drc      rule/M2.S.6: 14, rule/M3.S.6: 33
                     OPEN levels   the partition's run is OPEN

Every other check passed at every level: 26 at each partition, 27 at the
base top and 26 at the final top. The final partition's scratch route
needed a second attempt, which routed the held net1286 again (86 nets).

==============================================  ===================  ===================  ===================  ===================
Figure (release run)                            Base partition       Base top             Final partition      Final top
==============================================  ===================  ===================  ===================  ===================
setup, func SS                                  +68.9 ps             +27.2 ps             +55.8 ps             +23.3 ps
hold, FF                                        +5.7 ps              +13.7 ps             +6.6 ps              +11.9 ps
static IR drop                                  0.41%                1.31%                0.72%                1.37%
cells added, removed, moved, resized            0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0
nets rerouted (goal then)                       82 (82)              15 (15)              86 (86)              15 (15)
spares used, left                               45, 165              7, 133               46, 164              7, 133
mutants, all and control                        93.3%, 95.0%         96.7%, 95.0%         93.3%, 95.0%         96.7%, 95.0%
equiv, rtl, bench, gatesim, coverage            pass                 pass                 pass                 pass
lvs, frozen, goals                              pass                 pass                 pass                 pass
==============================================  ===================  ===================  ===================  ===================

======================================  =======================================  =======================================
Own check (release run)                 Base                                     Final
======================================  =======================================  =======================================
flat timing: setup SS, hold FF          +23.8 ps, +8.8 ps, 0 slew pins, pass     +18.4 ps, +5.6 ps, 0 slew pins, pass
clock spread, flop means (17 ps)        6.8 ps SS, 7.2 ps FF                     9.4 ps SS, 8.7 ps FF
SLVT share, partition and top           14.46%, 7.75%                            13.23%, 7.99%
scan shift, four-state, floorplans      pass                                     pass, and the final against the base
spare check                             0 failed; every partition cell within    0 failed
                                        18.02 um of a group centre
======================================  =======================================  =======================================

The spare check also reports the reach that the spares left still give:
every function of the mix within 75.24 um of every partition cell and
37.57 um of every top cell in the base (64.90 um and 37.50 um in the
final), and a spare scan flop within 18.02 um and 17.26 um.

Every figure equals that of the earlier runs of commits c5cecd9 (base)
and 885e5ba (final), so the flow repeats exactly at a fixed thread count,
and ``--record`` left runs/signoff.csv unchanged. The release 1.1 and 1.0
rows of that file are unchanged too.

2. Run of commit d7090df
========================

Commit d7090df adds the corner-fault route (runs/metal_eco.rst, section
2). A clean clone of it ran ``make signoff SIGNOFF_RECORD=--record`` with
build/ empty in 11,859 s (198 min), side by side with the release run for
its first hour, and exited 2. Its closing table, shortened:

::

    Sign-off summary, commit d7090dfc8eaef992f75ede75d1a90b375a358ac4, 198 min

    clipped_base  spur_chain, spur_canceller and every step that reads a changed base layout:
                  not run, a build it needs failed (check_floorplan and four_state PASS)
    clipped_final spur_chain           FAIL     22 min  SIGNOFF FAIL (spur_chain_clipped-final, exit 1)
    clipped_final spur_canceller       FAIL     29 min  SIGNOFF FAIL (spur_canceller_clipped-final, exit 1)
    clipped_final check_floorplan, check_top_floorplan, four_state, scan_shift, scan_shift_top,
                  flat_timing, clock_spread, vt_share_chain, vt_share_top, spare_reach_chain,
                  spare_reach_top: PASS
    clipped_final same_floorplan       FAIL          -  not run: a build it needs failed (it reads the base too)

    signoff: 27 steps, 14 failed

The base partition's change stopped in its third scratch route: the held
``net1506``, routed again after a fault, had no path among the
obstructions (``[ERROR DRT-0255] Maze Route cannot find path of net
net1506``), and the script stopped with it.

The final revision's route went as follows in the partition (six routes,
87 nets routed, of which sign-off finds 86 with new wires) and at the top
(three routes, 15 nets):

::

    partition  attempt 1: 1 fault against net1286, routed again
               attempt 2: 46 markers; attempt 3: 1 fault, _00822_ routed again
               attempt 4: 1 fault, 1 obstruction given up; attempt 5: 9 markers; attempt 6: 5 markers, kept
    top        attempt 1: 4 markers; attempt 2: 1; attempt 3: 0, kept

Sign-off of the final revision's changed levels:

::

    final partition  OPEN routing  rules/Corner_Spacing/M2: 3, M3: 2
                     FAIL drc      nothing fails under the pending rows for M2.S.6 and M3.S.6: remove the rows
    final top        FAIL routing  nothing fails under the pending row for its corner faults: remove the row
                     FAIL drc      nothing fails under the pending rows for M2.S.6 and M3.S.6: remove the rows
                     OPEN levels   the partition's run is not PASS

The kit's DRC deck finds no corner-spacing marker in either final level,
the partition's eight copies included, and the final top's own route is
clean: the FAIL verdicts come from pending rows that the commit carried
for the release run's faults, which sign-off requires removed once nothing
fails under them. The router's checker still finds 5 corner faults in the
final partition. Every other check passed at both levels, with the
release run's figures: setup +55.8 ps and hold +6.6 ps in the partition,
+23.3 ps and +11.9 ps at the top; flat timing +18.4 ps and +5.6 ps; clock
spread 9.4 ps SS and 8.7 ps FF; IR drop 0.72% and 1.37%; mutants 93.3% and
96.7%; ``[frozen]`` 0 cells added, removed, moved or resized, 86 nets
rerouted against the goal of 87 and 15 against 17.

``make handoff`` of this clone was left out of the record: the base
revision's change had failed.

3. Run of commit 8425fad, with the bridge mend
==============================================

Commit 8425fad adds the bridge mend to the top's change (specification,
sections 8 and 15.5; runs/metal_eco.rst, section 5). It was signed off in
the build of a run of commit 8315c99 (clone release_8315c99, build/ empty
at its start, every flow at 8 threads), whose make had built both
revisions' 1.1 layouts, the partitions' changes and their views before it
was stopped; the later commits leave those inputs as they were, so make
kept them. ``make eco_top eco_top_final`` at commit c020250 made both
tops' changes, and ``make signoff SIGNOFF_RECORD=--record`` at 8425fad
then redid the patched sources, the changed RTL's synthesis and every
sign-off step in 3,500 s (58 min) and exited 2. It is not a release run
from a clean clone.

::

    Sign-off summary, commit 8425fadda35617fc352c6f0dc7bd96fae2620d05, 58 min

    revision      step                 result     time  detail
    clipped_base  spur_chain           FAIL     19 min  SIGNOFF OPEN (spur_chain_clipped-base, exit 0)
    clipped_base  spur_canceller       FAIL     25 min  SIGNOFF OPEN (spur_canceller_clipped-base, exit 0)
    clipped_final spur_chain           FAIL     23 min  SIGNOFF OPEN (spur_chain_clipped-final, exit 0)
    clipped_final spur_canceller       FAIL     28 min  SIGNOFF FAIL (spur_canceller_clipped-final, exit 1)
    (every other step, 23 in all, PASS)

    signoff: 27 steps, 4 failed

The levels' open and failed items:

::

    base partition   OPEN routing  rules/Corner_Spacing/M2: 6, M3: 4
                     OPEN drc      rule/M2.S.6: 3, rule/M3.S.6: 2
    base top         OPEN drc      rule/M2.S.6: 10, rule/M3.S.6: 4 (in the placed partitions)
                     OPEN levels   the partition's run is OPEN
    final partition  OPEN routing  rules/Corner_Spacing/M2: 3, M3: 2
    final top        OPEN routing  rules/Corner_Spacing/M2: 1 (eco_clipped_request_reset1 and net4003)
                     FAIL drc      rule/M2.S.6: 1 at (220.96, 168.34), the same fault, with no pending row
                     OPEN levels   the partition's run is OPEN

The kit's deck found the final top's own corner fault, for which the
commit carried a routing row only. Commit 4312e12 adds its DRC row, and
the final top's sign-off was run again alone on the same layout at that
commit: ``signoff run --record`` with the final variant, 1,097 s, SIGNOFF
OPEN (26 passed; open routing, drc and levels), with the same figures.

==============================================  ===================  ===================  ===================  ===================
Figure (run of 8425fad)                         Base partition       Base top             Final partition      Final top
==============================================  ===================  ===================  ===================  ===================
setup, func SS                                  +68.9 ps             +27.0 ps             +55.8 ps             +23.3 ps
hold, FF                                        +5.7 ps              +13.6 ps             +6.6 ps              +8.8 ps
static IR drop                                  0.41%                1.31%                0.72%                1.37%
cells added, removed, moved, resized            0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0           0, 0, 0, 0
nets rerouted (goal)                            82 (84)              60 (62)              86 (87)              58 (60)
spares used, left                               45, 165              27, 113              46, 164              27, 113
mutants, all and control                        93.3%, 95.0%         96.7%, 95.0%         93.3%, 95.0%         96.7%, 95.0%
equiv, rtl, bench, gatesim, coverage            pass                 pass                 pass                 pass
lvs, frozen, goals                              pass                 pass                 pass                 pass
==============================================  ===================  ===================  ===================  ===================

======================================  =======================================  =======================================
Own check (run of 8425fad)              Base                                     Final
======================================  =======================================  =======================================
flat timing: setup SS, hold FF          +23.7 ps, +8.8 ps, 0 slew pins, pass     +18.4 ps, +5.6 ps, 0 slew pins, pass
clock spread, flop means (17 ps)        6.9 ps SS, 7.2 ps FF                     9.4 ps SS, 8.7 ps FF
SLVT share, partition and top           14.46%, 7.75%                            13.23%, 7.99%
scan shift, four-state, floorplans      pass                                     pass, and the final against the base
spare check                             0 failed                                 0 failed
======================================  =======================================  =======================================

The spare check reports the reach that the spares left still give: every
function of the mix within 75.24 um of every partition cell and 108.65 um
of every top cell in the base (64.90 um and 108.74 um in the final). The
top's change takes 27 of the 40 spares of the north strip's groups 03 to
10, so that reach at the top grows from 37.6 um in the release run of
60aba7f to 108.7 um.

The paths through the top's spares, from ``make eco_paths_top`` and
``eco_paths_top_final`` on this run's parasitics: setup at SS at least
+171.6 ps (base) and +129.9 ps (final), both at ``cfg_req_valid`` through
the request mask, and hold at FF at least +63.6 ps and +62.4 ps, both on
the ID path to ``s_axi_rdata[1]``. The skew that the tops tolerate
between ``reg_clk`` and ``core_clk`` (integration notes, section 1), from
``make clock_skew_clipped`` and ``clock_skew_final_clipped``:

::

    base:  reg_clk may arrive up to 14.5 ps later and 24.2 ps earlier than core_clk
    final: reg_clk may arrive up to 12.7 ps later and 19.3 ps earlier than core_clk

Against the release run of 60aba7f, the partitions' figures are the same
except the corner faults (37 to 10 in the base, 46 to 5 in the final, by
the corner-fault route of commits d7090df and 292fc4c), and the base top
moves from +27.2 to +27.0 ps setup and +13.7 to +13.6 ps hold. The final
top's hold at FF moves from +11.9 to +8.8 ps and its setup stays at
+23.3 ps; the paths through its spares keep at least +62.4 ps of hold.
``--record`` wrote the four levels' figures to runs/signoff.csv.

4. Release run of commit 000a422
================================

Commit 000a422 adds the third test of the bridge mend
(``reg_reset_old_read``) to the register reset run of both revisions and
stops handing off the 1.1 layouts. A clean clone of it ran ``make signoff
SIGNOFF_RECORD=--record`` with build/ empty, every flow at 8 threads and
three steps side by side. It built both revisions' 1.1 layouts, the
partitions' and tops' changes, the changed RTL's synthesis and every
sign-off step in 7,005 s (117 min), and exited 2. ``make handoff`` then
built both hand-off sets (build/handoff/clipped_base and clipped_final,
28 files each) in 102 s and exited 0. No set of the 1.1 layouts was made.

::

    Sign-off summary, commit 000a42214043891d5de1c0f575d1c7fec9e013db, 117 min

    revision      step                 result     time  detail
    clipped_base  spur_chain           FAIL     12 min  SIGNOFF OPEN (spur_chain_clipped-base, exit 0)
    clipped_base  spur_canceller       FAIL     16 min  SIGNOFF OPEN (spur_canceller_clipped-base, exit 0)
    clipped_final spur_chain           FAIL     14 min  SIGNOFF OPEN (spur_chain_clipped-final, exit 0)
    clipped_final spur_canceller       FAIL     17 min  SIGNOFF OPEN (spur_canceller_clipped-final, exit 0)
    (every other step, 23 in all, PASS)

    signoff: 27 steps, 4 failed

Every level ends SIGNOFF OPEN, with no failed item, on these rows of
signoff/pending:

::

    base partition   OPEN routing  rules/Corner_Spacing/M2: 6, M3: 4
                     OPEN drc      rule/M2.S.6: 3, rule/M3.S.6: 2
    base top         OPEN drc      rule/M2.S.6: 10, rule/M3.S.6: 4 (in the placed partitions)
                     OPEN levels   the partition's run is OPEN
    final partition  OPEN routing  rules/Corner_Spacing/M2: 3, M3: 2
    final top        OPEN routing  rules/Corner_Spacing/M2: 1 (eco_clipped_request_reset1 and net4003)
                     OPEN drc      rule/M2.S.6: 1 at (220.96, 168.34)
                     OPEN levels   the partition's run is OPEN

The other checks pass: 26 in the base partition, 27 in the base top, 27
in the final partition and 26 in the final top. Sign-off's bench, gate
simulation (synthesized and final netlists, four seeds), coverage and
mutant checks ran the register reset run with the three bridge tests at
all four levels, and each passed.

Every figure of section 3 repeats: setup at SS +68.9, +27.0, +55.8 and
+23.3 ps, hold at FF +5.7, +13.6, +6.6 and +8.8 ps, static IR drop 0.41%,
1.31%, 0.72% and 1.37%, 82, 60, 86 and 58 nets rerouted, and mutants
93.3% and 96.7% (95.0% of control) in both revisions. Of the own checks,
flat timing gave +23.7 / +8.8 ps (base) and +18.4 / +5.6 ps (final) with
no pin over its slew limit, the clock spread 6.9 / 7.2 ps and 9.4 /
8.7 ps, and the spare checks, SLVT shares, scan shift, four-state and
floorplan checks passed as before. ``--record`` left runs/signoff.csv
unchanged.

The hand-off sets were compared with those that ``make handoff`` built at
commit 4312e12 from the build of section 3. The netlists, LEFs and
Liberty views have the same checksums. The SPEF files differ only in
their date line, and the GDS files in their date records, all other
records being equal. The skew figures and the paths through the top's
spares of section 3 were not run again, since they read the same layouts.
