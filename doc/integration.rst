=====================================================
Spur canceller: integration notes
=====================================================

1. Block
========

The spur canceller is delivered as one hard block, ``spur_canceller``,
with eight ``spur_chain`` partitions in a row between a south strip of
sample registers and a north strip that holds the register block. Two
revisions are delivered: the base, which the first stepping ships, and
the final, which adds frequency tracking (section 7). Both have the same
outline, pins, partition placement and power grid. The following table
gives what the chip sees of the block.

=============================  ==================================================
Item                           Value
=============================  ==================================================
die                            392.368 x 193.54 um
partition die                  39.312 x 152.28 um, eight copies on a 49.248 um
                               pitch
routing layers                 M1 to M7, with M8 and M9 left to the chip
sample pins                    south edge, over their partitions
all other pins                 north edge, clocks at its middle
supplies                       VDD and VSS, on the block's M7 straps
clocks                         ``core_clk`` 1.0 GHz, ``reg_clk`` 500 MHz,
                               ``scan_clk`` 100 MHz in test mode
=============================  ==================================================

``reg_clk`` must come from the same source as ``core_clk``, divided by
two, with its rising edges on alternate rising edges of ``core_clk`` at
the block's pins, because the two domains are timed as one synchronous
pair. The port budgets are those of the specification, section 12
(Timing budgets), and count from the block's mean register clock arrival.

The block's sign-off takes the rising edges of ``reg_clk`` and
``core_clk`` at its pins as coincident (``reg_clk`` is a generated clock
on its own port with no source latency), and the hand-off Liberty shows
only port arcs, so the chip's timing never sees the paths between the two
domains inside the block. The chip must therefore hold the skew between
the two pins within the figures below. They are derived, not checked by
sign-off: each is the worst slack at SS and FF, with the constraints'
uncertainty and derates, of the paths between the two domains in the
release 1.2 layouts (run of commit 8425fad, ``make clock_skew_clipped``
and ``make clock_skew_final_clipped``). A late ``reg_clk`` takes the
setup slack from ``reg_clk`` to ``core_clk`` and the hold slack from
``core_clk`` to ``reg_clk``, and an early one the other two.

=================================  ==============  ==============
``reg_clk`` against ``core_clk``   Base            Final
=================================  ==============  ==============
may arrive later by up to          14.5 ps         12.7 ps
may arrive earlier by up to        24.2 ps         19.3 ps
=================================  ==============  ==============

Both limits are hold at FF: the late one into the bridge's read latch
(``core_clk`` to ``reg_clk``), the early one into its request data
registers (``reg_clk`` to ``core_clk``).

2. Pins
=======

Bit k of a partition bus on chain c is bit (w x c + k) of the top bus of
the same name, where w is the partition bus's width, and the top pin
stands straight across the strip from the partition pin, on the same
track. The sample buses (``rx_in_*``, ``rx_out_*``) therefore lie on the
south edge in eight groups, one above each partition's span. The AXI4-Lite
port, the gain events, ``irq``, the resets, ``test_mode``, ``scan_en``
and the clocks lie on the north edge, the clocks at its middle. Every pin
is on M4 or M5 and is fixed at the floorplan. The pin positions are in
the LEF of the hand-off set.

3. Clock insertion
==================

The mean clock arrival at the block's registers, from the clock pins, is
given below for both revisions (release run of commit 49d354f). A chip
clock tree balances the block against its neighbours with these figures.

=====================================  ===========  ===========  ===========
Clock arrival (ps), base / final       SS           TT           FF
=====================================  ===========  ===========  ===========
``core_clk``, mean of the top's own    417 / 436    307 / 320    244 / 253
registers (sign-off)
``core_clk``, mean of all core flops   405 / 418    -            254 / 264
(flat timing)
``reg_clk``, mean of its registers     423 / 427    309 / 311    242 / 242
=====================================  ===========  ===========  ===========

The hand-off set carries each corner's mean flop insertion of both levels
beside their Liberty views.

4. Power feed
=============

The block's M7 straps run north to south as VDD and VSS pairs every
10.8 um. The chip grid is assumed to have M8 straps running east to west,
with VDD and VSS alternating every 10.8 um (21.6 um for each net) and the
first VDD strap 5.4 um above the block's core edge at 4.05 um. The block is
fed where an M8 strap crosses an M7 strap of its own net, which gives 324
VDD and 288 VSS feed points. The sign-off IR run uses exactly these points.

