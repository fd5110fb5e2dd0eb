===============================
Spur canceller: interface
===============================

1. Overview
===========

This document gives what is seen at the ports and registers of
``spur_canceller`` and of its partition ``spur_chain``, fully enough to
verify the block from. The arithmetic of the cancellation is given in the
specification, section 4, and the reference model
(model/spur_model.py) follows it bit for bit. Cycle counts are core_clk
cycles, and an edge is a rising edge of core_clk.

2. Top ports
============

The top's ports are listed below. Chain c (0 to 7) uses bits 16c to
16c + 15 of each sample bus, bit c of each valid and bits 2c to 2c + 1 of
``gain_state``.

====================  =====  ======  ==========  ======  ==========================================
Port                  Dir    Width   Clock       Edge    Function
====================  =====  ======  ==========  ======  ==========================================
``rx_in_valid``       in     8       core_clk    south   sample valid, one bit per chain
``rx_in_i``           in     128     core_clk    south   in-phase samples
``rx_in_q``           in     128     core_clk    south   quadrature samples
``rx_out_valid``      out    8       core_clk    south   cancelled sample valid
``rx_out_i``          out    128     core_clk    south   cancelled in-phase samples
``rx_out_q``          out    128     core_clk    south   cancelled quadrature samples
``gain_valid``        in     8       core_clk    north   gain event, one bit per chain
``gain_state``        in     16      core_clk    north   LNA gain state, 2 bits per chain
``s_axi_awaddr``      in     16      reg_clk     north   write address (byte)
``s_axi_awvalid``     in     1       reg_clk     north
``s_axi_awready``     out    1       reg_clk     north
``s_axi_wdata``       in     32      reg_clk     north
``s_axi_wstrb``       in     4       reg_clk     north
``s_axi_wvalid``      in     1       reg_clk     north
``s_axi_wready``      out    1       reg_clk     north
``s_axi_bresp``       out    2       reg_clk     north
``s_axi_bvalid``      out    1       reg_clk     north
``s_axi_bready``      in     1       reg_clk     north
``s_axi_araddr``      in     16      reg_clk     north   read address (byte)
``s_axi_arvalid``     in     1       reg_clk     north
``s_axi_arready``     out    1       reg_clk     north
``s_axi_rdata``       out    32      reg_clk     north
``s_axi_rresp``       out    2       reg_clk     north
``s_axi_rvalid``      out    1       reg_clk     north
``s_axi_rready``      in     1       reg_clk     north
``irq``               out    1       reg_clk     north   interrupt, active high, level
``core_clk``          in     1                   north   1 GHz core clock
``reg_clk``           in     1                   north   500 MHz, core_clk divided by two
``core_rst_n``        in     1       async       north   core domain reset, active low
``reg_rst_n``         in     1       async       north   register domain reset, active low
``scan_clk``          in     1                   north   100 MHz shift clock
``test_mode``         in     1       static      north   selects scan_clk for both domains
``scan_en``           in     1       scan_clk    north   scan shift enable
``scan_in``           in     32      scan_clk    north   scan chain inputs
``scan_out``          out    32      scan_clk    north   scan chain outputs
====================  =====  ======  ==========  ======  ==========================================

In functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_in``
is ignored. With ``test_mode`` at 1 both domains run from ``scan_clk``, so
the register domain is no longer clocked on every other core edge. The
samples, the chains and the AXI registers then work as in functional mode,
counted in ``scan_clk`` edges, but the bridge's timing of section 10 and
the clearing of IRQ_STATUS are specified for functional mode only: in test
mode an overrun event is held at the top and its IRQ_STATUS bit cannot be
cleared until a reset. Test mode serves scan test, whose patterns come from
the netlist. The scan chains are stitched in layout, so ``scan_out`` is 0
in the RTL, and shift, in which ``scan_en`` holds every lane clock gate
open, is seen only in the netlist. In shift the tester must change every
input between 1 and 3 ns after the ``scan_clk`` edge, and reads the outputs
from 7 ns after the edge until the next one.

