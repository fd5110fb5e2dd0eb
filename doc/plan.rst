=====================================================
Spur canceller: specification, floorplan and clocking
=====================================================

1. Design
=========

The spur canceller removes known spurs from the receive baseband of a
handset modem. The modem's own clocks (DC-DC converters, memory, display)
leave tones at known frequencies in each receive chain. Eight chains (4x4
MIMO on two bands) each carry 16-bit I/Q samples at 61.44 Msps with a valid
strobe and no backpressure. For each of up to 16 spurs per chain (section
2), an NCO
set from the clock plan generates the spur's tone, a complex LMS loop
tracks the spur's amplitude and phase, and the synthesized tone is
subtracted from the chain.

The block is built in ASAP7 at 1.0 GHz. One chain partition
(``spur_chain``) is hardened and placed eight times under the top level
(``spur_canceller``), which holds the AXI4-Lite register block, the sample
port registers and the distribution of configuration and gain events.
Ports, registers and every outcome seen at them are given in the interface
specification.

2. Levels and sizes
===================

The partition parameter ``LANES`` (1 to 3) sets the number of lanes. A lane
serves one spur per cycle in 16 slots per sample, so a chain handles
16 x ``LANES`` spurs. ``LANES`` is set to the value whose first synthesis
count comes nearest the planned 25,000 partition cells. The counts of the
project's synthesis (ASAP7, 1.0 GHz, LVT, RVT and SLVT) are listed below.

=========  ============  ==============  ======  ==============
``LANES``  Spurs/chain   Cells           SRAMs   Distance
=========  ============  ==============  ======  ==============
1          16            19,617          2       5,383
2          32            36,382          4       11,382
3          48            53,905          6       28,905
=========  ============  ==============  ======  ==============

``LANES`` = 1 comes nearest, so a chain cancels up to 16 spurs, and the
block as a whole 128 spurs with 16 SRAMs. The plan's estimate had taken
21,000 cells besides the flops for two lanes, and the synthesized logic of
two lanes is about half as large again. ``LANES`` = 1 is the default, and
the top instantiates the partition without a parameter override. The
levels and their corrected planned sizes are listed below.

=========  ==================  =============================  ==============  =====
Level      Module              Instances                      Cells, planned  SRAMs
=========  ==================  =============================  ==============  =====
top        ``spur_canceller``  1                              4,200 own       0
partition  ``spur_chain``      8, ``u_chain0``..``u_chain7``  19,600          2
total                                                         161,000         16
=========  ==================  =============================  ==============  =====

The partition contains these units:

* slot sequencer (``chain_sequencer``): period start, overrun detection,
  latching of gain bank, plan buffer and spur enables, adaptation freeze
  and the slot count
* NCO lane (``nco_lane``): phase accumulation, 12-bit sine and cosine,
  and the tone store of two periods
* LMS update lane (``lms_lane``): residual times conjugate stored tone,
  shifted by the step, saturating weight add
* weight lane (``weight_lane``): updated weight's upper 16 bits times the
  new tone
* tone sum (``tone_sum``): sum across lanes and slots, double buffered
* sample path (``sample_path``): input register, saturating subtraction,
  output register and residual rounding
* configuration port (``chain_config``): per-chain registers and host
  access to the SRAMs

The top contains the AXI4-Lite slave (``axi_slave``), the bridge to the
chains (``chain_bridge``), the global registers and interrupt, the gain and
configuration distribution, the sample port registers of all chains, the
reset synchronizers and the scan clock muxes.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The clocks are listed below. Every clock has 30 ps of setup and 8 ps of
hold uncertainty.

============  ============  ========  ===========================================
Clock         Port          Period    Drives
============  ============  ========  ===========================================
``core_clk``  ``core_clk``  1.0 ns    partitions, sample port registers, gain
                                      events, bridge core side
``reg_clk``   ``reg_clk``   2.0 ns    AXI4-Lite slave, global registers, ``irq``
``scan_clk``  ``scan_clk``  10.0 ns   every scan flop in shift mode
============  ============  ========  ===========================================

``reg_clk`` is divided by two from ``core_clk`` by the chip's clock
generator and rises on alternate rising edges of ``core_clk``. The SDC
defines it as a generated clock of ``core_clk`` at its port, so paths
between the two domains are timed as synchronous paths of one core cycle.
No synchronizer sits between them. A signal that crosses from
``core_clk`` to ``reg_clk`` is held until the register domain has taken
it, and a request from ``reg_clk`` to ``core_clk`` is carried by a toggle,
so that the core domain takes it exactly once although it is stable for two
core edges.

``scan_clk`` is asynchronous to both. In test mode a clock mux wrapper
(``clock_mux``) at the top selects ``scan_clk`` for the core and the
register domain, so that shift runs from one clock source. The partition
has one clock port, ``core_clk``, which carries ``scan_clk`` in shift mode.

3.2 Modes
---------

Two modes are timed.

=========  ==================================  =========================
Mode       Case analysis                       Clocks timed
=========  ==================================  =========================
``func``   ``test_mode`` = 0, ``scan_en`` = 0  ``core_clk``, ``reg_clk``
``shift``  ``test_mode`` = 1, ``scan_en`` = 1  ``scan_clk``
=========  ==================================  =========================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.
Power and IR use TT.

3.3 Resets
----------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized by a two-flop synchronizer wrapper
(``reset_sync``) in its own domain and then applied synchronously. No flop
has an asynchronous reset, because no ASAP7 scan flop has one. The
synchronized core reset forces every lane clock gate on, so that gated
lanes are reset too. The effect of each reset and its minimum length are
given in the interface specification, section 8.

3.4 Clock distribution
----------------------

Every flop of the core domain, in the partitions and at the top, must
see the core clock within 30 ps of the others (R9), because all boundary
paths are register to register in one cycle. Each partition delivers its
clock pin to its flops through its own tree, so the top's job is to reach
the eight partition clock pins at one time and to hold its own registers
back to the partitions' mean flop arrival.

The core trunk is a binary tree of three levels of BUFx12f (LVT) from the
core clock mux to the eight partition clock pins. The mux stands in the
middle of the north strip beside the trunk's root buffer. The partitions'
clock pins lie at the middle of their north edges, one partition pitch
(49.248 um) apart, so the branch point of each level is the midpoint of
its group of pins and falls over a channel. Every pin is reached through
the same three buffers and the same wire: 98.5 um from the root to a
level-1 point, 49.2 um to a level-2 point and 24.6 um to the pin, plus the
drop from the row four rows above the partitions. The trunk nets are
routed on M6 and M7 at the minimum width and twice the minimum spacing
(64 nm). A wider trunk cannot be drawn legally: the technology LEF allows
only 32, 160, 288 nm and wider on these layers, the deck forbids even
multiples of the minimum (M6.W.3, M7.W.3) and wants every via as wide as
the wire it lands on, while the router's signal vias are 32 nm wide.
Synthesis maps each clock mux to a small AND-OR cell, so both muxes are
swapped to the LVT cell of twice the drive.

The top's own registers hang on taps of the same trunk, with short
leaves:

=========================  ===============================================  ===================
Group                      Tap                                              Leaf
=========================  ===============================================  ===================
sample registers           south tap (BUFx24) at each level-2 point, whose  one BUFx16f drop
                           net drops down the channel on M7                 buffer amid each
                                                                            partition's 66 or
                                                                            68 registers,
                                                                            driving them
                                                                            directly
north strip near a pair    north tap (BUFx8) at each level-2 point          built tree
middle of the north strip  tap on the root buffer's output                  built tree
(bridge, resets)
``reg_clk`` registers      the register clock mux, beside the core mux      built tree
=========================  ===============================================  ===================

