==========================================
Slew stage routing only the changed nets
==========================================

1. Runs
=======

The top's slew stage (flow/spur_canceller/slew_eco.tcl) upsizes the
drivers of pins above 97% of the 320 ps limit on the extracted route.
Until now it destroyed every signal wire, routed the whole top again from a
new global route and read that route in a second round. All runs below
used a copy of the release build (commit 49d354f) with 4 threads.

First, probes on the base top's 5_2_route.odb upsized 6 and 10 drivers,
legalised them with every other cell locked, and ran
``global_route -start_incremental``, ``odb::dbWire_destroy`` on each net of
a resized cell, ``global_route -end_incremental`` and ``detailed_route``
with the flow's arguments in one session. A third probe repeated the first
after ``extract_parasitics``, as every session of the stage extracts first.

The release's route leaves no pin above the stage's threshold, so for the
stage's own runs the limit was lowered to 220 ps in the copy of the
script. Round 1 then found 61 pins above 213 ps on the base top and resized
four drivers (BUFx6f to BUFx12, BUFx3 to BUFx4 and two AO21x1 to AO21x2).
The same four swaps went through the release's stage, through a first
version that routed the changed nets in round 1's own session, and through
the new stage. The new stage also ran on the final top, where round 1
resized one OR3x1 to OR3x2.

2. Cause
========

The router fails on wires that the extraction has rewritten, not on the
change. ``extract_parasitics`` orders the wire of every net of the block
again and drops every patch shape on the way. On the base top all 10,151
wires changed, and the 12,519 patches (RECT) of the DEF's NETS section
went to none, while the 74,067 vias stayed. One net, before and after:

::

    - _0007_ ( hold5378 A ) ( u_axi_slave.s_axi_rdata\[29\]$_SDFFCE_PN0P_ QN ) ( _3510_ A )
      + ROUTED M2 ( 203769 184293 ) ( 203949 * )
      NEW M2 ( 203877 182331 ) ( 203949 * )
      NEW M3 ( 203949 182331 ) ( * 184293 )
      ...
      NEW M2 ( 203949 182331 ) RECT ( -23 -9 0 9 )  ;

      + ROUTED M1 ( 203877 182331 ) VIA12 ( 203949 * ) VIA23 ( * 184293 ) VIA23 ( 203769 * ) VIA12
      NEW M2 ( 203949 182331 ) VIA12 ;

The detailed router takes existing wires as they stand. With the six swaps
of the first probe it routed clean, and after the extraction the same six
swaps failed at the end of its first iteration, 4 min 24 s in:

::

    Completing 100% with 242244 violations.
    Error2: bp.y() >= ep.y()( 185841 171495 ) ( 185841 171495 )
    Error: _0007_ 2 pin not visited #guides = 8
    Error: checkConnectivity break, net _0007_
    bash: line 1: 15099 Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad ...
    make: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The messages name nets that the change never reached (764 "pin not
visited", 73 "checkConnectivity break", scan inputs and clock nets among
them), because the extraction had reached every net. The first version of
the new stage failed the same way (240,867 violations, 767 and 76 such
lines, segmentation fault). The ECO trial that routed only the changed
nets (top_eco_trial) also worked on the extracted layout. DRT-1231 was not
seen in any run.

3. Fix
======

The stage keeps its two rounds, and the route moves to round 2, ahead of
its extraction. Round 1 extracts, checks and chooses the sizes as before,
then writes each resized driver with its new cell to 5_2_slew.resize.
Round 2 reads the route that round 1 read and applies the list under an
incremental global route, with pre_grt.tcl's channel and clock-layer
settings. It legalises the resized cells with all others locked, destroys
the wires of the nets on the resized cells and runs ``detailed_route`` with
the flow's arguments. It stops with FLW-1138 on any violation left and
FLW-1139 on an unrouted net, checks antennas and writes 5_2_route.odb.
Then it extracts and reports as before. make no longer runs the flow's
detailed route a second time. Because round 2 applies only the kept
swaps, the sizing trials that round 1 undid leave no net behind.

The check was seen to fail once. Round 2 with DETAILED_ROUTE_END_ITERATION
set to 1 stopped with the line below and left 5_2_route.odb as round 1 had
read it:

::

    [ERROR FLW-1138] 6 routing violations left after the slew repair

4. Results
==========

The probes on the base top gave the results below. The detailed route
visits the whole die whatever the change, so its time barely depends on
the number of nets.

=================================  ======  ===========  =====================  ========  ==================
Probe                              Swaps   Nets routed  Violations by pass     Route     Result
=================================  ======  ===========  =====================  ========  ==================
next size                          6       14           17, 0                  548 s     clean
largest size                       10      23           44, 0                  549 s     clean
next size after the extraction     6       14           242,244 after pass 1   264 s     segmentation fault
=================================  ======  ===========  =====================  ========  ==================

The release's stage and the new one are compared below on the same four
swaps of the base top. Slack and the pins over 200 ps come from the
stage's extraction with both corners loaded in one session, not from
sign-off. A net counts as changed when any of its segments, vias or
patches differs from the route that round 1 read.

===================================  ===========  ========================  ==================
Item                                 Route read   Release stage             New stage
===================================  ===========  ========================  ==================
nets whose wires were destroyed      -            10,151                    11
nets changed                         -            4,097                     19
global route                         -            full, 4 s                 incremental
detailed route passes, violations    -            1,705, 195, 82, 4, 4, 0   66, 6, 1, 0
detailed route time                  -            704 s                     556 s
both rounds with the route           -            788 s                     642 s
pins above 213 ps                    61           0                         0
pins above 200 ps                    98           7                         11
worst setup slack (ps)               27.17        24.76                     27.18
worst hold slack (ps)                10.08        11.59                     9.92
===================================  ===========  ========================  ==================

Of the 19 nets, 7 are rerouted nets (4 of the 11 came back unchanged). The
other 12 are the clock root, trunk and tap nets under the ``clock_trunk``
rule, whose 82 segments on M1, M2 and M5 lost their TAPER flag. The rule's
widths on those layers equal the defaults (18, 18 and 24 nm), so no shape
moved. The other 10,132 routed nets, the 4 unchanged rerouted ones among
them, kept every segment, via and patch. The probes showed the same 12
nets and one patch added beside a resized AO21 on a neighbour's M3.

On the final top the new stage routed the 4 nets of the one resized cell
in 582 s (8 violations, then 0), and round 2 found no pin above 213 ps.
Besides 3 of those 4 nets, only the same 12 clock nets changed, in their
TAPER flags alone. Setup (20.30 ps) and hold (13.30 ps) slack read the
same as on the route read.

5. Not checked
==============

The make rules were not run as a whole. Their commands were run one by
one with the same ORFS variables and NUM_CORES=4, while make gives the top
8 threads. No ``signoff run`` read the new routes, and no GDS was streamed
or checked by the deck, so the TAPER flags were compared in DEF only.
Routing at the real limit of 320 ps was not exercised, because the release
routes have nothing to repair there. A change that makes the router rip up
untouched nets in its later passes was not met. The stage would then stop
on the router's own error or on FLW-1138.