3. Sample interface
===================

A sample is transferred in each core cycle in which its chain's
``rx_in_valid`` bit is 1. There is no backpressure. Every sample leaves
on ``rx_out_*`` exactly 4 cycles later: a sample sampled at edge E is
presented after edge E + 3 and sampled by the receiver at edge E + 4. The
output's valid follows the input's valid with the same delay, and
``rx_out_i`` and ``rx_out_q`` hold their last value while the valid is 0.
The start of a core reset is the exception: samples sampled at edges
Tf - 1 to Tf + 1 of section 8.1 still change them, with the valid at 0.

The nominal rate is 61.44 Msps, so samples arrive 16 or 17 cycles apart. A
sample that arrives fewer than 16 cycles after the sample that started the
chain's last period is an overrun (specification, section 6.4). It leaves
unchanged (r = x) and sets STATUS.OVERRUN.

The first two periods after a core reset subtract nothing (y = 0).

4. Gain events
==============

A gain event is a cycle in which a chain's ``gain_valid`` bit is 1. It
carries the chain's new LNA gain state (0 to 3) on ``gain_state``. A gain
event sampled at edge G applies to every period whose sample is sampled at
``rx_in_valid`` at edge G or later, so an event in the same cycle as a
sample applies to that sample's period. Of several events before one
period, the last one gives the bank. Every event restarts the adaptation
freeze (specification, section 6.2).

5. Register interface
=====================

5.1 Transactions
----------------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data and runs on
``reg_clk``. It processes one transaction at a time. While it is idle,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1, and it
takes the write address and the write data in any order. A write is
processed once both have arrived. While a write waits for its address or
its data, the slave takes and processes a read, and takes the missing half
of the write after the read has been answered. When a complete write and a
read are taken at the same edge, the write is processed first. The read is
then made at the edge at which the write's response is taken, and section 8
applies to it from that edge. A read held behind a write whose response is
taken after a core reset has ended is therefore answered OKAY with the
chain's value after the reset. Address bits [1:0] are ignored.

A write with ``s_axi_wstrb`` other than 4'b1111 has no effect and is
answered with SLVERR. A write or read of an address that is not listed
below, and any access in a chain window that the chain refuses, is
answered with SLVERR (2'b10). Every other response is OKAY (2'b00).

5.2 Address map
---------------

The address space is divided into windows of 4 KB.

==================  ======================  ======================================
Address             Window                  Contents
==================  ======================  ======================================
0x0000 - 0x0FFF     global                  registers of section 5.3
0x1000 - 0x8FFF     chain c at 0x1000(c+1)  chain registers and entries, section 6
0x9000 - 0xFFFF     none                    SLVERR
==================  ======================  ======================================

5.3 Global registers
--------------------

The global registers are in the register domain.

=======  ==============  ======  ===========  ==============================================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  ==============================================================
0x000    ID              RO      0x53504302   block identifier [31:8] and version of the global register map [7:0]
0x004    CONFIG          RO      0x00001018   [3:0] chains (8), [7:4] lanes (1), [15:8] spurs per chain (16)
0x008    IRQ_STATUS      W1C     0            [7:0] chain c has signalled an overrun
0x00C    IRQ_ENABLE      RW      0            [7:0] enables bit c of IRQ_STATUS onto ``irq``
=======  ==============  ======  ===========  ==============================================================

``irq`` is 1 while any bit of IRQ_STATUS and IRQ_ENABLE is 1 in both.
Bits [31:8] of IRQ_STATUS and IRQ_ENABLE read 0, and writes to them are
ignored. A write to ID or CONFIG has no effect and is answered OKAY. Other
offsets of the global window answer SLVERR.

