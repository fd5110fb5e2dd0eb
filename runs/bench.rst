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

6. Lane gate and plan read checks
=================================

Survivors 12 and 91 change only a lane clock and the plan SRAM's read
enable, which no port shows (interface specification, section 7). Three
checks now watch every lane at its plan SRAM. A probe bound into the
macro model samples the macro's clock pin, which carries the lane's gated
clock, and its read enable and address at each edge. The macro keeps its
instance and pin names in the flattened design that the mutant check
simulates, so the probe finds it there too. The probe is in
tb/lane_probes.sv, and the checks in the testbench are compiled only with
the define ``LANE_PROBES``.

The checks are listed below.

==============  ==========================================================================
Check           Rule
==============  ==========================================================================
gated lane      With ``scan_en`` at 0, a lane that is off in the latched period and the
                one before has no clock edge, unless an access to its chain is in flight
                (from its AXI handshake to 4 edges after its response) or a core reset
                holds the gates open (until 8 edges after ``core_rst_n`` rises). The gate
                moves at a period start and at every edge of an idle sequencer, so the
                lane's last edge is the period start itself, 2 edges after the sample at
                the top port, or the 32nd edge after the last period start without
                samples.
shift           In ``test=test_clock``, with every lane gated, ``scan_en`` is held at 1
                for 32 ``scan_clk`` edges. Every lane clock must have an edge at each of
                them. Traffic then runs again and every output is checked.
plan reads      Every read is slot k's read of a period in which its lane is on, at
                cycle 3 + k with address buffer x 16 + k, or the one chain read of a
                host read of that entry. The plan specification (section 7) states that
                no plan read is speculative, which the RTL bears out.
==============  ==========================================================================

Each run prints its counts and fails when a probe is missing, or when no
gated cycle or no plan read was judged. On the base RTL the counts were
as follows.

=============  =============  ===========  ==========  ==========
Run            Gated cycles   Shift lanes  Slot reads  Host reads
=============  =============  ===========  ==========  ==========
workload       28,828         0            271,504     0
model_vectors  50,308         0            89,600      0
gain           96,403         0            79,356      128
plan_swap      44,768         0            199,696     112
lane_gating    29,172         0            61,632      16
host_writes    85,139         0            215,296     212
axi            66,773         0            146,304     179
overrun        28,660         0            96,368      0
core_reset     876,645        0            47,459      2,768
reg_reset      44,768         0            338,448     8
both_resets    366,027        0            48,593      1,416
test_clock     55,969         256          2,779       32
=============  =============  ===========  ==========  ==========

All twelve runs passed with the checks on the RTL of both revisions. Each
survivor was then applied by hand to a copy of the RTL, in all eight
chains, and all twelve runs failed on each, in both revisions (final
numbering 13 and 91). Survivor 12 fails at the first gated cycle after
the power-up reset, and survivor 91 at the first read in a cycle between
periods:

::

    ERROR 150000 edge 151: chain 0 lane 0: lane clock edge at edge 150 while gated (lane off since the core reset, no access pending)
    ERROR 172000 edge 173: chain 0 lane 0: plan SRAM read of entry 0 at edge 172 is no slot read of a period with the lane on (slot k at cycle 3 + k) and no host read

The shift check was seen to fail on its own on survivor 12, in a copy of
the bench with the gated-lane check switched off, with one error for each
lane and edge:

::

    ERROR 75440000 edge 7545: chain 0 lane 0: 0 lane clock edges at edge 7544 with scan_en at 1
    check test_clock_shift_gates FAILED (256 errors)

A build with ``LANE_PROBES`` but without the probe failed on the RTL:

::

    ERROR 39297000 edge 39298: 0 plan SRAM probes found, 8 expected
    ERROR 39297000 edge 39298: no plan SRAM read was judged

The bench that the design description names may not reach inside the
design. With the bind in tb/spur_canceller_tb.sv, ``--only design``
failed:

::

    FAIL  design       13 of 14 items passed, 13 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/spur_canceller_tb.sv:3582 bind fakeregfile_32x46

The probe therefore stays out of that bench, whose twelve runs are
unchanged. ``--only design,bench`` passed for the partition in both
revisions (15 of 15 bench items) and for the top (17 of 17). The probes
count only in a bench that a sign-off configuration names in an
``[[extra_bench]]`` table, which the mutant and coverage checks take and a
release does not. The scores below were taken with the configuration
as it stood, and with one that includes it and adds the following table.
For the final revision the files were those under build/final/src, and
the first run was ``+test=lane_gating,track_lane_gating``.
signoff/spur_chain.toml now carries the table, with the files under a
variable that the final revision sets to build/final/src and
``+test=lane_gating`` as the first run of both revisions.

