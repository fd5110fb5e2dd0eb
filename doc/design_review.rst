===========================
Spur canceller: plan review
===========================

1. Method
=========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, budgets across the boundaries and corners, the clock and power
plans, and the design's own hazards. A second review added cases R16 to
R19, a review of the final revision's specification added R20 to R26, and a review of the top's clock distribution added R27 to R33, and a
review of release 1.0 added R34 and R35, and the metal-only change of
release 1.2 added R36 to R42. Each finding below has its failing case, its severity, the fix that
the specification now carries, and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``) in the top-level
testbench.

2. Findings
===========

The findings and their state are listed below.

=====  ==================================================  ========  ==================================================  ==============================
Case   Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  ==============================
R1     A host write lands while slots of the next period   serious   Writes to a visited entry merge into the slot's     test=host_writes
       are in flight, and their write-backs overwrite it             write-back; the loop writes only its own fields
       after an OKAY response. Tied masks also rewrote               through per-field masks.
       stale weights.
R2     The lane clock gate closes at the first period      serious   The gate closes at the second period start,         test=lane_gating
       start after the last spur goes off, with 12                   products are taken by period tag, and a reopened
       products not yet summed. A reopened lane adapts               lane is frozen for two periods.
       from a stale tone store.
R3     A gated lane sees no edge during a core reset, so   serious   The synchronized core reset forces every lane gate  test=core_reset
       stale valids and write enables act when the gate              on, and the reset length counts those edges.
       opens.
R4     After a reset every lane is gated while no sample   serious   The gate enable changes in any cycle while the      test=host_writes
       comes, and a plan write waits for a period start              sequencer is idle.
       that never comes, so BVALID never rises.
R5     A core reset drops an SRAM access in flight, and a  serious   An outstanding access completes with SLVERR at a    test=core_reset,
       short register reset leaves an old response that              core reset; after a register reset the bridge       test=reg_reset
       answers the next access.                                      drops the old response (R19).
R6     r >= 32,640 rounds to 128, which reads as -128 in   serious   Every rounding saturates, the weight add saturates  test=overrun,
       8 bits and drives the loop the wrong way.                     at 24 bits and the tone sum is exact in 23 bits.    model/test_model.py
R7     50% of the first outline left 0.054 um2 per cell,   serious   The outline follows the placed area at 50%: 39.312  first_synthesis,
       below a NAND2xp5.                                             x 150.12 um on a 49.248 um pitch with one lane;     chain_place_lanes1,
                                                                     kept at RTL freeze at 50.7%.                        chain_freeze (runs/)
R8     Sign-off power would add macro_mw to the kit's 5.4  serious   Power and IR read a run-time SRAM Liberty with      chain_route_hold15: macro
       mW of clock power per SRAM, four times the                    zero internal and leakage power.                    power 3.2 mW, IR 0.55%
       specified figure.
R9     Level partition clock pins leave about 120 inputs   serious   A balanced trunk reaches the eight partition clock  flat_timing on top_close
       per partition short of hold by about 80 ps.                   pins through equal buffers and wire, and each of    (runs/)
                                                                     the top's taps is set to the partitions' mean
                                                                     flop arrival (specification, section 3.4);
                                                                     lockup latches.
R10    Two word reads of an adapting 48-bit weight can be  minor     A low-word read latches the whole entry.            test=host_writes
       65 cycles apart and return a torn value.
R11    Choosing LANES by the nearest count can change the  minor     None; the requirements accept 1 to 3 lanes. The     first_synthesis (runs/)
       spur count.                                                   count gave LANES = 1, so a chain has 16 spurs.
R12    A tracking enable per gain state stops tracking     minor     One tracking enable per spur and one shift per      final revision (open)
       after a gain step.                                            chain, as chain registers.
R13    A freeze counted from the event ends one period     minor     The freeze counts from the first period that        test=gain
       early, and bank 0 adapts under the wrong gain                 latches the event; frozen after reset until the
       after a core reset.                                           first gain event.
R14    A one-cycle core response between reg_clk edges is  minor     Core-to-register signals are held until taken;      test=axi
       missed, and a register request seen at two core               requests travel by toggle.
       edges is taken twice.
R15    The partition's M5 straps fell into neither share   minor     The partition's own run is fed at the planned       chain_route_hold15: IR 0.55%
       of the IR limit.                                              crossings of the top's M6 straps.