Status timing is counted at the top ports. E is the edge at which the top
samples a sample (section 3), and A is the reg_clk edge of an access's AXI
handshake, for a write the later of AW and W. An overrun sampled at edge E
sets its chain's IRQ_STATUS bit at the first reg_clk edge after E + 3, and
``irq`` follows at the same edge. A write of 1 to an IRQ_STATUS bit clears
it at edge A + 2. An event that sets the bit at that same edge leaves it
set, so an overrun sampled at A - 3 or later survives the clear.

The version field counts changes of the register map. It is 0x01 in
release 1.1 and 0x02 from release 1.2, which adds STATUS.CLIPPED
(section 6.2). CONFIG and every other register are the same in all
releases.

6. Chain window
===============

6.1 Layout
----------

Each chain window holds 32-bit registers and 64-bit SRAM entries. The
bridge treats offsets below 0x400 as registers and offsets from 0x400
upwards as entries. Spur s is slot s mod 16 of lane s / 16.

=============  ======================================================  ==========
Offset         Contents                                                Width
=============  ======================================================  ==========
0x000 - 0x3FF  chain registers, section 6.2                            32
0x400 - 0x7FF  plan entry (buffer b, spur s) at 0x400 + 0x200 b + 8 s  64
0x800 - 0xFFF  weight entry (bank g, spur s) at 0x800 + 0x200 g + 8 s  64
=============  ======================================================  ==========

An access that reaches the chain for an entry of a spur that the chain
does not have (s >= 16 x ``LANES``, so s >= 16) answers SLVERR. Section
6.4 lists the entry accesses that reach no chain.

6.2 Chain registers
-------------------

The chain registers are in the partition's core domain. A core reset
returns them to their reset values.

=======  ==============  ======  ===========  ===================================================================================================================================================================================================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===================================================================================================================================================================================================================
0x000    SPUR_ENABLE     RW      0            [16 x LANES - 1:0] spur s is enabled
0x004    CONTROL         RW      0x00000200   [0] PLAN_SELECT, plan buffer for the next periods; [15:8] FREEZE_PERIODS
0x008    STATUS          RO/W1C  0            [0] OVERRUN (W1C); [3:2] GAIN_STATE of the last period (RO); [4] PLAN_BUFFER of the last period (RO); [5] FROZEN, the chain's freeze (gain event, plan swap or reset) held in the last period (RO); [6] CLIPPED (W1C)
=======  ==============  ======  ===========  ===================================================================================================================================================================================================================

CLIPPED is set by a sample that starts a period and whose residual
r = x - y saturated in I or in Q at the 16-bit subtraction, that is, whose
exact difference lies outside -32768 to 32767. A residual of exactly
0x7FFF or 0x8000 that did not saturate leaves the bit unchanged, as does
an overrun sample, which starts no period. The bit stays set until a write
of 1 to STATUS bit 6 or a core reset, and a write of 0 leaves it
unchanged. CLIPPED exists from release 1.2; release 1.1 reads 0 in bit 6.

With E and A as in section 5.3, a sample sampled at edge E sets OVERRUN or
CLIPPED at edge E + 3. For a sample that starts a period, the period
fields of STATUS change at edge E + 2. A STATUS read with its handshake at
edge A sees the events of samples sampled at A or earlier. A write of 1
clears OVERRUN or CLIPPED at edge A + 4. An event that sets the bit at
that same edge leaves it set, so an overrun or a saturated sample sampled
at A + 1 or later survives the clear.

Unlisted register offsets answer SLVERR, and unused bits read 0. The block
is built with ``LANES`` = 1, so SPUR_ENABLE bits [31:16] read 0. A build
with ``LANES`` = 3 would need a second enable register for spurs 32 to 47.
Offsets 0x00C and 0x010 answer SLVERR in the base revision and hold the
frequency tracking registers in the final revision (section 11).

6.3 Entry formats
-----------------

A plan entry holds a spur's phase and frequency word for one plan buffer.
A weight entry holds a spur's weight and step state for one gain bank.