The static drop budget is 3% of the supply for each rail, shared as 1.5%
for the top and 1.5% for a partition, because the two drops add. A chip
grid with a coarser M8 pitch than the one above must be checked again
against the top's share.

5. Register files
=================

Each partition holds one 32x46 and one 64x64 register file of the kit
(``fakeregfile_32x46``, ``fakeregfile_64x64``), which have no layout and
only a typical timing view. The figures below rest on those views and are
estimates.

=============================  ==================================================
Item                           Value (estimate)
=============================  ==================================================
power, 32x46                   1.2 mW, from the specification
power, 64x64                   2.0 mW, from the specification
timing                         typical view only, derated by 10% at every corner
layout in the GDS              the LEF's pins alone, so that the supply vias
                               over them land on metal
=============================  ==================================================

The power and IR runs take the two figures above and no power of the
views. The chip must replace both register files with real macros of the
same outline and pins, and check their timing and power again.

6. Test and resets
==================

In test mode ``scan_clk`` replaces both functional clocks through the
block's clock multiplexers. The block has 32 scan chains, each through a
share of the top's flops and one partition chain, from ``scan_in[k]`` to
``scan_out[k]``. Chains change clock tree only behind a lockup latch. The
tester changes inputs 1 to 3 ns after a rising edge of ``scan_clk`` and
reads outputs from 7 ns, as the interface specification states.

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low and
synchronized inside the block. A core reset must last at least 16 core
cycles and a register reset at least 128 core cycles (64 ``reg_clk``
cycles). Their effects are given in the interface specification,
section 8.

7. Revisions
============

The final revision adds frequency tracking to every partition, with two
registers of each chain's window, TRACK_ENABLE and TRACK_SHIFT (interface
specification, section 11). With no tracking enable set, it behaves as the
base revision at every port, except the responses at those two offsets,
which answer SLVERR in the base. The final revision's partition was built
from the base's floorplan database, so the outline, pins, register file
placement, taps and grid are the same; its logic and routing differ. The
base revision's ID register value is unchanged in the final, so software
tells the revisions apart by a TRACK_SHIFT read after the core reset.
Release 1.2 is a metal-only change of the 1.1 layouts in both revisions
(specification, section 15.5). It reads ID 0x53504302, adds STATUS.CLIPPED
and mends the bridge, so that a chain access left outstanding by a
register reset behaves as the interface specification, section 8.2,
states. Its netlists use 45 or 46 of the partition's spares and 27 of the
top's (7 for the ID, 19 gates and a flop for the bridge), so those spares
have connected inputs and outputs.

Both revisions carry groups of spare cells in the partition and in the
top's strips (specification, section 15). Their inputs are held low by
tie cells and their outputs are open, so the netlists of the hand-off set
hold cells with unconnected outputs. The spare flops are in the scan
chains and on the clock trees, so the chains' lengths count them.

8. Hand-off set
===============

Release 1.2 is the release handed off for integration, in both
revisions. ``make handoff`` builds its sets in build/handoff/clipped_base
and build/handoff/clipped_final. The 1.1 layouts carry the bridge without
the mend of section 7, so they are built only as the base of the metal
change and no set is made of them. Both sets behave at a register reset
as the interface specification, section 8.2, states. Each set holds the GDS and netlist of
both levels (spur_chain.gds, spur_canceller.gds, spur_chain.v,
spur_canceller.v), the LEF and the Liberty, SPEF and mean flop insertion
of each corner (slow, typ, fast) of both levels, the SDC of each mode of
both levels, and a SHA256SUMS list. The top's GDS contains the partitions.

9. Timing across the partition boundary
=======================================

The partition's Liberty views are written from the routed layout, one
corner to a session, and model each arc from the partition's pins. They
leave out the following effects, which the top's sign-off therefore does
not see:

- The wire inside the partition from an input pin to its first cell. At
  SS it adds up to 23 ps of slew before that cell (run chain_close).
- The input slew's effect on the first cells inside, hold buffers
  included. Two scan paths of the final revision met timing at the top's
  sign-off and were 19.7 ps short flat, with 175 ps of slew at the
  partition's ``scan_in`` pin (run top_final).
- The clock pin's slew and load as seen by the partition's own tree,
  which the mean flop insertion gives for one slew only.

Each input pin of the partition's views therefore carries a slew limit of
280 ps, 40 ps below the cells' 320 ps, which the top's repair and sign-off
both read. A chip that uses the block's own views inherits the same gap at
its boundary and must time the block flat with the partitions' netlists
and parasitics, setup, hold and slew at every pin, as ``make flat_timing``
does here.
