=====================================================
Metal-only change: STATUS.CLIPPED and the new version
=====================================================

1. Runs
=======

The change of release 1.2 (specification, section 15.5) was brought up on
the base partition's 1.1 routed database, rebuilt by make in the working
build, with 8 threads. Sign-off trials ran on each result with ``signoff
run signoff/spur_chain_clipped.toml`` (full, or ``--only`` some groups).
The release run is in runs/release_1_2.rst; section 4 below holds its
figures.

2. Route of the changed nets
============================

The first route followed section 15.4 as written: incremental global
route, the edits, the changed nets' wires destroyed, and the flow's
detailed route on the whole database. It stopped at the third guide-tile
iteration on a net that the change never touched:

::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_weight_lane.uqls\[10\]$_DFF_P_/SI does not have access point

With that net's wires destroyed too, the second route ran 64 iterations
and left five faults, on the core_clk delay and trunk nets against the
rails and on a spare flop's output, none of them changed nets:

::

    [INFO FLW-1310] metal change: 80 nets routed again in 2 detailed routes
    [ERROR FLW-1304] metal change: 5 routing violations left

A second detailed route on a routed database starts again from the guides
of every net, so it reroutes neighbours and the clock trunk wherever the
change disturbs them. The change's nets are therefore routed in a scratch
session (flow/metal_eco/hold_route.py) read from the edited DEF, in which
every other routed net is a special net with the same shapes. The router
sees only the changed nets, and their wires are copied back into the edited
database, so every other wire stays exactly (flow/metal_eco/wire_diff.py
compares every net's shapes). Read from the database instead of the DEF,
the scratch router crashed while it wrote its access points back.

===============================================  ==========  =====================  ===============
Trial on the base partition                      Rerouted    Sign-off, routing      LVS
===============================================  ==========  =====================  ===============
full detailed route (two rounds)                 -           5 faults left (DRT)    -
held nets, one shape object reused (a bug)       79          1,654 faults           9 shorts
held nets, every shape and patch                 82          37 corner spacing      pass
held wires 3 nm wider on M2 to M4                -           1,945 faults (DRT,     -
                                                             first pass), stopped
double spacing rule on the changed nets          -           router crashed after   -
                                                             0 faults (DRT)
===============================================  ==========  =====================  ===============

The second row's shapes were copies of one object that the path iterator
reuses, so each held net became a stack of one via; the router then
routed through the real wires. With each shape read out as it comes, and
the patches (RECT) that the path iterator leaves out added from the wire
decoder, LVS and ``[frozen]`` passed and 37 faults were left, all
corner-to-corner spacing on M2 (11) and M3 (26) between a changed net and a
held one. The router does not hold its routes to that rule against held
special wiring. Neither of the first two remedies converged: the wider
held wires met one another and pins, and the double-spacing rule crashed
the router in its write-back (``odb::dbWireEncoder::newPath`` with a layer
rule).

The faults sit where two wire ends on neighbouring tracks miss each other
by a few nanometres, so that they have no parallel run and their corners
are 18 nm apart on the diagonal, against 20 nm. The router's own checker,
``drt::check_drc`` on the whole spliced layout (58 s at 8 threads on the
final partition), finds exactly the markers that sign-off's routing check
reports: 46 corner-spacing markers on changed nets in the final
partition, the same 46 as sign-off, and three more of one net against
itself. Commit d7090df therefore checks each clean scratch route that
way and routes again with an obstruction over each marker's box, in the
gap between the two corners, which keeps the changed net's wire end away
from the held corner (specification, section 15.5). Trials on copies of
the release builds, with earlier forms of the script, and the run of
commit d7090df (section 5):

=============================================  ===========================================================
Trial                                          Result
=============================================  ===========================================================
final top, 15 nets (trial and run of d7090df)  4 markers; 1 after the first obstructions (a new one, at
                                               ``eco_clipped_id_read``); 0 after the second; no net
                                               routed again
final partition, trial                         46 corner markers (and 3 of one net against itself); with
                                               49 obstructions the scratch route cleared all but one
                                               fault, a short between ``_00804_`` and the held
                                               ``_00822_`` beside an obstruction at a pin
final partition, run of d7090df                46 markers, then a fault routed the held ``_00822_``
                                               again, a second fault gave up one obstruction, and the
                                               sixth route left 5 markers (87 nets)
base partition, run of d7090df                 37 markers; with 37 obstructions 7 faults were left,
                                               a short against the held ``net1506`` and obstructions
                                               touching the pin-access wires of ``spare_g02_low``,
                                               ``net1823`` and ``_00130_``; routed again, ``net1506``
                                               stopped the router (DRT-0255, no path to
                                               ``_27732_/A2``), and the change stopped
base partition, trial                          the same, with the five obstructions near the faults
                                               given up as well: the router stopped again on
                                               ``net1506``, and the first route (37 markers) was kept
base partition, trial of the next commit       the five obstructions near the faults given up and
                                               ``net1506`` left held: the third route was clean, with
                                               14 markers after the splice (from 37); the fourth left
                                               a fault and gave up 2 more obstructions; the fifth left
                                               12 markers; the sixth was stopped unfinished
=============================================  ===========================================================

Where an obstruction stands at a pin, the router cannot reach the pin
without touching it, and a held net routed again among obstructions can
stop the router. The script of the commit after d7090df therefore gives
up the obstructions within 1 um of a fault and routes a held net again
only where no obstruction is that near, and keeps the best route so far
if the router stops.

3. Function
===========

plan.py checks every new D pin against the synthesis of the changed RTL on
shared random register values. A first full sign-off trial failed
``equiv`` on ``cfg_rsp_rdata[6]`` and on three registers that the change
never touched:

::

    fail registers: 3 of 2203 registers' next states differ from the synthesised netlist:
        u_config.cfg_rsp_rdata[6], _36326_, u_config.cfg_req_ready

The three unnamed registers (``_36326_`` to ``_36328_``) had moved to
``_36456_`` to ``_36458_`` in the resynthesis, so sign-off paired them by
behaviour and wrongly. register_names.py gives them their released numbers
by their next states. ``cfg_rsp_rdata[6]`` then still differed: in states
that the one-hot machine never reaches, a completed entry read has
priority over the register answer, and the first network left that out.
The read term now carries ~read_done, and ``equiv`` passed (6 of 6 items,
248 s). The reference check was seen to fail on the base netlist against
the final's synthesis (``clipped_flag`` and ``cfg_rsp_rdata[6]`` differ,
since the final decodes three index bits).