=======  ============  =======  ======================================================
Entry    Field         Bits     Meaning
=======  ============  =======  ======================================================
plan     PHASE         [23:0]   NCO phase, 2^-24 cycle
plan     FREQ          [45:24]  signed frequency word, 2^-22 cycle per sample
weight   WEIGHT_I      [23:0]   signed
weight   WEIGHT_Q      [47:24]  signed
weight   STEP          [63:48]  [3:0] step shift; [15:4] stored, no function
=======  ============  =======  ======================================================

Bits [63:46] of a plan entry read 0.

6.4 Wide access
---------------

An entry is accessed as two words: the low word (bits [31:0]) at its
offset and the high word (bits [63:32]) at offset + 4.

* A write of the low word is held in the bridge's staging register and
  answered OKAY.
* A write of the high word commits the whole entry, with the staging
  register as the low word, in one request to the chain.
* A read of the low word reads the whole entry from the chain, returns
  bits [31:0] and latches bits [63:32] in the bridge.
* A read of the high word returns the latched bits from the last low-word
  read that was answered OKAY.

A low-word write and a high-word read reach no chain, so they are answered
OKAY for any spur, also one that the chain does not have, and also during
a core reset. The staging and latch registers are shared by all chains and
cleared by a register reset. A read of a weight entry whose valid bit is
clear returns zero weights and the stored step state.

7. Partition ports
==================

The partition's ports are listed below. Its sample pins face south and all
others north. Every input and output is registered at the partition's
edge.

====================  =====  ======  =====================================================
Port                  Dir    Width   Function
====================  =====  ======  =====================================================
``rx_in_valid``       in     1       sample valid
``rx_in_i``           in     16
``rx_in_q``           in     16
``rx_out_valid``      out    1       cancelled sample valid
``rx_out_i``          out    16
``rx_out_q``          out    16
``gain_valid``        in     1       gain event
``gain_state``        in     2
``cfg_req_valid``     in     1       request, one cycle
``cfg_req_ready``     out    1       the chain can take a request
``cfg_req_write``     in     1       1 for a write
``cfg_req_addr``      in     10      chain window offset [11:2]
``cfg_req_wdata``     in     64      register value in [31:0], or a whole entry
``cfg_rsp_valid``     out    1       response, one cycle
``cfg_rsp_rdata``     out    64      register value in [31:0], or a whole entry
``cfg_rsp_error``     out    1       refused request (SLVERR)
``evt_overrun``       out    1       one cycle for each overrun
``core_clk``          in     1
``rst_n``             in     1       synchronized core reset, active low
``scan_en``           in     1
``scan_in``           in     4
``scan_out``          out    4
====================  =====  ======  =====================================================

The configuration port carries one request at a time. The bridge sends a
request as a one-cycle ``cfg_req_valid`` only while ``cfg_req_ready`` is 1
and no response of the chain is outstanding. The chain answers every
request with exactly one ``cfg_rsp_valid`` cycle. ``cfg_rsp_rdata`` is
defined only in the ``cfg_rsp_valid`` cycle of a read, and the bridge takes
it only then. ``cfg_req_ready`` is 0 while the chain is in reset and while
a request is in progress. For an entry, ``cfg_req_addr`` [0] is 0.