The channels hold no rows, so the 155 um drop of a south tap has no
repeater. Its slew at the drop buffers is the weakest point of the clock
tree against the 60 ps limit at TT, and is read from the routed layout in
the run records.

Each tap then gets a chain of BUFx4 delay stages, so that its registers
meet the partitions' mean flop arrival: the mean arrival at the partition
clock pins plus the partition's mean insertion, which is written beside
its timing view for each corner. The chains are first set on placement
parasitics and set again after routing on the extracted layout, where an
LVT stage can be swapped to SLVT or RVT to move the FF arrival against the
SS arrival.

The budget at SS and FF is listed below, as the placement estimate of the
tree step (run top_trunk) and as read on the routed layouts of the base
and final revisions (runs top_close and top_final in runs/). Pin arrivals
and slews are read on the top with the partition's Liberty view, and flop
arrivals on the flat design.

==================================================  ==================  ==================
Item                                                SS (ps)             FF (ps)
==================================================  ==================  ==================
port to partition clock pins, placed                176                 105
port to partition clock pins, top_close             158.9 to 167.7      95.3 to 105.0
port to partition clock pins, top_final             161.4 to 167.3      97.1 to 102.8
slew at the partition clock pins, top_close         54.5 to 68.8        36.6 to 56.2
slew at the partition clock pins, release           53.0 to 76.2        -
partition clock pin to its flops, insertion view    233.1               151.5
partition clock pin to its flops, flat, top_close   243.0 to 246.2      156.0 to 157.8
partition flops (target of every top tap)           406, top_close      255, top_close
spread of the partition clock pins                  10 at most          10 at most
spread added by the pin slews and boundary          7 at most           7 at most
spread of the partitions' flop means                17 at most          17 at most
==================================================  ==================  ==================

The insertion view is written for an ideal edge at the partition's clock
port, while each copy's tree takes the slew of its own pin. The last trunk
net drives both pins of its pair and the two taps from one BUFx12f, so a
pin's arrival and its slew both follow the resistance of the routed wire
to it (531 ohm to ``u_chain0`` and 1,221 ohm to ``u_chain1`` in
top_close). Over the routed range a copy's flops move by 0.17 ps per ps of
pin slew at SS and 0.11 ps at FF, and its pin by 0.56 and 0.43 ps. A late
pin is therefore also a slow one, and its own tree adds about 0.3 ps of
spread for every ps of pin spread, in the same direction. Read flat, the
joined boundary net brings every copy 1 to 4 ps earlier than the partition
alone at the same slew, within 2 ps of each other. Nothing in the trunk
bounds the range of the pin slews, which was 14 ps in top_close and 23 ps
in the release run. At 0.17 ps per ps over a range of up to 30 ps, plus
2 ps at the boundary, the slews add up to 7 ps to the 10 ps of the pins,
so the partitions' flop means are budgeted 17 ps (11.9 ps in top_close,
14.9 ps in the release run). The two pins of a pair share their driver, so no buffer size on
the trunk can move one against the other. Equal drop wires, or a drop
buffer of its own for each pin, would be needed to hold the flop means to
10 ps.

The same ideal edge puts the balance target, the mean pin arrival plus the
insertion view, ahead of the partitions' mean flop arrival by 11 ps at SS
and 5 ps at FF in top_close. The taps are balanced to that target, so its
error falls into the share of the top's registers below.

Every 100 ps of flop insertion costs a sample port about 10 ps at setup,
because the input delay counts from a register's clock at its late
arrival while the capturing register is clocked early, 5% apart with no
common path credited. The window of a sample input path from its pin to
its register follows from section 12 with the figures above:

=======================================  ===========================================
Bound                                    Derivation
=======================================  ===========================================
setup at SS: path at most 254 ps         1000 - 650 - 30 (uncertainty) - 25 (setup
                                         of SDFHx1 at 20 to 80 ps of slew)
                                         - 0.10 x 407 (OCV)
hold at FF: path at least 45 ps          8 (uncertainty) + 12 (hold) + 0.10 x 255
                                         (OCV)
=======================================  ===========================================

The 30 ps of R9 applies at each corner to the mean clock arrival of each
register set (the flops of each partition, the top's core registers and
the ``reg_clk`` registers) against the mean of the top's core registers,
which is what the flat timing script measures. The skew of a set about its
own mean is not part of it, because each level's own timing covers it, and
neither is OCV between two flops that share no tree, because sign-off
counts it on every path. A partition set lies at most half of its 17 ps
spread from the partitions' average, and that average is held within
20 ps of the top's core registers, target error included, which leaves
1.5 ps. The ``reg_clk`` registers are held to the same 20 ps against the
core registers. The flat timing script checks the 30 ps itself, and
``make clock_spread`` the 17 ps.

Hold delay on these paths is taken from buffers, whose delay scales
between SS and FF like the wire and gates of the path, and not from the
HB delay cells, which are three to five times slower at SS than at FF. In
scan shift the same trunk carries ``scan_clk`` through both muxes, so the
balance holds in both modes.

4. Number formats and arithmetic
================================

4.1 Formats
-----------

All values are two's complement integers. The formats below are used by
the RTL, the reference model and the testbench alike.

==================  =====  ==============================================
Quantity            Bits   Meaning
==================  =====  ==============================================
x, r (I and Q)      16     input sample and cancelled output
y (I and Q)         23     tone sum, exact
e (I and Q)         8      residual rounded to 8 bits
phase               24     unsigned, 2^-24 cycle
frequency           22     signed, 2^-22 cycle per sample
c, s                12     cosine and sine, amplitude 2047
weight (I and Q)    24     signed, upper 16 bits weigh the tone
step shift          4      0 to 15
lane product        18     one spur's tone contribution, exact
==================  =====  ==============================================

4.2 Rounding and saturation
---------------------------

Two operators are used throughout. ``rnd(v, k)`` is (v + 2^(k-1)) >> k
with an arithmetic shift for k >= 1, and v for k = 0, so halves round
towards plus infinity. ``satN(v)`` limits v to [-2^(N-1), 2^(N-1) - 1].
Every rounding whose result can exceed its format saturates. The lane
product and the tone sum are sized so that they cannot overflow, and need
no saturation.

4.3 NCO
-------

The tone of a spur is t = c + j s = exp(+j 2 pi phase / 2^24). The table
index is p = phase[23:14] (10 bits), with quadrant q = p[9:8] and offset
k = p[7:0]. The quarter table holds Q[k] = floor(2047 sin(2 pi (k + 0.5) /
1024) + 0.5) for k = 0 to 255. The half-step offset makes the four
quadrants exact mirrors.

===  ===========  ==============
q    SIN(p)       COS(p)
===  ===========  ==============
0    Q[k]         Q[255 - k]
1    Q[255 - k]   -Q[k]
2    -Q[k]        -Q[255 - k]
3    -Q[255 - k]  Q[k]
===  ===========  ==============

COS(p) equals SIN((p + 256) mod 1024). The phase advances once per period
by the frequency word: phase' = (phase + 4 f) mod 2^24. A frequency word f
is therefore f / 2^22 cycle per sample, which spans +-fs/2 in 14.6 Hz steps
at 61.44 Msps. The sine table module (``sine_rom``) is generated by
model/gen_sine_rom.py.

4.4 One period of one spur
--------------------------

A period is started by each sample that is not an overrun (section 6.4).
In the period of sample x(n), each enabled spur of a lane that is on does
the following, with e = e(n), t_old the tone stored two periods earlier
(the tone that formed y(n)), t_new the tone of the phase read in this
period, and w the weight read in this period (zero while the spur's valid
bit for the latched gain bank is clear, section 6.5).