That trial (82 nets, with the reused-shape bug) passed slack, bench,
mutants, coverage, gatesim, rtl, IR and the goals. On the first trial's
layout (79 nets, before the read_done term) sign-off's timing gave setup
+76.7 ps at SS and hold +3.5 ps at FF, as in 1.1, and the paths through the
spares read, at SS and FF on its parasitics: ``clip_sample`` D +170.0 / +90.4 ps, ``clipped_flag`` D
+503.8 / +71.4 ps and ``cfg_rsp_rdata[6]`` D +391.3 / +37.2 ps.

4. Release figures
==================

The figures below come from the run of commit c5cecd9 (base revision);
the release run of commit 60aba7f gave the same figures at both levels
(runs/release_1_2.rst). The tool's lines of the partition's
change:

::

    nets whose pins change: 43 new, 39 existing, 82 in all
    hold_route: 20969 nets held as special wiring, 82 to route
    hold_route: 0 routing violations left
    hold_route: 82 nets routed and copied, 47541 cells as at the start
    nets compared 21051, differing 82

The table compares each changed level with its 1.1 layout (release
1.1 run of commit 33c4e0d). Setup is at SS and hold at FF, by sign-off.

===============================  ===============  ===============  ===============  ===============
Figure                           Partition, 1.1   Partition, 1.2   Top, 1.1         Top, 1.2
===============================  ===============  ===============  ===============  ===============
cells added, removed, moved      -                0, 0, 0          -                0, 0, 0
cells resized                    -                0                -                0
nets rerouted (goal)             -                82 (82)          -                15 (15)
spares used, left                0, 210           45, 165          0, 140           7, 133
setup, func SS                   +69.5 ps         +68.9 ps         +27.0 ps         +27.2 ps
hold, FF                         +5.7 ps          +5.7 ps          +13.7 ps         +13.7 ps
static IR drop                   0.41%            0.41%            1.30%            1.31%
masks changed                    -                M1 to M4, V1 to  -                M1 to M4, V1 to
                                                  V3; M5, V4 by                     V3
                                                  removal