::

    [[extra_bench]]
    top = "spur_canceller_tb"
    files = ["rtl/spur_canceller.v", "rtl/axi_slave.v", "rtl/chain_bridge.v", "rtl/global_regs.v",
             "rtl/gain_port_regs.v", "rtl/sample_port_regs.v", "rtl/reset_sync.v", "rtl/clock_mux.v",
             "tb/spur_bench_pkg.sv", "tb/spur_canceller_tb.sv", "tb/lane_probes.sv"]
    defines = ["LANE_PROBES"]
    plusargs = ["+test=lane_gating", "+test=test_clock"]

With the added table ``--only design`` still passed (14 of 14). The
mutant check ran with ``-j 4`` in each case. The final revision takes the
variables of section 5. The scores are listed below.

========  =============  ==================  ==================  ========================
Revision  Benches        All                 Control             Survivors
========  =============  ==================  ==================  ========================
base      design's own   90.0% (27 of 30)    85.0% (17 of 20)    3, 12, 19, 91, 97, 109
base      with probes    93.3% (28 of 30)    95.0% (19 of 20)    3, 19, 109
final     design's own   90.0% (27 of 30)    85.0% (17 of 20)    3, 13, 20, 91, 97, 110
final     with probes    93.3% (28 of 30)    95.0% (19 of 20)    3, 20, 110
========  =============  ==================  ==================  ========================

The base's survivors with the project's configuration were reported as
follows. The final's are the same changes under the numbers above.