=====================  ==============================================================================
Step                   Value
=====================  ==============================================================================
residual               r(n) = sat16(x(n) - y(n)), for I and Q
rounded residual       e(n) = sat8(rnd(r(n), 8)), for I and Q
update                 d_I = rnd(e_I c_old + e_Q s_old, step), d_Q = rnd(e_Q c_old - e_I s_old, step)
weight                 w'_I = sat24(w_I + d_I), w'_Q = sat24(w_Q + d_Q), or w' = w while frozen
weight high            h = w'[23:8] (arithmetic), for I and Q
lane product           p_I = rnd(h_I c_new - h_Q s_new, 11), p_Q = rnd(h_I s_new + h_Q c_new, 11)
tone sum               y(n+2) = sum of p over the enabled spurs of the lanes that are on
=====================  ==============================================================================

The update is the LMS step w <- w + mu e conj(t). Its magnitude is below
2^20, so the saturation at 24 bits binds only on a weight near full scale.
The lane product is below 65,504 in magnitude, so the sum of 32 products
fits 22 bits and the sum of 48 products (``LANES`` = 3) 23 bits. y is
carried at 23 bits, exact for every legal ``LANES``. The subtraction saturates at 16 bits.
The residual rounds with saturation, because plain rounding of
r >= 32,640 gives 128, which reads as -128 in 8 bits and drives the loop
the wrong way.

In the same period the spur's phase is written back advanced by 4 f, t_new
is written into the tone store over t_old (the store keeps the 10-bit table
index, from which the tone is looked up again), and w' is written back unless
adaptation is frozen. With adaptation running, a spur's effective loop
gain is about 2^-(5 + step) per sample.

5. Slot schedule and the weight loop
====================================

5.1 Schedule of one sample
--------------------------

Cycle 0 is the core edge that captures sample n in the partition's input
register. The table below gives the schedule. D is the slot depth from the
SRAM read to the tone sum.

============  =================================================================
Cycle         Event
============  =================================================================
0             x(n) is captured; y(n) waits in the finished half of the tone sum
1             r(n) is registered and leaves the partition
2             e(n) is registered and sent to the lanes
3 + k         slot k (0 to 15) reads its plan, weight and tone store entries
3 + k + D     slot k's lane products enter the tone sum half of y(n+2)
32 or later   x(n+2) is captured, since periods are at least 16 cycles apart
============  =================================================================

The last slot's product must reach the tone sum by cycle 31, so
D <= 31 - 18 = 13. Slot k writes its weight and plan entries back at a
fixed stage fewer than 16 cycles after its read, so that the next period
reads the updated entries. The two halves of the tone sum are indexed by
the parity of the period. A period clears its half when it takes y(n) from
it at cycle 0 and accumulates y(n+2) into it from cycle 3 + D. The
accumulation windows of two consecutive periods never overlap, because a
period lasts at least 16 cycles and a window 16.

5.2 Slot depth
--------------

The planned pipeline of one slot is listed below. The RTL sets the exact
stage boundaries, and the interface specification is not affected by them.

================================  =======
Stage                             Cycles
================================  =======
SRAM read (218 ps clock to out)   1
table lookup, update multiply     2
update round, shift               1
weight add with saturation        1
tone multiply                     2
product round, lane sum           1
accumulate                        1
total D                           9 to 10
================================  =======

This leaves at least 3 cycles of the budget of 13 for wire stages and the
final revision.

6. Sequencer rules
==================

6.1 Latched state
-----------------

At the start of each period the sequencer latches the gain bank, the plan
buffer, the spur enables and the adaptation freeze for the whole period. A
gain event, a register write or a plan swap therefore never changes a
period that has started.

6.2 Gain events and freeze
--------------------------

The latched gain bank is the state of the last gain event that the period
sees (interface specification, section 4). Adaptation is frozen for F
periods, F = max(2, FREEZE_PERIODS), counted from the first period that
latches a gain event or a plan swap. F is taken from FREEZE_PERIODS in
that period, so a later write changes only later freezes. Every gain event
counts, whether its state differs or not. After a gain step the next two
outputs are formed with the old bank, so their residuals must not update
the new one; two periods is therefore the least freeze. After a core reset
the chain uses gain bank 0 and keeps adaptation frozen until a period
latches its first gain event.

6.3 Plan swap
-------------

A write of CONTROL.PLAN_SELECT takes effect at a period start. When the
latched buffer changes, the period freezes adaptation as a gain event
does, because the tone store still holds tones of the old plan, and it
clears every weight valid bit of the chain (section 6.5).

6.4 Overrun
-----------

A sample that reaches the partition fewer than 16 core cycles after the
sample that started the last period is an overrun. It starts no period,
updates nothing and leaves the chain as received (r = x) with the normal
latency. The chain sets STATUS.OVERRUN and signals an event to the top,
which sets the chain's bit of IRQ_STATUS.

6.5 Weight valid bits
---------------------

Weights are addressed by gain bank and slot, so both plan buffers share
them. Each spur has one valid bit per gain bank. A clear bit makes the
loop use a zero weight (I and Q) and makes a host read return zero
weights. The bits are cleared by a core reset and by a plan swap, and a
bit is set by an adapted write-back of its entry or by a host write of the
entry. Without them a plan swap would subtract the old plan's converged
tones at the new frequencies, which the signal does not contain.

6.6 Lane gating
---------------

Each lane's registers and SRAMs sit behind a clock gate wrapper
(``clock_gate``). A lane is on in a period when any of its spurs is
enabled in that period. The gate is open while the lane is on, while a
host access to the lane is pending, and while the core reset is applied.
Its enable changes at a period start, or in any cycle while the sequencer
is idle, so that an access to a gated lane completes without samples. When
a lane's last spur goes off, the gate closes at the second period start
after it, because the slot pipeline is not empty at the first one when
samples are 16 cycles apart. The tone sum takes each lane product by its
period tag and not by the present gate state. A lane keeps adaptation
frozen in the first two periods of each run of periods in which it is on,
because its tone store is stale.

A lane that is on advances the phase of all 16 of its slots and refreshes
their tone store entries, enabled or not, so a spur that is enabled in a
lane that is already on starts with a current tone store entry. A spur
that is not enabled neither updates its weight nor adds a product.

7. Memories
===========

Each lane has two SRAMs, both 1R1W on the lane's gated clock, so a chain
with one lane has two.

======  =====================  ============  =======================================  ===================
Role    Macro                  Words x bits  Entry                                    Address
======  =====================  ============  =======================================  ===================
plan    ``fakeregfile_32x46``  32 x 46       phase [23:0], frequency [45:24]          buffer x 16 + slot
weight  ``fakeregfile_64x64``  64 x 64       weight I [23:0], weight Q [47:24],       bank x 16 + slot
                                             step state [63:48]
======  =====================  ============  =======================================  ===================

The wrappers are ``sram_1r1w_32x46`` and ``sram_1r1w_64x64``. The kit's
fakeregfile models have other ports, so the project supplies its own
models (models/). A write takes the masked bits of the word, and a read in
the cycle of a write to the same word returns the old word. The loop
writes only the fields that it changes, through the write mask, so that a
host write of the step state is never undone by a write-back. The mask is
driven per field, so the mask pins of one field share a net. The plan SRAM
is read only for data that is used, once by each slot of a lane that is on
(section 6.6) and once by each host read of a plan entry, so none of its
reads is speculative.

The macros have typical Liberty only and carry a 10% derate. Their clock to
output is 218 ps and their setup and hold 50 ps. For IR the plan SRAM is
taken as 1.2 mW and the weight SRAM as 2.0 mW; both figures are estimates.
The kit's Liberty gives each clock edge 1.345 pJ, about 5.4 mW per SRAM at
1 GHz, so power and IR read a run-time copy of each Liberty with internal
and leakage power at zero, and sign-off adds the estimates above.