change script, to 6_1_fill       -                5 min            -                1 min
and to GDS                       -                7 min            -                3 min
===============================  ===============  ===============  ===============  ===============

The paths through the partition's spares, from flow/metal_eco/
eco_paths.tcl on the release's sign-off parasitics (``make
eco_paths_chain``): ``clip_sample`` D +165.1 ps setup and +90.2 ps hold,
``clipped_flag`` D +497.5 ps and +73.0 ps, ``cfg_rsp_rdata[6]`` D +379.3 ps
and +38.3 ps. At the top, the ID path to ``s_axi_rdata[1:0]`` has at
least +540 ps of setup on the register clock and +38.8 ps of hold.

runs/spur_chain_metal_eco.png shows the partition's 82 changed nets in red
over its cells, with the signal metal hidden: the saturation logic at the
south end, the event wire up the partition, and the flag and read logic
at the north end.

In the release run the final partition's scratch route kept one short
against the held net1286 for 64 iterations, and the final revision's
change stopped. hold_route.py now routes such a held net again with the
changed ones (commit 885e5ba): on the final partition the second attempt
routed 86 nets with no fault. The final revision's changed levels come
from a run of that commit (runs/release_1_2.rst, section 3).

5. Bridge mend at the top
=========================

The bridge change (specification, sections 8 and 15.5) joined the top's
change after release 1.2's first runs. It was brought up on the 1.1 top
databases of a run of commit 8315c99 (clone release_8315c99, 8 threads).
The first two mappings were planned, edited and routed by hand in a
scratch folder and timed by OpenSTA on the layout's own extracted
parasitics with the SS and FF Liberty of the kit and the partition (a
trial estimate, not sign-off); the later ones were made by make in the
clone's build.

The first mapping set ``request_sent`` from the send terms (the D nets of
``cfg_req_valid``) and took spares in the network's order, so the response
gating, mapped last, went to groups 04 and 05, 80 um west of the bridge.
Timing at SS against the 1.1 top on the same footing:

===============================  ===============  ===============  ===============
Endpoint, setup at SS            1.1              first mapping    second mapping
===============================  ===============  ===============  ===============
``request_sent`` D               -                -167.8 ps        +347.8 ps
``hold_rdata`` D (enable)        +152.5 ps        +9.0 ps          +144.6 ps
``cfg_req_valid`` D              +340.6 ps        +78.6 ps         +121.7 ps
``request_waiting`` D            +352.1 ps        +201.0 ps        +230.8 ps
``hold_valid`` D                 +422.0 ps        +206.5 ps        +382.6 ps
worst of the top                 +27.1 ps         -167.8 ps        +27.2 ps
===============================  ===============  ===============  ===============

The flag's path ran from the partitions' ready through the send logic and
an OR tree of seven spares spread over 120 um. The second mapping sets
the flag from the request registers' QN nets instead, one cycle later and
still two cycles before the earliest response, and maps the response
gating and the request mask first, into groups 07 and 08 beside the
bridge. Its worst hold at FF on the bridge's paths was +19.9 ps
(``cfg_req_valid``), with the top's worst at +13.5 ps as in 1.1.

A sign-off run of that mapping (commit 4ff1963, stopped after the flat
timing) failed flat timing on slew alone: the request mask's two spares,
a NOR2 and a NAND2, each drove about a dozen reset pins spread over 90 um.

::

    slew_violations              23
    slew_worst                   _5396_/A 406.39 ps against 320.00