::

    note: survivor 3 (all): rtl/chain_config.v:132: 'state == READ' stuck at 0 in 'wire entry_busy = (state == WAIT) | (state == MERGE) | (state == DIRECT) | (state == WRITING)', in the logic of u_config.entry_busy
    note: survivor 12 (all): rtl/clock_gate.v:13: g_lane[0].u_lane.u_gate.test_enable inverted at pin SE of g_lane[0].u_lane.u_gate.u_icg
    note: survivor 19 (all): rtl/chain_lane.v:246: g_lane[0].u_lane.stage_valid[1] inverted in '{stage_valid[6:0], issue_valid} & ({stage_tag[6:0], issue_tag} ^ {8{parity}})', in the logic of g_lane[0].u_lane.plan_old_in_flight (Yosys's $and, pin A, bit 2 of 8)
    note: survivor 91 (control): rtl/chain_lane.v:119: 'issue_host & ~host_weight' stuck at 1 in 'issue_loop | (issue_host & ~host_weight)', in the logic of g_lane[0].u_lane.plan_read_enable
    note: survivor 97 (control): rtl/chain_sequencer.v:169: u_sequencer.slot_index[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)
    note: survivor 109 (control): rtl/chain_config.v:284: u_config.answer_done stuck at 1 as the condition of 'cfg_rsp_rdata <= register_value;', in the logic of u_config.cfg_rsp_rdata

With the probes, ``test=test_clock`` of the extra bench caught 12, 91 and
97 in both revisions, and the tool added its own caveat:

::

    note: all: 90.0% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

Survivor 97 serves the slots of a period in another order. The plan read
check catches it because the plan's schedule (section 5.1) puts slot k's
read at cycle 3 + k, while the ports still cannot see it. With the
table in the configuration, sign-off's mutant check counts 12, 91 and 97
as caught. The bars of a release bind on the design's own bench, where
all six still live and keep their reasons in the table of section 5.
Survivors 3, 19 and 109 (final 3, 20 and 110) live in every case. The
coverage check was not run with the extra bench in these trials.

7. Chain access outstanding at a register reset
===============================================

Before release 1.2 the bridge kept a request that was waiting for its
chain through a register reset, and took any response of the target chain
as the answer of the access that the slave held. A register reset of the
minimum length did not clear either, because an entry write to a bank
that the chain does not visit waits for a gap of 17 cycles or more while
samples come exactly 16 cycles apart. Its response then answered the
first read of that chain after the reset, and a read given up at a second
register reset was later sent to the chain with the next command's
fields. An entry read waits in the same way, and a plan entry read cut off
by a reset answered the next entry read of that chain with the plan
entry. eco/clipped/rtl_bridge.patch sends a request only while the slave
holds its command, and counts a response only after the held access's own
request has gone out (interface specification, section 8.2).

eco/clipped/bench_bridge.patch adds three tests to the top's testbench, and
applies after eco/clipped/bench.patch. scripts/clipped_designs.py adds
them to the run that starts with ``test=reg_reset`` in both revisions.
As with ``clipped``, they run after the other tests of the run, and each
starts from a reset of both domains. In each, chain 0 is given CONTROL =
0x00000300, SPUR_ENABLE = 0x000000FF, random weights in bank 1 and a gain
event to state 1, and then samples exactly 16 cycles apart. Every output
sample of every chain is compared with the bench's model. In the first two
tests the weight entry of bank 2, spur 5 is committed four periods later
(high word at chain offset 0x0C2C). A register reset of 128 cycles starts
600 cycles after the high word's handshake, and a read of CONTROL of
chain 0 is posted 4 cycles after ``reg_rst_n`` rises.

In ``reg_reset_old_read`` the access that the reset cuts off is a read of
the low word of the plan entry of buffer 1, spur 3 (chain offset 0x618),
made four periods after the gain event. The register reset starts 600
cycles after its handshake, and the read posted 4 cycles after
``reg_rst_n`` rises is of the low word of the weight entry of bank 2,
spur 7 (0x0C38). Before the samples start, the plan entry is written as
0x000000A5_F33C5A69 and the weight entry as 0x00050516_13FC9BF1, so their
low words differ. The loop visits neither buffer 1 nor bank 2, so neither
entry changes.

The plan read waits in the chain as the entry write does. A host read of
an SRAM uses the first cycle in which no slot reads it (plan
specification, section 8), and every slot of a lane that is on reads its
plan entry at cycle 3 + k of each period (sections 5.1 and 7 there),
whatever buffer the host addresses. With samples exactly 16 cycles apart
no cycle is free, as the interface specification, section 8.2, states
for every SRAM entry access. The old read takes the one free cycle of the
first gap of 17 cycles. The weight read is sent only after the old read's
response, so it is served in a second gap.

Each test is made of the checks below. The first three belong to
``reg_reset_old_response``, the next two to ``reg_reset_old_request`` and
the last two to ``reg_reset_old_read``.

===========================  ================================================  ==================================================
Check                        Sequence after the read is posted                 Required
===========================  ================================================  ==================================================
old_response_read            One gap of 17 cycles on chain 0, 200 cycles       The read is not answered before the gap, and is
                             after the read's handshake.                       answered OKAY with 0x00000300 within 128 cycles
                                                                               of it.
old_response_later_accesses  Reads of SPUR_ENABLE, STATUS and CONTROL, and     Each read returns its own register, SPUR_ENABLE
                             SPUR_ENABLE again 20 periods later.               0x000000FF and CONTROL 0x00000300.
old_response_each_cycle      The same cut-off write 48 times more, with the    Every read returns 0x00000300 OKAY with its
                             gap after sample S and the read's handshake at    handshake at the planned edge, and the next read
                             S + k, for k = 0 to 47.                           of SPUR_ENABLE returns 0x000000FF.
old_request_other_chain      Chain 1 also has CONTROL = 0x00000301 and         The read is not answered before the second reset.
                             SPUR_ENABLE = 0x000000FF, and samples at 61.44    The chain 1 write is answered OKAY, in no more
                             Msps. 200 cycles after the read's handshake a     cycles than the same write with the bridge idle.
                             second register reset of 128 cycles, then a
                             write of SPUR_ENABLE = 0x00001234 to chain 1
                             posted 4 cycles after it ends.
old_request_chain0_kept      One gap of 17 cycles on chain 0, then 20          Chain 0 reads SPUR_ENABLE 0x000000FF and CONTROL
                             periods of samples.                               0x00000300, and chain 1 reads 0x00001234 and
                                                                               0x00000301.
old_read_own_entry           One gap of 17 cycles on chain 0, 200 cycles       The weight read is not answered before the first
                             after the weight read's handshake, and a          gap. It is answered OKAY with 0x13FC9BF1, 1 to
                             second gap 64 cycles after the first.             128 cycles after the second gap, and a read of its
                                                                               high word then returns 0x00050516.
old_read_later_reads         Samples at 61.44 Msps on chain 0, reads of both   The plan entry reads 0xF33C5A69, the weight entry
                             low words and of CONTROL, then 20 periods of      0x13FC9BF1 and CONTROL 0x00000300.
                             samples.
===========================  ================================================  ==================================================

In a scratch copy with a print in the bridge, the old write's response
reached the bridge 27 - k cycles after the read's handshake in
``old_response_each_cycle``. The sweep therefore also puts it in the
cycle in which the bridge takes the read as a new command (k = 26).

7.1 Runs with and without the mend
----------------------------------

For the runs without the mend, ``make bench_unmended`` (below) copied each
revision's patched sources to build/unmended and reversed
eco/clipped/rtl_bridge.patch in the copy. The runs with the mend used the
same target with the reversal skipped, on copies in a scratch folder.
Every bench was built by Verilator 5.046 with the sign-off bench's options
and four threads (``--binary --timing -j 4``). The build host has 15
cores (AMD EPYC) and 47 GB of memory. It was otherwise idle, and two
benches were built at a time, so eight threads were in use. The base
bench took 140 s (without the mend) and 142 s (with it) to build, and the
final bench 568 s and 555 s. Every run was then started alone from the
project's root with ``+period_ns=1``. The results are listed below, with
the wall time of each simulation.

========  ======  =========================================================  =======  ======
Revision  Mend    Run (``+test=``)                                           Verdict  Wall
========  ======  =========================================================  =======  ======
base      no      reg_reset_old_response                                     FAIL     0.22 s
base      no      reg_reset_old_request                                      FAIL     0.04 s
base      no      reg_reset_old_read                                         FAIL     0.02 s
base      no      reg_reset,reg_reset_old_response,reg_reset_old_request,    FAIL     0.77 s
                  reg_reset_old_read
base      yes     reg_reset_old_response                                     PASS     0.20 s
base      yes     reg_reset_old_request                                      PASS     0.03 s
base      yes     reg_reset_old_read                                         PASS     0.02 s
base      yes     reg_reset,reg_reset_old_response,reg_reset_old_request,    PASS     0.76 s
                  reg_reset_old_read
final     no      reg_reset_old_response                                     FAIL     0.23 s
final     no      reg_reset_old_request                                      FAIL     0.03 s
final     no      reg_reset_old_read                                         FAIL     0.03 s
final     no      reg_reset,track_shift,reg_reset_old_response,              FAIL     0.92 s
                  reg_reset_old_request,reg_reset_old_read
final     yes     reg_reset_old_response                                     PASS     0.23 s
final     yes     reg_reset_old_request                                      PASS     0.03 s
final     yes     reg_reset_old_read                                         PASS     0.02 s
final     yes     reg_reset,track_shift,reg_reset_old_response,              PASS     0.93 s
                  reg_reset_old_request,reg_reset_old_read
========  ======  =========================================================  =======  ======

Without the mend the CONTROL read returned the chain's last read data
(SPUR_ENABLE, read just before the write), and so did every read of the
sweep up to k = 26. The read given up at the second reset reached chain 0
at the gap as the chain 1 write, and chain 0's outputs left the model from
then on. The other tests of each run passed. The base revision's whole
run printed the following lines, and the final revision the same ones at
other edges.

::

    ERROR 51606000 edge 51607:  read 0x1004 accepted at 51375 returned 0x000000ff, model 0x00000300 (or 1 other values)
    check old_response_read FAILED (2 errors)
    check old_response_later_accesses passed
    check old_response_each_cycle FAILED (54 errors)
    check old_request_other_chain passed
    ERROR chain 0: sample of edge 65221: output (-125, 456), model (1527, -2898) and 2 other outcomes
    check old_request_chain0_kept FAILED (21 errors)
    check old_read_own_entry FAILED (4 errors)
    check old_read_later_reads FAILED (6 errors)
    BENCH FAIL reg_reset: 87 errors in 5 checks

The bench prints only its first 40 errors, so the errors of
``reg_reset_old_read`` show in its run alone. Both revisions printed these
lines at the same edges.

::

    ERROR 2034000 edge 2035:  read 0x1c38 accepted at 1817 returned 0xf33c5a69, model 0x13fc9bf1 (or 16 other values)
    ERROR 2089000 edge 2090:  read 0x1c38 accepted at 1817 answered -71 cycles after the second gap, 1 to 128 expected
    ERROR 2095000 edge 2096: high word of weight bank 2, spur 7: 0x000000a5, 0x00050516 expected
    check old_read_own_entry FAILED (4 errors)
    ERROR 2114000 edge 2115:  read 0x1618 accepted at 2097 returned 0x13fc9bf1, model 0xf33c5a69 (or 4 other values)
    ERROR 2180000 edge 2181:  read 0x1c38 accepted at 2117 returned 0xf33c5a69, model 0x13fc9bf1 (or 6 other values)
    ERROR 2244000 edge 2245:  read 0x1004 accepted at 2183 returned 0x13fc9bf1, model 0x00000300
    check old_read_later_reads FAILED (6 errors)
    BENCH FAIL reg_reset_old_read: 10 errors in 2 checks

Without the mend the weight read was answered 10 cycles after the first
gap with the plan entry's low word, and the read of its high word
returned the plan entry's high word from the latch. The weight read's own
request went to the chain after that answer, and each later read of
chain 0 then returned the entry or register of the read before it.

With the mend both revisions printed the following lines. A write to
another chain took the same 8 cycles as with the bridge idle.

::

    reg_reset_old_response: CONTROL read accepted 6 cycles after reg_rst_n rose, answered 18 cycles after the gap
    reg_reset_old_request: chain 1 write answered 8 cycles after its handshake, 8 with the bridge idle
    reg_reset_old_read: weight read accepted 6 cycles after reg_rst_n rose, answered 90 cycles after the first gap and 9 after the second

``old_response_later_accesses`` also passed without the mend, so no later
access took a stray response in that sequence. The sweep is what catches
a response taken in the read's first cycle.

``make bench_unmended`` repeats the runs without the mend. For each
revision, scripts/bench_unmended.sh copies build/clipped/REVISION/src to
build/unmended/REVISION/src and reverses eco/clipped/rtl_bridge.patch
there. It fails if any hunk does not reverse exactly, also on a bridge
that is already unmended. It then builds the bench as above and runs each
test alone. A test counts only when it ends with the bench's verdict
``BENCH FAIL TEST: N errors in M checks`` and the line ``check NAME
FAILED`` for the check that flow/clipped.mk names with it
(``old_response_read``, ``old_request_chain0_kept`` and
``old_read_own_entry``). A pass, a crash, a time-out, a failed build or a
missing line fails the target. The target is not part of ``make ci``. It
took 11 min 51 s and printed the following.

::

    base: bench built in 140 s
    base   reg_reset_old_response   fails as required: check old_response_read FAILED (2 errors), 0.17 s
    base   reg_reset_old_request    fails as required: check old_request_chain0_kept FAILED (21 errors), 0.02 s
    base   reg_reset_old_read       fails as required: check old_read_own_entry FAILED (4 errors), 0.01 s
    final: bench built in 568 s
    final  reg_reset_old_response   fails as required: check old_response_read FAILED (2 errors), 0.25 s
    final  reg_reset_old_request    fails as required: check old_request_chain0_kept FAILED (21 errors), 0.02 s
    final  reg_reset_old_read       fails as required: check old_read_own_entry FAILED (4 errors), 0.02 s

``KEEP_MEND=1`` skips the reversal. Given the mended bridge in this way,
with ``UNMENDED_BUILD`` set to a scratch folder, the target failed as it
must, in 11 min 39 s. The log paths below are shortened.

::

    base: mend kept
    base: bench built in 142 s
    base   reg_reset_old_response   NOT SHOWN: exit 0, BENCH PASS, 0.18 s (log: .../mended/base/reg_reset_old_response.log)
    base   reg_reset_old_request    NOT SHOWN: exit 0, BENCH PASS, 0.04 s (log: .../mended/base/reg_reset_old_request.log)
    base   reg_reset_old_read       NOT SHOWN: exit 0, BENCH PASS, 0.01 s (log: .../mended/base/reg_reset_old_read.log)
    FAIL bench_unmended base: 3 of 3 tests did not fail as required
    final: mend kept
    final: bench built in 555 s
    final  reg_reset_old_response   NOT SHOWN: exit 0, BENCH PASS, 0.24 s (log: .../mended/final/reg_reset_old_response.log)
    final  reg_reset_old_request    NOT SHOWN: exit 0, BENCH PASS, 0.02 s (log: .../mended/final/reg_reset_old_request.log)
    final  reg_reset_old_read       NOT SHOWN: exit 0, BENCH PASS, 0.01 s (log: .../mended/final/reg_reset_old_read.log)
    FAIL bench_unmended final: 3 of 3 tests did not fail as required
    make: *** [flow/clipped.mk:208: bench_unmended] Error 1

7.2 Sign-off
------------

``make src_clipped`` rebuilt both copies and the four clipped design
descriptions, whose ``test=reg_reset`` runs then named the first two
tests. The top's bench was then run by sign-off in both revisions, with
four cores. The final revision takes ``-D variant=final -D
description=designs/spur_canceller_final_clipped.json``. The results are
listed below.

========  ============================  ========================================  =======
Revision  Checks (``--only``)           Result                                    Wall
========  ============================  ========================================  =======
base      design,bench                  PASS, 14 of 14 and 17 of 17 items         141 s
final     design,bench                  PASS, 14 of 14 and 17 of 17 items         253 s
base      design,bench,mutants          PASS, all 96.7% (29 of 30), control 95%   520 s
                                        (19 of 20)
final     design,bench,mutants          PASS, all 96.7% (29 of 30), control 95%   627 s
                                        (19 of 20)
========  ============================  ========================================  =======

The twelve runs took 8.0 s (base) and 9.5 s (final) of simulation
together. The register reset run took 1.2 s and 1.6 s of it. These runs
were made before ``reg_reset_old_read`` was added, and were not repeated
alone with it.

With all three tests, ``make ci_bench_clipped`` (design and bench of both
partitions and of the base top) passed at commit 000a422 in 280 s. The
release run of that commit (Release 1.2 sign-off, section 4) ran
sign-off's bench, gate simulation of the synthesized and final netlists,
coverage and mutant checks with the whole register reset run at all four
changed levels, and each passed (mutants 93.3% at the partitions and
96.7% at the tops, 95% of the control draw at each).

7.3 Mutants
-----------

Each revision's draw held the three mutants of rtl/chain_bridge.v listed
below (final numbers in parentheses), and none survived. None of them is
in the lines of the mend. The two survivors of each draw are those of
section 2 (4 and 97, final 4 and 98).

=========  =======  ===================================================================  ================================
Mutant     Draw     Change                                                               Verdict
=========  =======  ===================================================================  ================================
9          all      line 148, ``u_chain6.u_config.cfg_rsp_valid`` inverted in            caught by test_clock
                    ``cfg_rsp_valid[chain_index]``
102        control  line 153, ``core_rst_n`` inverted in ``!core_rst_n``                 caught by test_clock (final: hung)
                    (``hold_error``)
108 (109)  control  line 69, ``forward & hold_valid & ~hold_error & ~cmd_write`` stuck    caught by core_reset
                    at 1 (``entry_read_done``)
=========  =======  ===================================================================  ================================

Four changes of the mend were therefore applied by hand to a scratch copy
of the base revision's patched sources, each selected by a plusarg, and
the first two tests were run on each. The bridge is the same file in both
revisions. The outcomes are listed below.

========================================================  ============================================
Change                                                    Outcome
========================================================  ============================================
request not masked by ``forward``                         caught by ``old_request_chain0_kept``
response not gated by ``request_sent``                    caught by ``old_response_read`` and
                                                          ``old_response_each_cycle``
``request_sent`` kept while ``forward`` is low            caught by ``old_response_each_cycle`` at
                                                          k = 26 alone
``request_sent`` not cleared by ``command_new``           survives
========================================================  ============================================

Only the sweep catches the third change, because the old response meets
the read's first cycle at k = 26 alone. The fourth change cannot alter
any output. The
slave's ``busy`` is low for at least one ``reg_clk`` cycle between two
commands, so ``forward`` has cleared ``request_sent`` before every new
command and the ``command_new`` term never decides.

7.4 Not run
-----------

The hand changes of section 7.3 were not run with ``reg_reset_old_read``.
The extra bench of the partition's sign-off configuration has no register
reset run, so the tests do not enter it.

The lane probes of section 6 (``LANE_PROBES``) were tried once with the
whole register reset run, in a scratch build of the base revision with
the mend. The run failed on one plan read:

::

    ERROR 67996000 edge 67997: chain 0 lane 0: plan SRAM read of entry 19 at edge 67996 is no slot read of a period with the lane on (slot k at cycle 3 + k) and no host read
    check old_read_own_entry FAILED (1 errors)

Entry 19 is buffer 1, spur 3, read in the first gap by the access that
the reset cut off. The probes accept such a read only until 4 cycles
after the reset ends, which holds at 61.44 Msps but not while samples
come exactly 16 cycles apart. No configuration runs the probes with the
register reset run, and the probes' rule is unchanged. Run alone with the
probes, ``reg_reset_old_read`` and ``reg_reset_old_response`` also fail,
on the gated-lane check from edge 2 on, before their first access.