The step state's bits [3:0] are the spur's step shift for its gain bank.
Bits [15:4] are stored and read back and have no other function.

8. Host access to the SRAMs
===========================

The partition's configuration port takes one request at a time. A chain
register access taken alone is answered 8 core cycles after its AXI
handshake at edge A, in both revisions. Its response (``s_axi_bvalid`` or
``s_axi_rvalid``) is presented after edge A + 6 and is taken at edge A + 8
by a master whose ready is 1. The exception is the first access to a chain
after a register reset, which waits for that chain's outstanding access
(below). SRAM accesses are scheduled against the slot pipeline by these
rules.

* A read uses the first cycle in which no slot reads that SRAM. At
  61.44 Msps such a cycle comes at least every four samples.
* A pending write is classified at every period start against the latched
  bank and buffer. A write to an entry that the period visits is merged
  into that slot's own write-back in that period. The host's entry then
  replaces what the slot writes back, and for a weight entry the slot's
  product uses the host's weight.
* A write to any other entry is written directly in a cycle without a
  write-back, and only while no write-back to that entry is in flight.
* While the sequencer is idle and the lane pipeline has drained, every
  pending write is written directly, including one that was waiting to be
  merged.
* A host write of a weight entry sets that entry's valid bit.

With samples at 61.44 Msps or stopped, every access completes within 128
core cycles, counted from the AXI handshake that completes the access to
the first cycle of its response (``s_axi_bvalid`` or ``s_axi_rvalid``).
While samples arrive exactly 16 cycles apart, the slot schedule leaves no
free cycle, and an SRAM access waits until a gap of 17 cycles or more
comes. Register accesses are not affected, except the first access to a
chain after a register reset. Interactions as seen from the register
interface are given in the interface specification, section 9.

A register reset does not reach the chains, so a chain access that is
outstanding when it comes goes on in its chain and may still take effect.
The bridge of release 1.2 (section 15.5) sends a chain request only while
the AXI slave holds the access's command, so a request that is still
waiting for its chain (``cfg_req_ready`` at 0) is dropped by the reset and
is never sent with a later command's fields. A chain response counts as
the held access's answer only once that access's request has gone out. A
flag records this. It is set when the request is sent and cleared when the
slave takes a new command or holds none. The response of the outstanding
access arrives before its chain takes another request, so the bridge drops
it and it never answers a later access. The first access to that chain
after the reset therefore waits until the outstanding access has finished
and the chain is ready again, and is then sent and answered as usual.
Accesses to the other chains and to the global registers are not delayed.
At the nominal 61.44 Msps (samples 16 or 17 cycles apart) the outstanding
access has ended within the minimum length of the register reset. While
samples arrive exactly 16 cycles apart, an outstanding SRAM access waits
for the first gap of 17 cycles or more, and the first access to its chain
waits with it, without bound. The outcome at the ports is given in the
interface specification, section 8.2.

9. Top level
============

The AXI4-Lite slave processes one transaction at a time (interface
specification, section 5.1). The bridge turns each
chain access into one request on that chain's configuration port, which
carries 64-bit data, and returns its response. Entries wider than 32 bits
are written through a staging register in the bridge, and a read of an
entry's low word latches the whole entry (interface specification,
section 6). The bridge forwards every address of a chain's window, so new
chain registers need no change at the top.

The top registers every sample, gain and AXI port next to its pin, and the
partition registers every input and output at its edge. A sample passes
the top input register, the partition input register, the partition's
residual register and the top output register, which is 4 cycles from port
to port against the limit of 7.

10. Floorplan
=============

The data flow runs from south to north. Samples enter and leave on the
south edge, and configuration and gain events arrive from the north. The
eight partitions stand in one row, each in R0 and each touching a south
strip of port registers, so every chain is equally close to its pins.

The outline follows from the placed area of the partition at RTL freeze.
The placement of the frozen RTL measured 2,979 um2 of cells, taps and SRAM
(run chain_freeze in runs/), so a core of 728 sites by 562 rows
(5,965 um2) holds it at 50% utilization. A width of 728 sites keeps the
top about twice as wide as tall. The die adds one row at the south and
north edges, so that the edge rails keep their vias. The pitch is a whole
number of sites and of M5 tracks (a multiple of 0.432 um), so that every
copy's pins fall on the top's tracks. This outline, the pins, the SRAM
placement and the grid are kept by the final revision. The resulting
sizes are listed below.

=============================================  ==============================================
Item                                           Value
=============================================  ==============================================
partition die                                  39.312 x 152.28 um (728 sites, 564 rows),
                                               5,986.43 um2
partition core                                 39.312 x 151.74 um (562 rows), 5,965 um2
channel between partitions                     9.936 um (at most 12), no standard cells
partition pitch                                49.248 um (912 sites, 1,026 M5 tracks)
south strip, sample registers                  8.1 um
north strip, register block and distribution   25.11 um
die margin                                     4.05 um
top die                                        about 392 x 194 um, aspect 2.03
=============================================  ==============================================

In each partition, lane 0's two SRAMs stand flush with the west edge in MY,
so that their M4 pins face the logic. With two lanes, lane 1's would stand
flush with the east edge in R0. Each lane's NCO, update and weight logic sits beside
its SRAMs. The tone sum and the sample path sit at the south edge next to
the sample pins, and the configuration port at the north edge. The sample
pins of a partition face south and all others north.

11. Power grid and IR
=====================

The partition routes on M1 to M5. Its grid has M1 and M2 rails and M5
straps, and its supply pins are the M5 straps, which cross every SRAM and
join its M4 supply pins. The top routes on M1 to M7, and its M6 and M7
straps cover the die and join the partitions' M5 pins. M8 and M9 carry the
chip grid, which feeds the top's M7 straps where the chip's M8 straps
cross them. The static drop of 3% per rail is shared as 1.5% for the
partition and 1.5% for the top, because the two drops add. The
partition's own run is fed at the planned crossings of the top's M6 straps
over its M5 pins. The top's M6 straps alternate VDD and VSS every 2.7 um,
so that both strips and every partition are crossed by both nets every
5.4 um. The chip grid assumed for the top's own run is given in the
integration notes, section 4.

12. Timing budgets
==================

The sample ports have 650 ps of outside delay, which leaves
1000 - 650 - 30 = 320 ps from pin to register, less setup and OCV. The
top's sample registers therefore sit within 20 um of their pins. Gain
events leave 520 ps, the AXI ports 1,070 ps of the 2 ns register cycle and
``irq`` 1,170 ps. Partition boundaries are register to register, so each
partition port has a whole cycle less the top's wire and the skew between
the trees. A path from an SRAM output has about 700 ps after the derated
240 ps clock to output. No multicycle or false path inside one clock is
planned.

13. Test
========

Every flop is a scan flop (SDFH, with QN only, so chains invert). Scan
insertion is the project's own odb script. Each partition has four chains.
The top has 32 chains, each through a share of the top's flops and one
partition chain. Clock gates are the kit's ICG behind the ``clock_gate``
wrapper, with ``scan_en`` on the test enable. No chain ends on a
synchronizer's first stage, and a chain gets a lockup latch wherever it
passes from one clock tree to another.

14. Final revision
==================

14.1 Function
-------------

The final revision adds frequency tracking to the chain partition. For
each spur whose tracking is enabled, the loop turns the imaginary part of
conj(w) times d, with the weight w and its update d each rounded to 6 bits,
into a frequency increment through a programmable rounding shift, and adds
it to the spur's frequency word. Its purpose is to follow a spur whose
frequency differs slightly from its clock plan entry. Sections 1 to 13
describe the base revision and hold for the final revision unless this
section states otherwise. This section gives the arithmetic and the
pipeline of tracking. Its registers, the periods in which an increment is
taken, its timing and the outcome of each reset are given in the interface
specification, section 11.

