=========================================
Spread of the partitions' flop arrivals
=========================================

1. Runs
=======

scripts/clock_spread.tcl read the routed layouts of top_close and
top_final at SS and FF, one sta session for each corner. Each session
reads the design three times: flat, with the partition's SPEF joined to
the top's at every boundary net, as in the flat timing; as the top with
the partition's Liberty view, for the arrival and slew at each
``u_chainK/core_clk``; and as the partition alone under the constraints of
its insertion view, once with an ideal edge at its clock port and once
with each copy's pin slew.

2. Cause
========

In top_close the partitions' flop means spread 11.9 ps at SS and 11.6 ps
at FF, although their pins lie 8.8 and 9.7 ps apart. The rest comes from
the copies' own trees, which all share one netlist and one SPEF but see
different slews at their pins. The insertion view assumes an ideal edge.
The last trunk net of each pair drives two partition pins and two taps
from one BUFx12f, and its routed wire to ``u_chain1`` has 1,221 ohm,
against 531 ohm to ``u_chain0``, because the router took that branch
through several layer changes. The same wire that delays a pin also slows
its edge, so the late pins are the slow ones and the two effects add:

::

    copy          pin   slew   flops    own   view at slew boundary
    u_chain0    159.7   54.5   403.0  243.3  233.1   246.4     -3.1
    u_chain1    167.7   68.8   413.8  246.2  233.1   248.8     -2.6
    u_chain6    158.9   54.7   401.9  243.0  233.1   246.4     -3.4
    spread        8.8   14.3    11.9    3.1            2.4      0.9
    mean        161.6   59.7   405.9  244.3          247.3     -3.0

The partition alone at zero slew gives 233.1 and 151.5 ps, equal to its
insertion views, so the three reads agree. A copy's flops move by about
0.17 ps per ps of pin slew at SS and 0.11 ps at FF, its pin by 0.56 and
0.43 ps, so the own trees add about 0.3 ps of spread for each ps of pin
spread. The joined boundary net brings every copy 1 to 4 ps earlier than
the partition alone at the same slew and adds under 1 ps of spread.

3. Result
=========

The table below splits the spread of the flop means for both revisions.
The own insertion is the flat flop mean less the pin arrival, and its part
from the pin slew is the partition alone at each copy's slew against the
same at zero slew.

============================================  ===========  ===========  ===========  ===========
Item (ps)                                     top_close    top_close    top_final    top_final
                                              SS           FF           SS           FF
============================================  ===========  ===========  ===========  ===========
partition clock pins, arrival                 158.9-167.7  95.3-105.0   161.4-167.3  97.1-102.8
partition clock pins, slew                    54.5-68.8    36.6-56.2    58.2-66.8    39.4-50.2
spread of the pins                            8.8          9.7          5.9          5.7
spread of the own insertion                   3.1          1.9          2.1          1.2
of it, from the pin slew                      2.4          2.2          1.4          1.2
spread of the flop means                      11.9         11.6         7.7          6.8
insertion view                                233.1        151.5        239.8        156.7
mean own insertion, flat                      244.3        156.7        249.9        161.2
balance target (mean pin + view)              394.8        250.0        403.3        255.8
mean of the flop means                        405.9        255.2        413.4        260.3
============================================  ===========  ===========  ===========  ===========

The flop means agree with the flat timing of both runs to 0.1 ps. No
buffer size on the trunk can separate the two pins of a pair, because
they share their driver. The plan's section 3.4 now budgets 13 ps for
the spread of the flop means (10 ps at the pins and 3 ps from their
slews) and 15 ps for the top's core registers against the partitions'
average. Both revisions are inside it. The balance target misses the
partitions' average by 11 ps at SS and 5 ps at FF in top_close, because
the view assumes an ideal edge.

4. Not checked
==============

No layout was changed. Equal drop wires, a drop buffer for each pin and an
insertion view written at the routed pin slew were not tried, so their
effect is an estimate. The shift mode and the TT corner were not read.
The pin arrivals of top_trunk_eco that the record top_close quotes (207.6
to 215.8 ps at SS) were not reproduced. top_close's pins read 158.9 to
167.7 ps here, which with the 233 ps view matches its 406 ps flop mean.
Only the rising edge was read.

5. Rebuilt layouts
==================

The budget of 13 ps above was derived from top_close alone. The layouts
of the release run (runs/release.rst), with the top's drop buffers split
and the ECO's repair changed, read as follows (``make clock_spread`` in
``make signoff``):

============================================  ===========  ===========  ===========  ===========
Item (ps)                                     base         base         final        final
                                              SS           FF           SS           FF
============================================  ===========  ===========  ===========  ===========
spread of the pins                            9.6          9.9          7.2          7.7
range of the pin slews                        23.1         27.7         18.4         22.2
spread of the own insertion                   5.4          3.2          4.2          2.5
of it, from the pin slew                      3.8          2.9          2.8          2.1
of it, at the boundary                        1.7          0.7          1.4          0.7
spread of the flop means                      14.9         13.1         10.3         9.5
============================================  ===========  ===========  ===========  ===========

The base missed 13 ps at SS in run top_split, on the same layout before
the release run, with one pin (``u_chain4``) at 76.2 ps of slew against
53.0 at the fastest, and its FF figure in the release run, 13.1 ps, is
over 13 ps too. Nothing in the trunk bounds that range,
so the plan's section 3.4 now derives the budget from the slope and a
slew range of up to 30 ps: 10 ps at the pins, 5 ps from the slews and
2 ps at the boundary, 17 ps in all. R9's 30 ps, which the flat timing
checks on every register set, held in both revisions. No layout change
that would narrow the pin slews was tried.

