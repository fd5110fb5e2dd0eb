=====================================
Top level with the core clock trunk
=====================================

1. Runs
=======

Each run below built the top from the partition of run chain_close with
8 threads and was judged by the full ``signoff`` run (8 jobs) and
``make flat_timing``. Two ECO trials ran on copies of a routed database,
from its ``5_route_first.odb``, and were judged by ``--only`` runs.

=================  ==========================================================
Run                What changed
=================  ==========================================================
top_trunk          pre_cts.tcl builds the trunk and taps; the tree builder
                   builds only the north leaves and the register domain;
                   register-file pin layout in the partition GDS
top_trunk_eco      trial: the ECO adds and removes delay stages at the tail
                   of each chain
top_close_a        pins fixed at the floorplan; the ECO of top_trunk_eco
top_drop_eco       trial: drop buffers with far clock pins upsized in the ECO
top_close          the ECO of top_drop_eco, from a clean ECO stage
=================  ==========================================================

2. Clock distribution
=====================

The trunk of the plan's section 3.4 replaced the stock tree, which had
delivered the partition clock pins at 340.7 ps at SS and 97 ps apart. The
placement estimate of top_trunk's tree step:

::

    [INFO FLW-1105] 12 trunk nets on M6 and M7 under clock_trunk, root core_clock
    [INFO FLW-1106] tree builder runs on 6 leaf nets
    [INFO FLW-0953] slow: partition flops at 409.5 ps, pins 176.4 ps and insertion 233.1 ps
    [INFO FLW-0953] fast: partition flops at 256.6 ps, pins 105.1 ps and insertion 151.5 ps

On the extracted layout of top_trunk the south taps' sample registers
read 24 to 32 ps ahead of the partitions' flops, and the ECO left them
there:

::

    [INFO FLW-0969] clock_delay3: 136 registers, from -24.1 and -30.0 to -24.1 and -30.0 ps ... (no change)

The ECO tried each stage at the head of its chain, next to the tap. There
the edit reconnected the tap's 155 um drop down the channel, whose
extracted parasitics then no longer matched its pins (STA-1651), so every
trial read the drop as a bare pin load and was rejected. Stages are now
added and removed at the tail of the chain, next to the registers:

::

    [INFO FLW-0969] clock_delay2: 136 registers, from -25.3 and -30.3 to +7.6 and -8.9 ps ... (add,add)

In top_close_a six sample registers read 60.6 ps of clock slew at TT
against 60, under BUFx16f drop buffers that drive 66 or 68 registers each.
The ECO now swaps the driver of a far clock pin that has no nearer leaf
to BUFx24; in top_close it swapped six drop buffers and the worst clock
pin read 58.4 ps at TT.

3. Other causes
===============

The 97 M4.W.3 markers of top_freeze came from the partition's V4 arrays
over the register files' supply pins. The register files have no layout,
so each array kept a bare 216 x 96 nm M4 enclosure, which the rule marks
(96 nm is an even multiple of the minimum width). The deck's own rule on
the whole top found 154 in every copy, 1,232 in all, of which sign-off's
sampled windows had seen 97. With the LEF pins drawn into the GDS the
enclosures merge with the pin metal, and the count is 0 on the whole top.

The four slew pins over 320 ps in top_freeze were repeaters that the
ECO's repair_design had placed on nets it judged on wire load models,
since the nets that the ECO created had no extracted parasitics, and the
HB cells it had freed for hold made the weakest repeaters. The ECO now
repairs on placement estimates of every net and frees the HB cells only
for the shift pass's hold repair.

The placement step ran the pin placer again and reordered the register
block's pins. The pins are now fixed at the floorplan, which [frozen]
confirms (``pins``, ``pin_order`` and ``outline`` pass).

4. Result
=========

The table below gives sign-off's figures.

==========================  ==============  ==============  ==============  ==============
Item                        top_freeze      top_trunk       top_close_a     top_close
==========================  ==============  ==============  ==============  ==============
verdict                     FAIL            FAIL            FAIL            PASS
setup/func/SS               -59.4 ps        +57.9 ps        +33.5 ps        +29.9 ps
hold/func/FF                +5.5 ps         +9.8 ps         +15.4 ps        +15.0 ps
hold/shift/FF               +12.8 ps        +15.1 ps        +15.4 ps        +15.0 ps
clock-pin slew, TT          62.2 ps         54.8 ps         60.6 ps         58.4 ps
slew pins over 320 ps       4               0               0               0
M4.W.3 markers              97              0               0               0
port register skew          -               29.5 ps         13.5 ps         15.9 ps
static IR drop, TT          1.21%           1.30%           1.30%           1.30%
power, TT                   118.8 mW        118.0 mW        118.1 mW        118.1 mW
top cell area               974 um2         886 um2         912 um2         915 um2
==========================  ==============  ==============  ==============  ==============

top_trunk failed only on its pending rows, which no longer had a miss
under them, on [frozen] pins and order, and on the record. top_close_a
failed on clock slew alone.

5. Flat timing
==============

``make flat_timing`` on top_close passed in every session:

::

    session      setup setup TNS  viol     hold  hold TNS  viol  P setup   P hold  I setup   I hold  uncon annotation   time verdict
    func_SS       27.0       0.0     0     25.1       0.0     0     55.9     25.1     55.9     25.1      2       pass   275s ok
    func_FF      180.0       0.0     0      5.7       0.0     0    257.2      5.7    386.1      5.7      2       pass   275s ok
    FLAT TIMING PASS

The clock balance of R9 (each set's mean arrival against the top's core
registers) is listed below, against top_freeze and top_trunk.

===================================  ================  ================  ================
Item                                 top_freeze        top_trunk         top_close
===================================  ================  ================  ================
partition flops, worst at SS         -52.6 ps          +32.0 ps          -14.5 ps
partition flops, worst at FF         +59.5 ps          +37.4 ps          +17.1 ps
partition flop means, spread SS      -                 11.8 ps           11.9 ps
partition flop means, spread FF      -                 10.7 ps           11.6 ps
mean flop insertion, SS and FF       about 573, 360    407, 255          406, 255
flat setup at SS, worst              -56.3 ps          +55.9 ps          +27.0 ps
flat hold at FF, worst               -1.0 ps           +0.2 ps           +5.7 ps
verdict                              FAIL              FAIL (balance)    PASS
===================================  ================  ================  ================

The partition clock pins themselves were read 8.2 ps apart at SS and
7.5 ps at FF on top_trunk_eco's layout (207.6 to 215.8 ps and 116.8 to
124.3 ps). The partitions' mean flop arrivals spread a little more, 11.9
and 11.6 ps, against the 10 ps that the plan's section 3.4 gives the pin
spread; that part of the budget is not met, while R9's 30 ps holds with
15 ps to spare. The total insertion fell from about 573 to 406 ps at SS,
of which the partition's own tree is 233 ps.

