============================================
Final revision: frequency tracking as an ECO
============================================

1. Runs
=======

``make final_src`` copied the sources and applied eco/final_bench.patch
and eco/final_rtl.patch. ``make abstract_chain_final`` built the
partition with 8 threads from the base's floorplan database of run
chain_close (run chain_final), and ``make final_top_final`` the top from
the base top's floorplan of run top_close with the final partition's views
(run top_final). Both were judged by ``signoff`` in variant ``final``
(``-D variant=final`` with the final's build folders and design
descriptions, as ``make signoff_final`` runs it), and by the project's own
checks on the final databases.

2. Result
=========

The table below compares the final with the base.

==========================  ==============  ==============  ==============  ==============
Item                        chain_close     chain_final     top_close       top_final
==========================  ==============  ==============  ==============  ==============
verdict                     PASS            PASS            PASS            FAIL
synthesized cells           19,615          20,756          4,233           4,233
setup/func/SS               +55.9 ps        +55.3 ps        +29.9 ps        +54.9 ps
hold, FF, worst mode        +5.5 ps         +3.8 ps         +15.0 ps        +6.8 ps
slew                        pass            pass            pass            1 pin, 324 ps
clock-pin slew, TT          26.2 ps         -               58.4 ps         53.6 ps
static IR drop, TT          0.38%           0.67%           1.30%           1.36%
power, TT                   14.4 mW         15.1 mW         118.1 mW        123.5 mW
DRC markers                 0               0               0               0
mutants (all, control)      86.7%, 85.0%    90.0%, 85.0%    96.7%, 95.0%    96.7%, 95.0%
lines and branches          100%            100%            100%            100%
==========================  ==============  ==============  ==============  ==============

The final partition placed at 52.8% utilization of the unchanged core
(the project's floorplan check), against the about 54% that the
requirements expected; synthesis grew by 5.8% in cells. [frozen] passed
outline, pins and pin order against the base floorplan at both levels.

The final top failed sign-off on one pin:

::

    FAIL  electrical   11 of 13 items passed, 24 s
        fail slew/func/SS: 1 pins over; worst _6200_/A 0.324 ns (at most 0.32)

The net is a placement repair buffer (BUFx2) driving one AND2 83 um away.
The ECO's repair_design judges it on placement estimates with a 20%
margin, which it met; extracted, it reads 1.3% over the limit. The base
top, on the same scripts, has no such net. A wider margin in the ECO
would change the base's routed database too, and was not run.

3. Own checks
=============

The project's own checks on the final databases:

=================================  =================================================
Check                              Result
=================================  =================================================
scan shift, partition              PASS, 2,418 scan flops in its chains
scan shift, top with 8 partitions  PASS, 913 top and 19,344 partition scan flops
four-state simulation              PASS (make four_state DESIGN=designs/spur_canceller_final.json)
SLVT share                         13.4% partition, 8.4% top
partition floorplan check          PASS, 52.8% utilization
top floorplan check                PASS, aspect 2.03
same floorplan as the base         PASS at both levels (make same_floorplan_final)
flat timing                        FAIL: setup -19.7 ps at SS on 2 paths
=================================  =================================================

Flat timing passed in shift mode and at FF, and the clock balance of R9
held (-14.5 and +15.4 ps), but two scan paths in the functional mode read
short at SS:

::

    Startpoint: scan_lockup4_4 (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_chain1/g_lane[0].u_lane.u_nco.store[26][5]$_DFFE_PP_
     1   27.3  175.4  115.4 1106.0 v scan_lockup4_4/Q (DLLx2_ASAP7_75t_R)
     1    0.6   24.8  199.2 1305.1 v u_chain1/hold3558/Y (BUFx2_ASAP7_75t_R)
                             -19.7   slack (VIOLATED)

The lockup latch in the south strip drives the partition's ``scan_in`` pin
on its north edge over about 150 um of wire with 175 ps of slew, and the
final partition's hold buffers behind that pin take 199 ps at that slew.
The top's own sign-off reads the partition's Liberty view, whose input
arc does not see the slew, so it passed the path. The paths carry scan
data only, but the functional mode times them since the scan flops' SI
checks stay live. A buffer at the latch's output, or the lockup latch
placed next to the partition pin, is the fix; it was not run.

4. Bench
========

The final bench is the base bench with the tracking runs of
eco/final_bench.patch, grouped with the base runs into sign-off's twelve.
It passed in sign-off at both levels, with the mutant and coverage bars.