The base revision is frozen and keeps building from its own RTL. The final
revision is a patch in eco/ that make applies to a copy of the RTL. It is
built from the base revision's floorplan database, which fixes outline,
pins, macro placement and power grid, and it is signed off as the variant
``final`` of each level's configuration, with a [frozen] table on outline
and pins. The new registers are reached over the existing configuration
port through the chain window, so the top's RTL, the partition's ports and
the top's ports do not change.

14.2 Tracking arithmetic
------------------------

The increment of one spur in one period is formed from the values below,
all in the formats of section 4.

* w = (w_I, w_Q), the weight read in the period, 24 bits signed, and zero
  while the spur's valid bit for the latched bank is clear (section 6.5).
  This is the weight before its update.
* d = (d_I, d_Q), the update of section 4.4, signed. Its magnitude is at
  most 128 x 2,895 = 370,560 at step 0, because the largest sum of the
  magnitudes of c and s in the sine table is 2,895, so d fits 20 bits.
* f, the frequency word read in the period, 22 bits signed.
* S, the chain's TRACK_SHIFT (0 to 15) latched for the period.

The steps are listed below, with rnd() and sat() as defined in section 4.2.

=====================  ===========================================================  ======================
Step                   Value                                                        Range
=====================  ===========================================================  ======================
weight, 6 bits         W_I = sat6(rnd(w_I, 16)), W_Q = sat6(rnd(w_Q, 16))           -32 to 31
update, 6 bits         V_I = sat6(rnd(d_I, 4)), V_Q = sat6(rnd(d_Q, 4))             -32 to 31
detector               P = Im(conj(W) V) = W_I V_Q - W_Q V_I                        -2,016 to 2,016, 12 bits
increment              a = rnd(P, S)                                                -2,016 to 2,016
frequency              f' = sat22(f + a)                                            22 bits signed
=====================  ===========================================================  ======================

W is rounded from the weight's upper 16 bits, the part that weighs the
tone. Each component is rounded on its own. A component of W is 0 while
the same component of w lies in -32,768 to 32,767, and it saturates for
w >= 2,064,384 and w < -2,129,920. A component of V is 0 for d in -8 to 7,
and it saturates for d >= 504 and d < -520. The sum f + a needs 23 bits
before it saturates.

Using the weight before its update loses nothing, because
Im(conj(w + d) d) = Im(conj(w) d) in exact arithmetic. Only the
roundings differ, and w is available in the same stage as d.

The phase write-back of the same period uses the frequency word that was
read, phase' = (phase + 4 f) mod 2^24, so f' first advances the phase in
the next period.

A test can use the following example of one spur in one period. The
stored tone is table index 0x150 (c_old = -970, s_old = 1,802), the step
shift is 6, e(n) = (-4, 6), w = (1,234,567, -876,543), f = 10,000, the
phase read is 0x200000 and S = 3.

======================================  ==================================================
Quantity                                Value
======================================  ==================================================
update sums                             e_I c + e_Q s = 14,692, e_Q c - e_I s = 1,388
update d                                rnd(14,692, 6) = 230, rnd(1,388, 6) = 22
new weight w'                           (1,234,797, -876,521)
W                                       rnd(1,234,567, 16) = 19, rnd(-876,543, 16) = -13
V                                       rnd(230, 4) = 14, rnd(22, 4) = 1
P                                       19 x 1 - (-13) x 14 = 201
a                                       rnd(201, 3) = 25
f'                                      10,025
phase written back                      0x200000 + 4 x 10,000 = 0x209C40
plan entry read back                    low word 0x29209C40, high word 0x00000027
phase read by the next period           0x209C40
phase written back by the next period   0x209C40 + 4 x 10,025 = 0x2138E4
======================================  ==================================================

With the weight negated, P = -201 and a = rnd(-201, 3) = -25. With
f = 2,097,140 and a = 25, f' saturates at 2,097,151.

14.3 Pipeline
-------------

The tracking path runs beside the weight update and the tone multiply of
each slot. Its stages are listed below. A stage is named by the registers
that it loads, counted from the SRAM read at stage 0, as in the RTL.

=======  ==========================================================================
Stage    Registers of the tracking path
=======  ==========================================================================
1        frequency word, with the plan entry, then carried to stage 6
4        w (the weight before the weight add) and d, in the weight update
5        W and V, each rounded and saturated to 6 bits
6        P plus the rounding bias 2^(S-1)
7        f', or the host's word, with the phase in the write-back registers
=======  ==========================================================================

The rounding rnd(P, S) is split over two stages. Stage 6 adds the bias
2^(S-1), or 0 for S = 0, to P in the same adder as the two 6 x 6
products, which gives a 16-bit value, and stage 7 shifts that value right
by S. For S of 12 to 15 the biased value is positive and below 2^S, so the
shift gives 0 without a case of its own. The logic into stage 7 then holds
only the 4-level shifter, the 23-bit add, the saturation and the host word
select, and the write-back stays at stage 7 as in the base revision.

The plan SRAM has one write port, and each slot makes one write-back per
period at stage 7. The frequency field's mask is set for a host write,
merged or direct, and for a slot that tracks, and is clear otherwise, so
an untracked word is never rewritten. A slot tracks when it adapts its
weight and its TRACK_ENABLE bit is set in the period's latched copy. It
adapts when its spur is enabled, adaptation is allowed for the chain and
the lane, and no host weight write is merged into it. Phase and frequency
of one slot land in the same write. A merged host plan write selects the
host's word for stage 7, so the increment of that period is discarded. The
host access rules of section 8 use the same stages as in the base
revision, so a direct write still waits while a write-back to its entry is
in flight, and an increment formed from an older frequency word never
overwrites it.

TRACK_ENABLE and TRACK_SHIFT are latched at each period start with the
spur enables (section 6.1). Each slot carries its tracking flag down the
pipeline. The sequencer keeps the latched shift once for each period
parity, as the rounded residual is kept, so that the last slots of a
period use their own period's shift in the stages that overlap the next
period. The new registers take the chain's synchronous reset like those
beside them, and the new pipeline flops are qualified by the slot valid
bits, so the minimum reset lengths of the interface specification,
section 8, cover them.

14.4 Verification
-----------------

The loop's stability awaits the approval of the modem systems team, and
this specification claims nothing about it, nor about how fast or how
closely a tracked spur settles. The final revision's bench compares every
output sample and every entry read with the reference model, bit for bit,
and checks the arithmetic of section 14.2 and the rules of the interface
specification, section 11, not the loop's performance.

Every run of the base revision's bench is repeated on the final revision
with every TRACK_ENABLE bit at 0, and must give the base revision's
result. The only difference expected is the response at chain offsets
0x00C and 0x010, which the base revision answers SLVERR. The runs that
cover tracking are listed below.

=====================  ================================================================
Run                    Content
=====================  ================================================================
track_basic            one tracked spur with adaptation running, including the worked
                       example of section 14.2
track_disabled         TRACK_SHIFT set with TRACK_ENABLE at 0, and a spur that is
                       tracked but not enabled
track_shift            every TRACK_SHIFT setting of the table below, and 12 to 15
track_saturate         frequency words at both limits
track_gain             gain steps and freezes while tracking, one enable across banks
track_swap             plan swaps and swaps back, with both buffers tracked
track_lane_gating      lanes gated off and on in mid-traffic, also off for one period
track_overrun          overruns between tracked periods, and the period of the first
                       moved tone
track_registers        read-back, unused bits, the periods a write applies to, and the
                       revision probe during and right after a core reset