The lane clock gates and the SRAM read enables affect only power, so in
functional mode no port shows whether a gated lane's clock runs or whether
an SRAM is read in a cycle whose data is not used.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` low resets the core domain: the chains' registers, valid
bits, tone sums and pipelines, and the bridge's core side. SRAM contents
are kept. During a core reset no sample is accepted, ``rx_out_valid`` is
0, gain events are ignored and every access made that reaches a chain
(section 6.4) is answered SLVERR with no effect. An access outstanding
when the core reset starts is answered SLVERR, and whether its write took
effect is unknown. An access whose handshake completes within two core
cycles after ``core_rst_n`` falls counts as outstanding, because the reset
is still being synchronized. A response that reaches the AXI port within 4
core cycles after ``core_rst_n`` falls can still be OKAY. The register
domain (global registers, IRQ_STATUS, staging) is unaffected. A core reset
in mid-traffic cuts the write-backs in flight, so the phases of the period
that it interrupts are advanced for some slots and not for others.
Software that needs a known phase writes the plan entries again after a
core reset. After a core reset every weight reads as zero until it is
written or adapted, the chain uses gain bank 0 and adaptation stays frozen
until the chain's first gain event. The core reset also sets the latched
plan buffer to 0, so a first period with PLAN_SELECT at 1 is a plan swap
and clears the weight valid bits that host writes have set since the
reset. Samples and gain events sampled at the ports within 8 core cycles
after ``core_rst_n`` rises may be ignored; from then on every one is
taken.

On the sample path the reset acts as follows, with Tf the first edge that
samples ``core_rst_n`` low. Samples sampled at Tf - 2 or earlier come out
normally. Samples sampled at Tf - 1 or later give no ``rx_out_valid``,
which is 0 from edge Tf + 2. An overrun sampled at Tf - 2 may or may not
set its IRQ_STATUS bit, and one sampled at Tf - 1 or later does not.

The minimum length of a core reset is 16 core cycles. It covers the
synchronizer, the distribution registers, the opening of the lane clock
gates and two edges at every lane flop.

8.2 Register reset
------------------

``reg_rst_n`` low resets the register domain: the AXI slave, the global
registers, the staging and latch registers and the bridge. The reset acts
at the second reg_clk edge after the first one that samples ``reg_rst_n``
low. Until then the slave can still take an access, which then counts as
outstanding. Its readies can still be 1 at that edge itself, and an access
whose handshake completes there is discarded with no effect and no
response. From that edge until the reset ends, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid``
and ``irq`` are 0. An overrun sampled before the first reg_clk edge that
samples ``reg_rst_n`` high sets no IRQ_STATUS bit, and one sampled at that
edge or later sets its bit as in section 5.3. The chains go on cancelling
with their configuration.
The minimum length of a register reset is 128 core cycles (64 reg_clk
cycles).

An access that is outstanding at the register reset gets no response. If
its request had reached its chain, it may still take effect there, and if
it was still waiting for the chain, it is dropped and never sent. The
chain's response to it arrives before that chain takes another request,
and the bridge drops it, so it never answers a later access. The first
access to that chain after the reset waits until the outstanding access
has finished and the chain is ready again, and is then sent and answered
as usual. Accesses to other chains and to the global registers are not
delayed. At the nominal 61.44 Msps (samples 16 or 17 cycles apart) the
outstanding access has ended within the minimum length of the register
reset. While samples arrive exactly 16 cycles apart, an outstanding SRAM
entry access waits for the first gap of 17 cycles or more (specification,
section 8), and the first access to its chain waits with it, without
bound. These rules hold from release 1.2 (specification, section 15.5).

8.3 Both resets
---------------

Both resets together have the effect of each. Their minimum lengths apply
to each. After ``reg_rst_n`` rises, the synchronizer and the registered
readies take at most 8 core cycles before ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` rise, and the slave takes an access
in the first cycle in which they are 1. An access to a chain made after
``core_rst_n`` has risen is forwarded once the synchronized core reset has
ended, within 4 core cycles.

9. Interactions
===============

The table below gives the outcome wherever requests can meet on one
address or resource.

===================================================  ===============================================================
Case                                                 Outcome
===================================================  ===============================================================
host write of an entry that the loop visits          merged into that slot's write-back, so the loop next reads the
(active bank or buffer)                              host's value. No write-back formed from the entry's older
                                                     value lands after it.
host write of an entry that the loop does not visit  written directly; the written value is the one the loop
                                                     next reads
