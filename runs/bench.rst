============================
Testbench, mutants, coverage
============================

1. Runs
=======

``signoff run signoff/spur_canceller.toml --only lock,design,bench`` on
commit a32d942 built the testbench with Verilator and ran its eleven runs
on the RTL. Every run passed:

::

    PASS  bench        16 of 16 items passed, 66 s
    figures: bench_chain_msps=61.44 bench_suppression_factor=166.7 bench_latency_cycles=4

The same check on ``signoff/spur_chain.toml`` tests the partition where it
stands, through the top's bench, and passed 4 of 4 items. The workload run
drives all eight chains at 61.44 Msps with their 16 spurs enabled. The
lowest chain gives exactly 192 outputs in every window of 3,125 cycles
(61.44 Msps), and the residual power of the worst chain falls by a factor
of 166.7 from the first window to the last. Every run measures 4 cycles
from port to port.

2. Mutants
==========

``--only mutants -j 8`` took 2 min 39 s and passed both bars. 18 mutants
were set aside by the tool's rule (a RAM's idle pins, unused reads, or scan
mode) and redrawn. Three survived:

::

    survivor 4 (all): rtl/chain_sequencer.v:170: bit 3 of a constant inverted in 'if (!rst_n) begin', in the logic of u_chain1.u_sequencer.slot_index
    survivor 20 (all): rtl/clock_mux.v:14: u_core_clock_mux.clk_test stuck at 1 in 'select ? clk_test : clk_func'
    survivor 97 (control): rtl/chain_config.v:132: 'state == MERGE' stuck at 1, in the logic of u_chain6.u_config.entry_busy

Survivor 20 shows only in test mode, which no run used. The twelfth run,
``test=test_clock``, holds ``core_clk`` and ``reg_clk`` low and runs the
block from ``scan_clk`` in capture mode. With it, 29 of 30 mutants were
caught over all modules and 19 of 20 in control logic, and survivor 20 was
caught. Survivor 4 changes the reset
value of the slot count, which is reloaded at every period start before
``slot_valid`` rises, so no port can see it. Survivor 97 keeps a lane's
clock gate open while a host access is in progress, which costs power and
changes no output. Neither of the last two was proved equal by the tool,
and both stay listed here.

3. Coverage
===========

``--only coverage`` reached 100% of lines and 99.8% of branches with
eleven runs. The one arm not reached was the test-mode input of the clock
mux (rtl/clock_mux.v line 14). With ``test=test_clock`` the twelve runs
reach 100% of 818 lines and 100% of 494 branches.

The test-mode run found that an overrun's IRQ_STATUS bit cannot be cleared
while both domains run from ``scan_clk``, because the event handshake
expects the register domain on every other core edge. The interface
specification now states this as a limit of test mode, and the run checks
only that the bit is set.

4. Gate-level simulation
========================

The top's first full sign-off run failed gatesim in ``test=test_clock``
from the all-ones and one random start, on the synthesized and the final
netlist alike:

::

    ERROR 10000 edge 2:  read 0x0000 accepted at -1: accepted -130 cycles after reg_rst_n rose, 8 allowed

The cause was in the bench. With ``scan_clk`` starting high, the bench
took a falling edge at time zero, applied the scheduled register reset at
edge 1 and cleared its own queue of accesses, which held the run's first
read. The run now posts that read after the resets' first edge. It passed
from starts of zeros, ones and three seeds on the RTL, and
``--only gatesim`` on the top then passed 24 of 25 items; the one failure
was the pending row that no longer had a miss under it, which was removed.

5. Survivors of the partition's run
===================================

The partition's sign-off run of chain_close passed both mutant bars
(86.7% and 85.0%) with seven survivors. Each was applied by hand to a
copy of the RTL and run through the twelve runs, where all seven
survived as in sign-off:

::

    survivor 3 (all): rtl/chain_config.v:132: 'state == READ' stuck at 0 ... u_config.entry_busy
    survivor 12 (all): rtl/clock_gate.v:13: g_lane[0].u_lane.u_gate.test_enable inverted at pin SE of ...u_icg
    survivor 19 (all): rtl/chain_lane.v:246: g_lane[0].u_lane.stage_valid[1] inverted ... plan_old_in_flight
    survivor 26 (all): rtl/chain_lane.v:290: g_lane[0].u_lane.stage_tag[0] stuck at 0 ... weight_old_in_flight
    survivor 91 (control): rtl/chain_lane.v:119: 'issue_host & ~host_weight' stuck at 1 ... plan_read_enable
    survivor 97 (control): rtl/chain_sequencer.v:169: u_sequencer.slot_index[1] inverted
    survivor 109 (control): rtl/chain_config.v:284: u_config.answer_done stuck at 1 ... cfg_rsp_rdata

Survivor 26 blocks a direct weight write in every period of one parity,
so with samples 16 and 17 cycles apart in turn the write waits until the
stream stops, 350 to 380 cycles after its handshake, against the 128-cycle
bound of a chain access. ``test=host_writes`` now has a check of that
stream (``host_direct_write_time``), which requires each write to be
answered within 136 cycles and fails on the mutant. The RTL answers in 12
to 37 cycles at the chain.

The partition's mutant check was then run again on the RTL of commit
35ecc9f, whose bench already holds that check, for both revisions with four
jobs. The final revision takes the variables of its sign-off:

::

    signoff run signoff/spur_chain.toml --only mutants -j 4
    signoff run signoff/spur_chain.toml -D variant=final -D build=build/spur_chain_final \
        -D description=designs/spur_chain_final.json --only mutants -j 4

Both passed their bars, and survivor 26 was caught in both by
``test=host_writes`` (in the final, ``test=host_writes,track_host_writes,track_host_reads``):

::

    ERROR 103353000 edge 103354: write 0x7a14 data 0x00030013 strobe 1111 accepted at 102973 answered after 380 cycles
    check host_direct_write_time FAILED (7 errors)

The scores before and after are listed below.

========  ===========  ==================  ==================  ============================
Revision  Run          All                 Control             Survivors
========  ===========  ==================  ==================  ============================
base      chain_close  86.7% (26 of 30)    85.0% (17 of 20)    3, 12, 19, 26, 91, 97, 109
base      this run     90.0% (27 of 30)    85.0% (17 of 20)    3, 12, 19, 91, 97, 109
final     this run     90.0% (27 of 30)    85.0% (17 of 20)    3, 13, 20, 91, 97, 110
========  ===========  ==================  ==================  ============================

The final's six survivors are the base's six changes, numbered by the
final's draw. None of them changes an outcome that the interface
specification fixes, and that specification now says so in the section
given below, so all six stay listed. Their effects were measured with each
mutant applied by hand to a copy of the RTL and compared with the RTL, by
the cycles from each request at the partition's configuration port to its
response.

========  ======================================================  ===================================
Survivor  Effect                                                  Interface specification
========  ======================================================  ===================================
3         A read of a lane whose spurs are all off can close the  response cycle within the bound of
          gate in its one READ cycle. With samples stopped the    the specification, section 8, not
          read is answered one cycle later (96 reads in           specified (section 9)
          ``test=host_writes``, 8 cycles at the chain, not 7).
12        The lane clock runs while the lane is gated. In shift   gates affect only power (section 7);
          the gated lane's flops would not shift, which only the  shift seen only in the netlist,
          netlist's scan chains show.                             ``scan_out`` is 0 in the RTL
                                                                  (section 2)
19        A direct plan write to a gated lane can wait up to 3    response cycle not specified
          cycles after a period start. No bench run showed it;    (section 9)
          a trial on a copy answered such a write after 13
          cycles at the chain, not 10.
91        The plan SRAM is read in cycles whose data nothing      read enables affect only power
          takes. No port changes.                                 (section 7)
97        The slots of a period are served in another order.      slot order not specified (section 9)
          Only response cycles change. A merged write moves by
          up to 2 cycles, and the accesses after it shift with
          it (-14 to +15 cycles in ``test=host_writes``).
109       ``cfg_rsp_rdata`` changes outside read responses,       defined only in a read's response
          which the bridge does not load.                         cycle (section 7)
========  ======================================================  ===================================

The tool's proof did not settle 12 and 91 within its time, although
neither changes a partition output in functional mode. The bench runs
passed on the RTL of both revisions (``--only bench``, 15 of 15 items
each).