track_host_writes      merged and direct plan and weight writes to tracked entries,
                       also with every TRACK_ENABLE bit at 0
track_host_reads       reads of tracked entries in mid-traffic
track_reset            each reset alone and both together at their minimum lengths in
                       mid-period, from a random start state, with a TRACK_ENABLE and
                       a TRACK_SHIFT access in the first cycle after each reset ends
=====================  ================================================================

The settings that these runs use are listed below.

=============================  =================================================================
Setting                        Values
=============================  =================================================================
TRACK_SHIFT                    0, 4, 8 and 15
step shift                     2, 4 and 6
FREEZE_PERIODS                 2 and 5
spur amplitude                 1,024 and 4,096 (16-bit samples)
spur offset from its word      +64 and -200 frequency LSB
frequency word at a limit      2,097,100 with offset +64, and -2,097,100 with offset -64
tracked spurs                  one spur, and 16 spurs of 1,024 with TRACK_ENABLE = 0x5A5A
events in mid-run              gain step, plan swap, merged host plan and weight writes, lane
                               gated off and on, core reset, register reset, both resets
=============================  =================================================================

14.5 Area and timing
--------------------

The requirements estimate the drop at about 8% of the partition's logic.
At the frozen placement the partition holds 2,643 um2 of cells and taps
beside 336 um2 of SRAM in a core of 5,880 um2. 8% more logic gives about
2,855 um2 of cells and taps, which with the SRAM fills about 54% of the
unchanged core. The project's synthesis of the final revision counts
20,758 cells against 19,617 for the base revision. The 1,141 added cells
include 233 flops, 110 of which carry the frequency word from stage 1 to
stage 6, and they add 155 um2 (6.4%) to the 2,430 um2 of standard cells.
Added to the frozen placement, they give about 2,800 um2 of cells and taps,
which with the SRAM fills about 53% of the core. These figures are
estimates until the final revision is placed.

The tracking stages 5 to 7 run beside the weight add of stage 5 and the
tone multiply of stages 6 and 7, and end in the write-back that stage 7
already makes. The slot depth D stays at 10 and the write-back at stage 7,
so the tone sum, the two-sample adaptation delay, the latency and the
cycles of every host access do not change. None of the three spare cycles
of section 5.2 is used, and they remain for wire stages. In the
synthesized netlist at SS, with ideal clocks and no wires, the path into
stage 7 arrives at 662 ps with 289 ps of slack, and the path into stage 6
has 298 ps, about as much as the weight add into stage 5 (303 ps). These
figures are estimates until placement.

15. Spare cells
===============

15.1 Purpose and mix
--------------------

Both levels of both revisions carry groups of spare cells, so that a
functional fix found after the base layers are released can be made in
the metal layers alone. A fix of this design is expected to need a gated
enable, an extra register stage, or an inverted or masked status bit, and
the spare mix of each level follows that list and the level's own cell
use.

The partition's commonest functions in the release 1.0 layout are
buffering (2,856 cells), scan flops (2,185), XNOR2 (1,956), inversion
(1,702), AO21 (1,616), NOR2 (1,463), OA21 (1,364) and NAND2 (1,237). The
top's cells are mostly buffers (4,963 of 8,945), then inverters, AO21,
AND2, NOR2, NAND2 and scan flops. The top holds no XOR or clock gate. The
mix of one group at each level is listed below. Every spare is an LVT cell,
like the flops and clock buffers.

=====================  =====================  ========================
Cell                   Partition group        Top group
=====================  =====================  ========================
INVx2                  2                      1
BUFx2                  1                      -
NAND2x1                2                      1
NOR2x1                 2                      1
AND2x2                 1                      -
AO21x1                 1                      -
AOI21x1                1                      1
OAI21x1                1                      -
XNOR2x1                1                      -
SDFHx1 (scan flop)     2                      1
ICGx1 (clock gate)     1                      -
TIELOx1 (tie)          1                      1
spares in a group      15                     5
=====================  =====================  ========================

15.2 Count and spread
---------------------

The groups are created after global placement and legalized with the
rest of the cells. Every standard cell of a level's core must lie within
20 um of the centre of a group, which bounds the new wire of a fix. The
distance is measured from the placed database by ``make
spare_reach_chain`` and ``make spare_reach_top``, which also hold every
group to its full mix and every member to within 5 um of its group's
centre. On a layout changed by a metal-only change (``SPARE_CHANGED=1``)
the same check lists every used spare, fails if a used spare's input is
open or an unused spare lost its tie, and reports, without a limit, the
reach that the spares left still give for each function.

The partition's 14 groups stand in 14 rows, 10.8 um apart, alternately on
the west and east quarter lines of the core. The SRAMs at the west edge
hold no cells, so no group is moved for them. This gives about 1% of the
partition's cells. The top's cells lie only in the two strips, because the
channels between partitions hold no standard cells (section 10), so the
channels carry no spares. A strip is long and narrow, so the spread and
not the share sets the count: 16 groups along the north strip and 12 along
the south strip, each on the strip's centre line, give about 1.5% of the
top's cells. The figures below come from the routed base revision of the
release 1.1 run (runs/release_1_1.rst).

==============================  ===========  ===========  ===========
Item                            Partition    Top, north   Top, south
==============================  ===========  ===========  ===========
groups                          14           16           12
spares                          210          80           60
tie cells                       14           16           12
spare area                      29.60 um2    11.43 um2    8.57 um2
worst distance to a group       18.02 um     17.26 um     16.66 um
==============================  ===========  ===========  ===========

The spares are 1.00% of the partition's 21,054 routed cells and 1.55% of
the top's 9,046. In the final revision they are 0.94% of the partition's
22,371 cells, with every cell within 17.78 um of a group. The spares add
0.5 to 0.6 points to the partition's placed utilization: 50.5% in the base
and 53.4% in the final revision, against 50.0% and 52.8% in release 1.0.
The outline, pins, SRAM places and grid are unchanged.

15.3 Connections
----------------

One TIELO in each group holds every spare input low, so that no input is
tied to a rail directly, and every output is left open. The logic spares,
the ties and the tie nets are ``dont_touch``, so that repair neither sizes
nor removes them. The spare flops and clock gates stay free, since a
``dont_touch`` clock sink stops the tree builder and repair cannot buffer
scan enable past a ``dont_touch`` load. Each spare flop's clock pin is on
the free clock net of its nearest flop (``core_clk`` in the partition,
``core_clock`` or ``register_clock`` at the top), so the tree builder
clocks it, its test enable is on ``scan_en``, and the scan stitch puts it
in a chain. Using a spare flop therefore needs no new clock or scan wire.
The spare clock gate's test enable is on ``scan_en``, and its clock pin is
tied low. A metal-only change that uses it moves its clock pin to the
nearest leaf of the core clock tree.

The partition's four chains hold 2,213 scan flops in the base revision
(chains of 554, 553, 553 and 553) and 2,446 in the final revision (612,
612, 611 and 611), 28 of them spares in each. The top's 28 spare flops
join the top chains of the partition column in which they stand, ahead of
that partition's chain.

15.4 Metal-only change
----------------------

A late fix is made on the routed database of each level that it touches.
The session must not extract parasitics before it routes, because the
extraction rewrites every wire of the block and the detailed router then
fails on nets that the change never reached (runs/slew_route.rst). The
session starts an incremental global route, clears ``dont_touch`` on the
spares that it uses and on their tie net, moves their inputs from the tie
net to the nets of the fix, destroys the wires of every net whose pins
changed, ends the incremental global route and runs the detailed router
with the flow's settings. No cell is added, moved or resized, so the
cells' layers and the supply grid stay as released. The router keeps the
wires of every other net.