gain event or plan swap while a host write waits     the write is classified again at each period start and lands
                                                     once, in the entry that it addresses
host write while samples stop                        completes without samples (section 8 of the specification)
SRAM access, samples 16 cycles apart                 waits for the first gap of 17 cycles or more, without bound
host read of an adapting entry                       returns the entry as it stood at one point from the start of
                                                     the oldest period still writing back when the request
                                                     arrives to the response. At 16-cycle spacing two periods
                                                     write back at once. The two words of one read come from
                                                     the same point.
write of a chain register (SPUR_ENABLE, CONTROL)     applies to every period whose sample is sampled at the top port
                                                     at edge A + K or later, where A is the edge of the AXI
                                                     handshake that completes the write (the later of AW and W)
                                                     and K = 3
two events before one period                         the last gain event gives the bank
access to a chain whose lanes are gated              the lane's gate opens for it; completes without samples
access during or right after a reset                 section 8
overrun                                              section 3
===================================================  ===============================================================

The specification, section 8, bounds the length of an entry access while
samples arrive at 61.44 Msps or have stopped. Within that bound the cycle
of its response is not specified, because it depends on the slot schedule
and on the lane clock gates. Nor is the order in which a period serves its
slots. It changes only the cycle of a merged write's response, and which
slots of the period in flight have written back when a read is taken or a
core reset cuts the period, which the table above and section 8.1 leave
open.

10. Timing at the partition boundary
====================================

The top adds exactly one register between each sample or gain port and
the partition's pins, and one between the partition's sample outputs and
the ports. Inside the partition, with C the edge at which the partition's
input register captures a value, the following hold.

==============================================  =======================================================================
Event captured at edge C                        Outcome
==============================================  =======================================================================
sample                                          its residual leaves the partition's output register after edge C + 1
gain event                                      applies to every period whose sample is captured at edge C or later
chain register write                            applies to every period whose sample is captured at edge C + 2 or later
==============================================  =======================================================================

The top captures the request of a chain access in the partition's input
register at edge A + 2, where A is the reg_clk edge of the AXI handshake
that completes the access, so a chain register write applies from samples
sampled at the top port at edge A + 3.

11. Final revision: frequency tracking
======================================

This section applies to the final revision only. Sections 1 to 10 hold for
both revisions unless this section states otherwise. The arithmetic of
tracking and its pipeline are given in the specification, section 14.

While no TRACK_ENABLE bit is set, the final revision gives the same
outputs as the base revision at every port in every cycle, apart from the
response to an access at chain offset 0x00C or 0x010, which the base
revision answers SLVERR. TRACK_SHIFT alone changes nothing else. Tracking
changes no access timing, so every chain access is answered in the same
cycle in both revisions, whether tracking is enabled or not.

11.1 Registers
--------------

The tracking registers are chain registers in the partition's core domain,
reached through the chain window like the registers of section 6.2.

=======  ==============  ======  ======  =================================================================
Offset   Name            Access  Reset   Fields
=======  ==============  ======  ======  =================================================================
0x00C    TRACK_ENABLE    RW      0       [16 x LANES - 1:0] frequency tracking of spur s is enabled
0x010    TRACK_SHIFT     RW      0       [3:0] S, the rounding shift of the frequency increment (0 to 15)
=======  ==============  ======  ======  =================================================================

Both registers read back as written. Unused bits read 0, and writes to them
are ignored, so TRACK_ENABLE bits [31:16] read 0 with ``LANES`` = 1. A
write to either register applies to the same periods as a write of
SPUR_ENABLE made at the same edge (sections 9 and 10). Software writes
TRACK_SHIFT before it sets a TRACK_ENABLE bit.

ID and CONFIG are the same in both revisions. Software tells the revisions
apart by a read of TRACK_SHIFT, which is answered SLVERR in the base
revision and OKAY in the final revision. The read must be made after
``core_rst_n`` has risen (section 8.3), because every chain access made
during a core reset is answered SLVERR in both revisions (section 8.1).