R16    Weights are shared by both plan buffers, so a plan  serious   A valid bit per spur and gain bank, cleared by a    test=plan_swap,
       swap subtracts the old plan's converged tones at              plan swap and by a core reset; a clear bit gives a  model/test_model.py
       the new frequencies, which the signal does not                zero weight.
       contain.
R17    A gain step while a host write waits moves a        serious   Each pending write is classified again at every     test=host_writes
       merged write to another bank, or lands a direct               period start; a direct write waits while a write-
       write between a slot's read and its write-back.               back to its entry is in flight.
R18    A host write waiting to merge hangs the register    serious   While the sequencer is idle and the pipeline has    test=host_writes
       bus when samples stop.                                        drained, every pending write is written directly.
R19    A chain response held across a register reset       serious   The bridge sends a chain request only while the     test=reg_reset_old_response,
       answers the first access after it.                            slave holds its command, and takes a response only  test=reg_reset_old_request,
                                                                     once the held access's request has gone out. The    test=reg_reset_old_read
                                                                     old response is dropped, and the first access to
                                                                     that chain waits until the chain is ready again
                                                                     (specification, section 8).
R20    The lane-gating rows resumed tracking after the     minor     Both rows follow section 6.6: no increment in the   test=track_lane_gating
       first two periods after the gate opens. A lane off            first two periods of each run of periods in which
       for one period keeps its gate open, yet section               the lane is on.
       6.6 freezes its next two periods.
R21    The first phase step was counted in samples. With   minor     The timing is counted in periods. An increment of   test=track_overrun
       an overrun as sample n + 1, the phase first steps             period m moves the tone subtracted from the sample
       in the period of n + 2 and the first moved tone               that starts period m + 4.
       meets sample n + 5, not n + 4.
R22    ID was described as holding the revision, though    minor     ID holds the version of the global register map.    test=track_registers
       both revisions share it, and the TRACK_SHIFT probe            The probe is valid for a read made after
       reads SLVERR on the final revision during a core              core_rst_n has risen.
       reset.
R23    The claim that the final revision with tracking     minor     The write-back stays at stage 7, with the rounding  test=track_host_writes
       off matches the base at every port clashed with a             bias moved to stage 5. With no TRACK_ENABLE bit
       write-back moved to stage 8, which delays a direct            set the outputs match the base in every cycle, and
       host write and its BVALID by one cycle.                       access timing never changes.
R24    Section 9 said that no write-back overwrites a      minor     The row says that no write-back formed from the     test=track_host_writes
       merged host write, while tracking changes FREQ and            entry's older value lands after the host write.
       the phase advances in later write-backs.
R25    Rules stated in both documents already differed,    minor     Observable rules stand once, in the interface       test=track_host_reads
       such as the bounds of a host read.                            specification, section 11. The specification keeps
                                                                     the arithmetic and the pipeline.
R26    The final revision's reset runs left out both       minor     Every base run is repeated on the final revision.   test=track_reset
       resets together, the minimum lengths, a random                A tracking run applies both resets at minimum
       start state and an access right after each reset,             length in mid-period, from a random start, with a
       and the base runs were not repeated.                          TRACK_ENABLE and TRACK_SHIFT access right after
                                                                     each.
R27    A trunk at three times the minimum width (96 nm)    serious   The trunk keeps the minimum width with twice the    top_trunk: routing and drc
       is not in the LEF's width table (32, 160, 288 nm)             spacing (64 nm) on M6 and M7.                       (runs/)
       and needs vias as wide as the wire, which the
       router does not draw.
R28    At 96 nm the trunk needs 72 nm of spacing, not 64,  minor     Falls away with R27.                                top_trunk: routing
       and takes five tracks.
R29    The south tap, a BUFx8 on a 155 um drop with no     serious   The south tap is a BUFx24. The channel still holds  top_trunk: clock slew at TT
       repeater, gives 80 ps of slew at TT at the drop               no repeater, so the drop's slew is read from the    (runs/)
       buffers against 60 ps.                                        routed layout.
R30    One BUFx16f at the channel driving 66 or 68         minor     Two drop buffers stand amid their partition's       top_trunk, top_split:
       registers along a 40 um spine gives up to 69 ps               registers, each with the half on its side.          clock slew and port
       at TT at the far registers.                                                                                       register spread