A spare flop that becomes a new register stage is already clocked by the
tree and shifted in its chain, so only its D pin and its QN load change,
and the chain's length and order stay. A gated enable uses the spare clock
gate: its clock pin moves from the tie to the nearest leaf net of the core
clock tree, and the clock pins of the flops it gates move to its output.
That adds one gate delay to their clock insertion, which flat timing must
judge. A changed level is then signed off again with the same limits, and
the top's flat timing reads it with the other level.

15.5 Release 1.2: STATUS.CLIPPED and the register-map version
--------------------------------------------------------------

Release 1.2 adds a sticky status bit per chain, STATUS.CLIPPED, and moves
the register map's version in ID from 0x01 to 0x02 (interface
specification, sections 5.3 and 6.2). Both revisions take the change as a
metal-only change of their own 1.1 routed databases, by the procedure of
section 15.4. The RTL of the change is a patch of the 1.1 sources
(eco/clipped/rtl.patch), written as the spares build it:

- ``sample_path`` registers ``clip_sample`` in every cycle, without reset,
  as the OR of the two channels' saturation. A channel saturates when the
  exact difference x - y lies outside -32768 to 32767.
- ``clip_event = started & clip_sample``, where ``started`` is the
  registered ``period_start``. An overrun sample starts no period, so it
  never sets the bit.
- ``chain_config`` holds ``clipped_flag`` with a synchronous reset. The
  event sets it. Otherwise a register write to index 2 with bit 6 set
  clears it, so an event in the cycle of the clearing write leaves it set.
  A read of index 2 returns it in bit 6.
- ``global_regs`` answers ID with 0x53504302.

Release 1.2 also carries a change of the bridge (``chain_bridge``) in the
top of both revisions, as part of the same metal-only change. It drops the
request and the late response of a chain access that a register reset
leaves outstanding (section 8). Its RTL is eco/clipped/rtl_bridge.patch:

- every request is masked with ``forward``, which is 1 while the slave
  holds a chain command, so a request that waits for its chain is dropped
  when the slave stops holding the command;
- ``request_sent`` is set in the cycle after a request register
  (``cfg_req_valid``) is 1, holds while the command is neither new nor
  gone, and clears with ``forward`` at 0;
- a chain response counts only while ``request_sent`` is 1.

Function and netlist taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed netlist keeps the names of its registers and ports, but not of
its gates and internal nets. Each tap is therefore found by what it
computes: flow/metal_eco/plan.py simulates the 1.1 routed netlist on 2,048
random words, with the sample and tone registers driven so that the
residual lies near and beyond full scale, and takes the nearest net whose
value equals the wanted function of named registers on every word. A
rebuild that renames gates gives the same edit, and a tap that no net
carries stops the plan.

The saturation is not a single net of the 1.1 netlist (synthesis merged
it into the output multiplexers), so the spares rebuild it. With the tone
y (22 bits) and the sample x, the difference stays within 16 bits exactly
when y[21:16] all equal m = maj(x[15], b, y[15]), where b is the borrow out
of x[14:0] - y[14:0]. The borrow is one net of each subtractor, found by
its function. A channel then takes 15 gates: three for m, five for
y[21:16] all ones and m, five for all zeros and not m, and an AO21 that
joins them. A NAND2 of the two channels gives ``clip_sample``'s D.

The taps are listed below. The partition's taps are the same in both
revisions except the STATUS decode: the plan takes the register index
width (2 bits in the base, 3 in the final) from the decode that the
overrun flag's clear uses in the same netlist.

==============================  ============================================================
Tap                             Found as
==============================  ============================================================
x[15], y[21:15] per channel     QN nets of ``sample_*[15]`` and ``next_tone_*[21:15]``
borrow b per channel            the net equal to x[14:0] < y[14:0] (its complement in I;
                                in Q only the true polarity exists, so a spare inverter
                                takes it)
register write                  the net equal to ANSWER & held_write & ~held_error
ANSWER                          the one-hot state bit that gates ``cfg_rsp_error``'s D
read completion                 READING & ``stage_read[1]`` of the lane: a net of the base;
                                in the final no net carries it, so a NOR2 of the two
                                registers' QN nets builds it
STATUS index                    ``held_address[1:0]`` or ``[2:0]``, by the overrun clear
held_data[6], started           their registers' QN nets
reset                           a net equal to ~reset_n
read data bit 6                 the D pin of ``cfg_rsp_rdata[6]``, moved to an AO21
Top: read outside the windows   the net equal to busy & ~cmd_write, and the net equal to
                                ~window_hit of ``read_addr[15:12]``
Top: ID offset                  QN nets of ``read_addr[3:2]``
Top: read data bits 0 and 1     the D pins of ``s_axi_rdata[1:0]``, moved to the spares
==============================  ============================================================

Bit 6 of the read data register becomes D | (ANSWER & ~read_done & STATUS
index & flag). A completed entry read has priority over the register
answer there. The state is one-hot, so the term matters only in states
that the machine never reaches, but equivalence compares every state, and
READING is the state bit for which the synthesised changed RTL gives that
priority. The plan checks every new D pin against the synthesis of the
changed RTL on the same random register values, and stops on a mismatch.

At the top, bit 0 becomes D & ~id_read and bit 1 becomes D | id_read,
where id_read is a captured read outside the chain windows with
``read_addr[3:2]`` = 0.

The bridge change is mapped with the ID change by flow/metal_eco/bridge.py.
Synthesis merged the request and response logic with the address decode,
so its edits are found by function in the same way, as listed below.

==============================  ============================================================
Tap or edit                     Found as
==============================  ============================================================
request mask                    the 23 pins at which the synchronized core reset enters
                                logic that reaches only the D pins of ``cfg_req_valid`` and
                                ``request_waiting``. They move to core_rst_n & forward,
                                which masks every request with forward. The pins are split
                                by polarity into runs at most 45 um apart in x, four in
                                all, each driven by its own NOR2 (true polarity) or NAND2
                                (complement)
forward, core reset             the nets equal to the bridge's forward term and to
                                core_rst_n, and core_rst_n's complement. The complement of
                                forward comes from a spare inverter, because the netlist's
                                own drives the bridge's logic and the new loads would take
                                its slew past the limit
request registers               QN nets of ``cfg_req_valid[7:0]``, OR-ed by four NAND2, two
                                NOR2 and a NAND2
new command                     the net equal to cmd_toggle ^ command_seen
response cut                    the two nets at which the response multiplexer joins chains
                                0 to 3 and 4 to 7. Each candidate is gated in simulation
                                until hold_valid and hold_error take the changed function,
                                and each is then OR-ed with ~request_sent by a NOR2 and an
                                inverter
``request_sent``                the spare flop on the core clock nearest the bridge's
                                registers, D from three NOR2
==============================  ============================================================

The request mask reaches into existing logic, so the plan also simulates
the whole edited netlist with the new gates and compares every register's
D pin with the synthesis of the changed RTL, on the same random register,
port and partition output values. At the top of each revision it compares
914 registers. flow/metal_eco/bridge_probe.py shows the comparison failing
with the reset pins left in place, with the response gating left out and
with a NAND2 for the flag's last NOR2 (``make bridge_probe``).

Spares used
~~~~~~~~~~~

Each gate takes the nearest free spare that can serve it, in the order of
the network, near the mean of its inputs' places. A cell can stand in for
a missing function: AO21 with B on the tie serves as AND2, OAI21 or AOI21
with both A pins joined as NAND2 or NOR2, AOI21 with B on the tie as
NAND2, and XNOR2 with B on the tie as an inverter. The partition uses 43
logic spares and two spare flops of its 210 in the base (44 and two in the
final), and the top 26 logic spares and a spare flop of its 140, in groups
03 to 10 of the north strip. At the top the response gating and the
request mask take the nearest spares first, because they lie on the
change's longest paths (from the partitions' responses to the enable of
the 64 data registers, and from the request registers to ``cfg_req_valid``).