Commit dd51fc1 splits the 23 pins by polarity into runs at most 45 um
apart in x, four gates in all. A check of its layout (OpenSTA at SS with
``set_max_transition 320``) then found nine pins 2 to 18 ps over the limit,
all on the netlist's complement of forward, which the change had loaded
with three new inputs as far as 110 um away. Commit c020250 inverts
forward with a spare of its own, and the same check found no pin over the
limit in either top (worst new pin 246 ps, base).

The plan's whole check compared 914 registers of each revision with no
difference at every mapping. ``make bridge_probe`` runs the network on the
released top's synthesis and breaks it three ways; each broken network
failed the check:

::

    as built                     passes
    reset pins left in place     fails: bridge: D pins differ from the changed RTL's synthesis: u_chain_bridge.cfg_req_valid[0], ...
    response gating left out     fails: bridge: D pins differ from the changed RTL's synthesis: u_chain_bridge.hold_error, ...
    NAND2 at the flag's D        fails: bridge: D pins differ from the changed RTL's synthesis: u_chain_bridge.request_sent
    bridge_probe: 4 of 4 trials as expected

The change of commit c020250, as make ran it in the build of the 8315c99
run:

::

    base top:   spares used 27, left 113
                nets whose pins change: 26 new, 34 existing, 60 in all
                attempt 5 kept, 0 markers on routed nets left
                shapes changed by layer or via: M2 639, M3 756, M4 209, M5 1, VIA12 256, VIA23 1014, VIA34 406, VIA45 2
    final top:  spares used 27, left 113
                nets whose pins change: 26 new, 32 existing, 58 in all
                attempt 4 kept, 1 markers on routed nets left
                Corner Spacing M2 (220.96, 168.336, 220.963, 168.354) eco_clipped_request_reset1 net4003
                shapes changed by layer or via: M2 619, M3 697, M4 175, VIA12 260, VIA23 978, VIA34 346

The base top's M5 and V4 shapes are those of one tapped net, which loses
them. The final top keeps one corner-to-corner fault on M2 between a
request mask gate's output, at a reset pin, and a held net, of the kind
of section 2. Every mapping since the second left it at the same place.
It stood in the last two routes, the second with an obstruction over it,
and a marker that its obstruction does not clear ends the search.

6. Corner patches and the whole-die gap deck
============================================

The held-wire route of release 1.2 left corner-to-corner faults between
changed and held wire ends: 10 in the base partition, 5 in the final and
1 at the final top's own level. The router's checker reported them in
sign-off's routing check. The kit's deck, which sign-off runs on 36 of
the partition's 64 windows of 10 um, saw some of them in the base and
none in the final. The final partition's five lie at the places below,
from the held-wire route's log (run of commit 2dab7e2, in a build that
started empty, 8 threads).

::

    hold_route: attempt 5 kept, 5 markers on routed nets left (listed above)
    Corner Spacing M2 (14.315, 130.572, 14.318, 130.59) _00804_ _13812_
    Corner Spacing M2 (33.184, 7.92, 33.187, 7.938) _12598_ net1797
    Corner Spacing M3 (33.174, 7.925, 33.192, 7.928) _12598_ net1797
    Corner Spacing M2 (34.187, 8.226, 34.19, 8.244) _00111_ _12577_
    Corner Spacing M3 (33.354, 11.939, 33.372, 11.942) _12566_ net1797

Each is a gap of 3 nm along the track and 18 nm across it, so the two
corners are 18.2 nm apart against 20 nm. flow/metal_eco/corner_patch.py
now follows the held-wire route. For each corner marker between a routed
net and another net, it adds a patch to the routed net that lengthens
its wire end along the track, 2 nm past the other end, and then runs the
router's checker on the whole layout again. A patch beside a new marker
would be taken back; none was.

::

    corner_patch: 291 markers on the whole layout, 5 on routed nets, 5 of corner spacing
    corner_patch: attempt 1, 5 patches, 286 markers on the whole layout, 0 new
    corner_patch: 5 patches kept, 0 markers on routed nets left, 286 on the whole layout

The 286 markers left are each of one net against itself, and sign-off's
routing check, which runs the same checker, reports none of them. At the
final top the kept route left 1 corner fault of its own, between the
request mask's ``eco_clipped_request_reset1`` and the held ``net4003``;
one patch cleared it with no new marker (24 markers left on the whole
top, each of one net against itself).

