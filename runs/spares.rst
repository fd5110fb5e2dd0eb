==================================================
Spare groups in the partition and the top
==================================================

1. First placements
===================

Run spares_place added the spare groups of the plan (section 15) to the
base partition after global placement, on commit 626d48f and its two
predecessors in the working tree. The first two attempts stopped in the
flow:

::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_g00_low
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g01_14_icgx1/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The tie net was marked ``dont_touch`` before its last load was connected,
and placement repair could not buffer scan enable past the spare clock
gate's test pin. The tie nets are now marked once the groups are complete,
and every spare with a test enable (the flops and the clock gate) stays
free of ``dont_touch``. The third placement passed the flow, and the
partition's floorplan check then failed on two items:

::

    FAIL supplies         364 supply pins off their net spare_g13_11_xnor2x1/VDD ...
    FAIL clock_gates      13 of 15 clock gates with scan_en on SE spare_g00_14_icgx1 spare_g01_14_icgx1

``global_connect`` skips ``dont_touch`` cells (ODB-0383), so the supplies
are now connected before the mark. The two southern clock gates sit at
the end of a chain of more than 32 BUFx16f that repair builds on scan
enable, deeper than the check followed. The check now follows 256
buffers. The fourth placement passed every floorplan check.

2. Reach check
==============

``make spare_reach_chain`` and ``make spare_reach_top`` hold each level's
layout to the plan: every group complete, every member within 5 um of its
group's centre and every other standard cell within 20 um of a group
centre. The check was run on the placed partition with group 05 removed
(every instance named ``spare_g05_*``), and failed:

::

    PASS spare_groups     13 groups of 16 cells: 195 spares, 13 ties, 27.48 um2 of spares; incomplete
    PASS spare_spread     every member within 5.0 um of its group centre, worst 2.64 um
    FAIL spare_reach      168 of 19246 cells over 20.0 um from a group centre, worst 22.39 um (_26256_)
    spare_reach: 1 failed

3. Results of the base revision
===============================

The base partition was then built to GDS with its views (31 min at 8
threads) and run through ``signoff``. The top was built to its last route
with the release 1.0 partition views in a separate work tree (40 min at 4
threads), to try the strips before a release run. The figures are listed
below.

===================================  ============================  ============================
Item                                 Partition                     Top, to the last route
===================================  ============================  ============================
groups, spares, ties                 14, 210, 14                   28, 140, 28
spare area                           29.60 um2                     20.00 um2
share of the routed cells            1.00% (210 of 21,054)         1.61% (140 of 8,701)
worst cell to a group centre         18.02 um (routed)             17.24 um
worst member to its centre           2.64 um                       1.53 um
scan chains                          2,213 flops, 554/553/553/553  scan hand-overs within 10 um
setup at SS, hold at FF (sign-off)   +69.5 ps, +5.7 ps             not run
floorplan checks                     pass                          pass
===================================  ============================  ============================

The partition's ``signoff`` run passed every layout, timing, power and IR
group, with equivalence and LVS, and scan shift passed through all four
chains. Its ``design`` group failed on a bench edit that was in progress
in the working tree at the time (the bench reached inside the design),
which this record does not cover; runs/bench.rst, section 6, gives the
bench as it landed. The top was not run through ``signoff`` here. The
release run (runs/release.rst) judges both revisions with the spares.

4. Sign-off of both revisions before the release
================================================

Run spares_dev ran ``make signoff`` in the working build on commit
5af9791 (the spares, the new slew stage and the lane checks), 79 minutes
at 8 threads a flow. It reused the partitions built above, and built both
tops anew. 26 of 27 steps passed: both partitions and the final top gave
SIGNOFF PASS, and every own check passed. The base top failed one item:

::

    FAIL  ir           1 of 2 items passed, 498 s
            fail drop/VSS: 1.612 % (at most 1.5), 11.3 mV at wire3917 (387.666, 11.61)

The worst cells all sat on the south strip's last VSS rail (y = 11.61 um,
the rail just below the partition row), and the drop along it grew
towards the core's east edge. The top's M5 straps stopped at the rail
below it (11.07 um), because the partitions' halo in the grid was 0.54 um
on that side, so the rail drew its current from the channels alone. Under
``u_chain7`` it has no channel to the east. Release 1.0 read 7.0 mV on the
same rail, against 3.6 mV or less on the other rows. The spared
placement put ECO long-wire buffers (``wire*``) along its east end.

The grid's halo on the south side is now 0.27 um, and the VSS straps run
to 11.633 um over that rail. The same change on the north side left 42 M5
to M6 crossings on the north VDD strap without a via (PDN-0110), so the
north keeps 0.54 um. Its first VSS rail (164.97 um) read 7.0 mV in this
run, 1.0% of the supply, and draws from the channels in the same way. The
changed grid was built through the floorplan only before the release run,
which judged it: the rail read 3.12 mV in the base and 3.17 mV in the
final revision, and IR passed at 1.30% and 1.37% (runs/release_1_1.rst).

===========================  ==============  ==============  ==============  ==============
Figure (run spares_dev)      spur_chain      spur_canceller  spur_chain      spur_canceller
                             base            base            final           final
===========================  ==============  ==============  ==============  ==============
verdict                      PASS            FAIL (IR)       PASS            PASS
setup, func, SS              +69.5 ps        +27.1 ps        +55.8 ps        +24.2 ps
hold, worst corner           +3.5 ps         +13.3 ps        +6.6 ps         +12.3 ps
flat timing, setup SS        -               +23.7 ps        -               +19.3 ps
flat timing, hold FF         -               +8.8 ps         -               +5.6 ps
flop mean spread, SS         -               7.3 ps          -               8.6 ps
===========================  ==============  ==============  ==============  ==============