R31    The root buffer's net reads 63.6 ps of slew at SS   minor     Sign-off's limit is at TT, where the root net       top_trunk: clock slew at TT
       (46 to 51 ps at TT).                                          reads 46 to 51 ps. No change.
R32    The sample window took 15 ps of setup, while        minor     The window takes 25 ps: 254 ps at SS.               top_trunk: slack on rx_in_*
       SDFHx1 needs 21 to 26 ps at SS at the planned
       slews.
R33    R9's 30 ps had no definition and no budget, and     minor     The 30 ps is each register set's mean arrival       flat_timing,
       OCV between trees that share no cell exceeds it.              against the top's core registers at each corner,    clock_spread (runs/)
                                                                     shared as 17 ps for the spread of the partitions'
                                                                     flop means and 20 ps for their average
                                                                     (specification, section 3.4). OCV is counted on
                                                                     every path by sign-off.
R34    The requirements gate the clock of a lane whose     minor     A probe at the plan SRAM checks, in a second bench  test=lane_gating and
       spurs are all disabled, yet no check failed with              of the partition, that a gated lane gets no clock   test_clock with LANE_PROBES;
       the gate's test enable inverted or with plan SRAM             edge, that every lane clock follows scan enable,    mutants (runs/bench.rst)
       reads in cycles whose data nothing takes                      and that every plan read serves a slot or a host
       (partition mutants 12 and 91).                                read. The design's own bench may not reach inside.
R35    Neither level carries spare cells, so a fix found   minor     Groups of spares stand within 20 um of every cell   spare_reach_chain,
       after the base layers are released needs new base             of both levels, with flops on the tree and in the   spare_reach_top (runs/)
       layers for all nine blocks.                                   scan chains (specification, section 15).
R36    CLIPPED can be set and cleared in one cycle, when   minor     The event wins, as for OVERRUN: the clear needs     test=clipped (clipped_clear_cycle)
       a saturated sample meets the clearing write.                  no event in the same cycle. The bench moves the
                                                                     sample across the write's cycle.
R37    The spare flops have no reset, so the flag's        minor     The flag's D is NOR2(next_n, ~reset_n), a           test=clipped (clipped_core_reset,
       synchronous reset must be built in spare logic,               synchronous reset as the RTL writes it. A STATUS    clipped_register_reset); equiv
       and a read just after reset must return 0.                    read in the first cycle after the reset reads 0.
R38    The sample path and the chain registers lie at      minor     clip_sample is registered beside the subtractors,   signoff timing; eco paths
       opposite ends of the partition (130 um), and the              so only its output crosses the partition. The bit   (runs/metal_eco.rst)
       saturation cone already ends the subtractor.                  is set one cycle later, which the interface
                                                                     states. Setup at SS +170 ps on the clip path.
R39    The spares hold no delay cell, yet the flag's own   minor     The shortest paths pass two or three spares: hold   signoff timing at FF;
       loop and the read path from the flag are short                at FF +71 ps on the flag and +37 ps on read data    eco paths (runs/metal_eco.rst)
       spare-to-spare paths.                                         bit 6 in the trial of the change.
R40    A used spare flop leaves its scan chain if its      minor     Only D and the QN loads of the two spare flops      scan_shift and scan_shift_top
       scan pins or QN chain net are rewired.                        change. SI, SE, CLK and the chain net stay, so the  on the changed netlists
                                                                     chains keep their order and lengths.
R41    A group that gives cells keeps its tie net and      minor     The change moves only the used spares' pins off     spare check on the changed
       other spares, whose inputs must stay tied.                    the tie; the tie net keeps dont_touch and every     layouts; lvs
                                                                     unused spare's inputs.
R42    The held-wire route sees other nets only as fixed   major     Each clean scratch route is copied into the         signoff routing and drc, with
       special wiring, against which the detailed router             edited database and checked whole by the router's   the own deck
       does not apply the 20 nm corner-to-corner rule of             own checker; each marker between a routed net and   rules/metal_gaps.drc on the
       M2 and M3: the first route left 37 such faults.               another owner becomes an obstruction of the next    whole of each changed layout;
       The kit's deck, read in sampled windows, found few            scratch route. Each corner fault that the kept      make metal_gaps_probe; the
       of them.                                                      route leaves is cleared by lengthening the routed   change's log (runs/
                                                                     wire end until the two ends overlap by 2 nm         metal_eco.rst, section 6)
                                                                     (specification, section 15.5).
=====  ==================================================  ========  ==================================================  ==============================