11.2 Frequency word
-------------------

Periods are counted by the samples that start them, so a sample that is
an overrun (section 3) is not counted. The FREQ field of a spur's plan
entry takes an increment in exactly those periods in which the spur's
weight adapts and its TRACK_ENABLE bit is set in the copy latched at the
period start. The weight adapts when the spur is enabled, adaptation is
not frozen for the chain (STATUS.FROZEN = 0) nor for its lane
(specification, section 6.6), and no host weight write is merged into its
slot. FREQ then changes in the plan buffer that the period latched, once,
in that slot's own write-back. Its new value is f' = sat22(f + a) of the
specification, section 14.2. In every other period FREQ keeps its value
unless a host write changes it, so the FREQ of a spur whose TRACK_ENABLE
bit is 0 changes only by host writes, as in the base revision.

The PHASE written in the same write-back is advanced by the FREQ that was
read, not by f'. An increment formed in period m, from the residual of the
sample that starts period m, is written in the write-back of period m.
Period m + 1 reads it and advances PHASE by it. The tone generated in
period m + 2 is the first that it moves, and that tone is part of the tone
sum subtracted from the sample that starts period m + 4.

11.3 Interactions
-----------------

The table below gives the outcome wherever tracking meets a host access, an
event or another setting of the chain. The rows of section 9 hold as well.

===================================================  ===============================================================
Case                                                 Outcome
===================================================  ===============================================================
host write of a tracked plan entry that the loop     merged into that slot's write-back. The host's PHASE and FREQ
visits (active buffer)                               are written, the increment of that period is discarded, and
                                                     later periods add their increments to the host's FREQ.
host write of a plan entry of the inactive buffer    written directly. Tracking does not change it until its
                                                     buffer is latched and the spur adapts.
host read of a tracked plan entry                    as in section 9, and PHASE and FREQ come from the same
                                                     write-back
gain event                                           no increment while adaptation is frozen. Then the same FREQ
                                                     goes on being tracked, on the new bank's weights.
plan swap                                            no increment while adaptation is frozen. Then the newly
                                                     latched buffer's FREQ is tracked, and the other buffer keeps
                                                     its last tracked FREQ. A slot of the period before the swap
                                                     writes back to the buffer that its own period latched.
weight valid bit clear                               the weight counts as zero, so the increment is 0
host weight write merged into a tracked slot         no increment in that period
TRACK_ENABLE set for a spur that is not enabled      no increment, and PHASE advances as in the base revision
lane gated off                                       no increment while the lane is off, and none in the first two
                                                     periods of each run of periods in which the lane is on
                                                     (specification, section 6.6)
overrun                                              no period starts, so FREQ does not change
FREQ at +2,097,151 or -2,097,152                     FREQ saturates at the limit and does not wrap
TRACK_SHIFT of 12 to 15                              every increment is 0
===================================================  ===============================================================

11.4 Resets
-----------

The outcome of each reset for tracking is given below. The minimum lengths
of section 8 are unchanged.

=====================  ============================================================================
Reset                  Outcome
=====================  ============================================================================
core reset             TRACK_ENABLE and TRACK_SHIFT return to 0. Every FREQ keeps its last written
                       value, tracked or not. For each spur of a period that the reset interrupts,
                       the phase advance and the increment both landed or neither did. No increment
                       is formed until a TRACK_ENABLE bit is set again and adaptation has resumed
                       after the first gain event (section 8.1).
register reset alone   Tracking goes on with the chain's registers. A write of TRACK_ENABLE or
                       TRACK_SHIFT that was outstanding may still take effect.
both resets            The outcome of the core reset.
=====================  ============================================================================

An access to TRACK_ENABLE or TRACK_SHIFT around a reset is answered as any
chain register access (section 8). A read made after ``core_rst_n`` has
risen returns 0 with OKAY until the register is written.
