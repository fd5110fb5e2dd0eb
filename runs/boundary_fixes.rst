==================================================
Slew, scan hand-over and partition input slew
==================================================

1. Final top, slew pin
======================

Run top_final failed sign-off's slew check on one pin:

::

    FAIL  electrical   11 of 13 items passed, 24 s
        fail slew/func/SS: 1 pins over; worst _6200_/A 0.324 ns (at most 0.32)

The pin is an AND2 of the read-data multiplexer, which gathers the eight
partitions' ``cfg_rsp_rdata`` where its OR tree meets, at x = 155 um in
the north strip. Its data comes from ``u_chain0``, whose pin lies 112 um
to the west. Placement's repair put a BUFx2 (``place1508``) beside the
partition pin, at the partition's north-east corner, and left it driving
the rest of the net alone, along the north strip over three channels. The
same net read three ways:

=====================================  ===========  ===========  ===========
net1507 at ``_6200_/A``                placement    first route  last route
=====================================  ===========  ===========  ===========
slew at SS (ps)                        163          182          324
wire resistance (ohm)                  -            3,848        3,852
capacitance (fF)                       -            18.8         29.2
=====================================  ===========  ===========  ===========

The ECO destroys every signal wire and routes again, and on the new route
the net kept its resistance but gained 55% of capacitance from its
neighbours. Over all pins above 200 ps at SS, the last route read a median
1.24 (final) and 1.34 (base) times the placement estimate, 1.8 at the 99th
percentile and up to 2.0; against the first route, 1.0 at the median and
up to 1.8. The ECO's repair on placement estimates with a 20% margin could
not cover that spread, and the extraction of the flow reads within 0.1 ps
of sign-off's.

The fix has two parts. The ECO's repair now keeps a 40% margin and leaves
no wire longer than 60 um, and a new stage after the last detailed route
(flow/spur_canceller/slew_eco.tcl) extracts the routed top, lists every
pin above 97% of its limit, upsizes its driver and routes again, then
reads the new route once more. Its first trial (run top_wire_trial), with
the margin alone, found the same class twice, on two 110 um nets from
``u_chain0``'s ``cfg_rsp_rdata`` to the multiplexer:

::

    [INFO FLW-1130] round 1: 1 pins above 97% of their slew limit
    [INFO FLW-1133] _5551_/A: 322.4 ps of 310, BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    [INFO FLW-1130] round 2: 1 pins above 97% of their slew limit
    [WARNING FLW-1135] _5733_/A at 323.7 ps against 320

With wires bounded at 60 um the ECO added about 660 buffers in each top,
and the stage after the last route found no pin above 97% in either
revision (runs top_drop_trial, top_split and the release run).

2. Scan hand-over to the partitions
===================================

Flat timing of top_final missed setup by 19.7 ps at SS in the functional
mode on two paths from a top lockup latch to a partition's first scan
flop. The latch after each top segment stood at the segment's last flop
in the south strip and drove the partition's ``scan_in`` pin on its north
edge, 150 um away, with 175 ps of slew into the final partition's hold
buffers. The top's own sign-off passed the path because the partition's
Liberty view starts its arc at the pin.

The stitch now places that latch outside the partition's edge at its
``scan_in`` pin, and the placement hook fails the flow if any latch
stands more than 10 um from its pin. On the placements of top_close and
top_final the check failed as intended:

::

    [ERROR FLW-1121] scan_lockup0_0 stands 173.4 um from u_chain0/scan_in[0]

On the new placements it reads:

::

    [INFO FLW-1122] 32 scan hand-overs within 10 um of their partition pins

The worst functional-mode setup slack at SS from a lockup latch into a
partition, read flat (sta on the flat design with a report of the paths
from ``scan_lockup*``, outside the project's scripts) on the layouts of
top_close and top_final and on those of run top_split:

================================  ============  ============
Worst slack, latch to partition   base          final
================================  ============  ============
before (top_close, top_final)     +80.9 ps      -19.7 ps
after                             +180.7 ps     +104.4 ps
================================  ============  ============

3. Slew at the partition inputs
===============================

Flat timing now reads the slew at every pin, the partitions' cells
included. On top_close's layout, which sign-off passed, it found 208 pins
over 320 ps at SS, the worst at a partition's input buffer:

::

    slew_violations              208
    slew_worst                   u_chain7/input114/A 619.73 ps against 320.00

The partition's views had no slew limit on their inputs, so the top's
repair let broadcast nets such as ``cfg_req_wdata`` reach the partition
pins at up to 600 ps. Inside, the partition's wire from the pin to its
first cell adds up to 23 ps at SS (run chain_close, all inputs at one
slew). Each input pin of the views now carries a 280 ps limit, which the
top's repair meets at placement (58 nets, 174 buffers) and sign-off reads.
Flat timing of run top_split then found no pin over its limit in either
revision, at SS or FF, in either mode.

4. Clock pins of the sample registers
=====================================

With the ECO's wire bound, both tops failed sign-off's clock-pin slew on
sample registers at the far ends of a drop net (run top_drop_trial):

::

    fail slew/func/TT: 60.69 ps (at most 60), u_sample_port_regs.chain_in_q[79]$_DFF_P_/CLK; 6 of 952 pins over
    fail slew/func/TT: 62.865 ps (at most 60), u_sample_port_regs.chain_in_i[80]$_DFF_P_/CLK; 10 of 952 pins over

Each drop buffer, already the strongest BUFx24, drove its partition's 67
sample registers, the farthest 19 to 20 um away, and the south strip's
added repair buffers lengthened its routed wires. The tree step now splits
each partition's sample registers by x between two drop buffers, and
sign-off read no clock pin over 60 ps in either revision (run top_split,
34.7 and 33.6 ps at TT).

5. Not checked
==============

The stage after the last route repairs by driver size only, and a new
route can move another net, so its second round only reports. The 60 um
bound was not tuned. The partition's internal wire was measured on the
base partition only.