==================  =================================  =======================  ==================
Level               Spares (base)                      Farthest load            Left
==================  =================================  =======================  ==================
partition           43 gates, 2 flops (groups 00,      51 um (``fit_q`` to      165 of 210
                    01, 02, 03, 04, 05, 08, 10, 12)    ``clip_d``), base
top                 26 gates, 1 flop (groups 03 to     120 um (the request OR   113 of 140
                    10)                                tree), base
==================  =================================  =======================  ==================

The full list with places and distances is written by the plan to
reports/eco_plan.txt of each changed build; runs/metal_eco.rst keeps it
for the release run. The partition's groups 00 to 03 give 31 of their 60
spares, since the saturation logic sits at the subtractors. The spare
check reports, on each changed layout, every used spare and the reach
that the spares left still give (runs/metal_eco.rst).

Register stage and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample path lies at the partition's south edge and the chain registers
at its north end, 130 um apart. ``clip_sample`` stands in group 01, beside
the subtractors, so the saturation logic stays within 33 um, and only a
register output crosses the partition. The register costs one cycle: the
bit is set at edge R + 1 after the residual's edge R instead of at R, and
the interface states the read cycle with it. The event then passes one
NOR2 and two NOR2 levels into ``clipped_flag`` in group 12.

The paths through the spares read as follows in the base partition
(flow/metal_eco/eco_paths.tcl on sign-off's parasitics of a trial run of
the change; the release figures are in runs/metal_eco.rst):

====================================  ==============  ==============
Endpoint                              Setup, SS (ps)  Hold, FF (ps)
====================================  ==============  ==============
``clip_sample`` D (spare flop)        +170.0          +90.4
``clipped_flag`` D (spare flop)       +503.8          +71.4
``cfg_rsp_rdata[6]`` D                +391.3          +37.2
====================================  ==============  ==============

The clip path starts at the tone registers and passes the borrow net at
the end of the subtractor, and it is the longest of the change. Hold on
the short paths is met by the spare gates and their wire alone: the
shortest is the flag's own loop (QN, NOR2, NOR2, NOR2, D on one clock
pin), and the read path from the flag's inverter to ``cfg_rsp_rdata[6]``.
No delay cell is among the spares and none is needed.

Masks
~~~~~

No cell is added, removed, moved or resized, and the fill stays, so the
base layers keep their masks. The change's wires are routed on M2 to M4
only, in a scratch session in which every other net is held as special
wiring with exactly its shapes, patches included (flow/metal_eco/
hold_route.py), so no other net's wires change. Their new vias to cell
pins add V1 cuts and M1 enclosures. The nets whose pins change lose their
old wires, and six tapped nets of the partition and one of the base top had M5
segments, so M5 and V4 lose those shapes and take no new ones. The masks
that change are therefore M1, M2, M3, M4, V1, V2 and V3 at both levels,
and, by removal only, M5 and V4. ``[frozen]`` holds M6 to M9 and V5 to V8
at both levels, with the base layers, pins and outline.

The detailed router does not hold its routes to the corner-to-corner
spacing of M2 and M3 (20 nm) against held special wiring as it does
against routed nets. A first route of the base partition's change passed
LVS and ``[frozen]`` but left 37 such faults between changed and held nets
(11 on M2, 26 on M3), which sign-off's routing and DRC checks report.
Held wiring drawn 3 nm wider, and a double-spacing rule on the changed
nets, did not converge (the second crashed the router). hold_route.py
therefore checks each clean scratch route: it copies the new wires into
the edited database and runs the router's own checker (``drt::check_drc``)
on the whole layout. Each marker between a routed net and another owner
becomes a routing obstruction of the scratch session, on its layer and
over its box, which keeps the changed net's wire end out of the gap
between the two corners, and the changed nets are routed again, up to
six routes in all. The obstructions stand only in the scratch session.
An obstruction at a pin can leave the router no way in: where a scratch
route leaves a fault, the obstructions within 1 um of it are given up for
good, or, with none so near, a held net in the fault is routed again
(below). Where the router stops on a net, the best route so far is kept. The route with the
fewest markers is kept. A marker of one net against itself gets no
obstruction, since it would stand on that net's own wire.

The faults that the kept route leaves are corners of two wire ends on
neighbouring tracks, 18 nm apart across the tracks and a few nanometres
apart along them. flow/metal_eco/corner_patch.py clears each one that
lies between a routed net and another net with a patch on the routed
net: its wire end is lengthened along the track until the two ends
overlap by 2 nm. The two wires then run side by side at the track gap of
18 nm, the minimum spacing, and no corner pair is left. The router's
checker then reads the whole layout again, and a patch that stands beside
a new marker is taken back. Held wires keep their shapes, and no net joins
the routed ones.

The kit's deck, as sign-off runs it, reads sampled windows of a large die.
Its line-end rules also drop every marker that touches an edge of the
wrong class, and a gap between two wire ends touches the long sides of
both wires, so those rules never fire on plain wires. Its corner rule
drops a marker that touches a pair of long edges under 20 nm apart,
which wires on neighbouring tracks form. Each changed level's sign-off
therefore also runs rules/metal_gaps.drc, an own deck that measures these
gaps on the whole layout by the length of each edge. Its rules are the
deck's, as each is described, on M2 and on M3:

=======  ==========================================================  ===========
Rule     Edges that face each other                                  Least gap
=======  ==========================================================  ===========
S.2      one of 36 nm or less and one over 36 nm                     25 nm
S.3      both of 24 to 36 nm                                         27 nm
S.3-4    one of 24 nm or less and one of 24 to 36 nm                 27 nm
S.4-5    both of 24 nm or less                                       31 nm
S.6      two corners with no parallel run                            20 nm
=======  ==========================================================  ===========

The deck names no rule for the pair of S.3-4, which falls between S.3 and
S.4-5, so it is held to the lesser of the two. On every 1.1 layout the own
deck finds M3.S.2 at the grid's via stacks, whose M3 pads end in an edge
of 34 nm 18 or 21 nm from a signal wire on the next track. The kit's
technology LEF, which the router follows, asks 18 nm there, since it
treats only ends under 25 nm as line ends. These pads and wires belong to
the frozen layout, so the metal-only change keeps them, and they stand
as open items (signoff/pending).

The number of nets whose pins change bounds the nets that sign-off may
find rerouted: a new net for each gate output, and each existing net that
gains a load (a tap or a spare flop's output) or loses a pin (a tie net,
the old net of a moved pin). The plan counts 82 in the base partition
(43 new, 39 existing), 85 in the final partition (44 new, 41 existing), 60
at the base top (26 new, 34 existing) and 58 at the final top (26 new, 32
existing). Where the scratch
route cannot clear a fault against a held net, hold_route.py routes that
net again with the changed ones and names it, at most 2 held nets a level;
in the final partition ``net1286`` beside group 01 is one. Each bound is
the count plus those 2: the sign-off goals hold the changed layouts to 84
(base partition), 87 (final partition), 62 (base top) and 60 (final top).

Yosys numbers the registers that have no name of their own in the order in
which it writes them, so the change's RTL moves the numbers of three
partition registers that it never touches (``_36326_`` to ``_36328_`` in
the base). Sign-off pairs registers by name first, and with the numbers
moved it paired them wrongly and failed. The synthesis that sign-off
reads therefore gives them their released numbers, found by their next
states (flow/metal_eco/register_names.py, which stops unless exactly one
pairing fits).