The kit's deck leaves out more than windows. Its line-end rules (S.2 to
S.5) drop every marker that touches an edge of the wrong length class,
and a gap between two wire ends touches the long sides of both wires.
The deck's M2.S.4-5 operations, run in KLayout on a pair of M2 line ends
25 nm apart, give one space marker and then drop it. rules/metal_gaps.drc measures the line-end and
corner gaps of M2 and M3 by each edge's own length, on the whole layout,
and sign-off runs it in its drc check as an own deck (items
``own/metal_gaps/RULE``). ``make metal_gaps_probe`` draws twelve cases,
one or more for each rule and five clean ones, and the deck gave exactly
the expected count of each rule; without the expected counts the same
run fails on its 7 markers.

::

    metal_gaps: M2.S.4-5   1
    metal_gaps:   (4.2,0;4.225,0.018)
    metal_gaps: M2.S.6     1
    metal_gaps:   (0.196,0.0165;0.209,0.0375)
    metal_gaps: every rule gave its expected count

The own deck's counts on each layout, from ``make metal_gaps`` on the
GDS files of the same build, are below. Every marker is M3.S.2; no layout
has a corner, tip-to-tip or other line-end fault.

============================  =============  =============  ===========================
Layout                        1.1            1.2 (patched)  Of which the change's
============================  =============  =============  ===========================
base partition                557            557            1 added, 1 cleared
final partition               584            589            6 added, 1 cleared
base top                      1,011          not rerun      -
final top                     1,117          1,124          top's own: 7 added,
                                                            5 cleared
============================  =============  =============  ===========================

Every M3.S.2 marker lies at the grid: the 34 nm end of an M3 pad of a
VIA23 array is 21 nm (in 8 or 9 places 18 nm) from a signal wire on the
next M3 track, against 25 nm. The kit's technology
LEF asks 18 nm there, because its end-of-line rule takes only ends under
25 nm, so neither the flow's router nor the held-wire route keeps the
wire further off. The 1.1 layouts carry them, and the metal-only change
keeps the grid and the held wires, so they stand as open items with
their counts in signoff/pending. The change's own share in the final
partition comes from one changed net whose M3 wire runs beside the strap
at x = 9.97 um past six pads. A top's count takes the partition cell
once, not once a copy.

The final revision's levels were signed off in the same build (run of
commit 2dab7e2); the table compares them with the release run of commit
000a422, whose layouts had no patches.

=================================  =====================  ==========================
Final revision                     000a422                2dab7e2
=================================  =====================  ==========================
partition: routing                 5 corner faults        pass
partition: drc, kit's deck         pass (36 of 64         pass (36 of 64 windows)
                                   windows)
partition: drc, own deck           -                      M3.S.2 589, pending
partition: setup SS, hold FF       +55.8 ps, +6.6 ps      +55.8 ps, +6.6 ps
partition: nets rerouted (goal)    86 (87)                86 (87)
top: routing                       1 corner fault         pass
top: drc, kit's deck               M2.S.6 1               pass (160 of 800 windows)
top: drc, own deck                 -                      M3.S.2 1,124, pending
top: setup SS, hold FF             +23.3 ps, +8.8 ps      +23.3 ps, +8.8 ps
top: nets rerouted (goal)          58 (60)                58 (60)
verdicts, partition and top        OPEN, OPEN             FAIL (see below), OPEN
=================================  =====================  ==========================

The partition's full run read signoff/pending before its rows were
changed, so it ended SIGNOFF FAIL on routing, where only the row of the
cleared corner faults failed ("nothing fails under the pending row"), and
on drc, whose own-deck row was not yet listed. A run of routing and drc
alone with the current list gave routing PASS and drc OPEN. Every other
check of both levels passed. In the base revision the patch cleared the
partition's 10 faults with no new marker, and sign-off's routing check
alone then passed; the base top was not built
again with the patched partition, and neither base level had a full
sign-off run. The own checks of ``make signoff`` (flat timing, clock
spread, scan shift, spare check) were not run on the patched layouts.
