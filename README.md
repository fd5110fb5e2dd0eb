# bowmore-spc: receive spur canceller

The spur canceller removes the handset modem's own clock spurs from the
baseband of eight receive chains (4x4 MIMO on two bands). For each spur, an
NCO set from the clock plan generates its tone, a complex LMS loop tracks
the spur's amplitude and phase with a fixed adaptation delay of two
samples, and the synthesized tone is subtracted. Samples are 16-bit I/Q at
61.44 Msps per chain. The block is built in ASAP7 at 1.0 GHz as one chain
partition (`spur_chain`, 16 spurs and two SRAMs) placed eight times under
the top (`spur_canceller`), which holds the AXI4-Lite register block. Two
revisions are built from the same floorplan: the base, and the final,
which adds frequency tracking.

<img src="runs/spur_canceller_layout.png" alt="routed spur_canceller top" width="700">

The routed base top, 392.4 x 193.5 um: the eight partitions' cells and
register files (dark, at each partition's west edge) between the south
strip of sample registers and the north strip of the register block, with
the core clock trunk and its drops down the channels in red (release 1.1
run of commit 33c4e0d; M2 and M4 to M7 hidden).

## Release 1.2

Release 1.2 makes three changes in both revisions, as metal-only changes
of the 1.1 layouts (specification, sections 8 and 15.5; interface
specification, sections 5.3, 6.2 and 8.2):

- STATUS.CLIPPED, a sticky per-chain bit set when a period's residual
  saturates in I or Q;
- ID moves to 0x53504302 (the register map's version 0x02);
- the bridge mend: after a register reset, a chain access that was
  outstanding can neither answer a later access nor be sent with a later
  command's fields. The bridge sends a chain request only while the slave
  holds its command, and counts a chain response only once the held
  access's own request has gone out, so the first access to that chain
  waits until the old access has finished.

The RTL, bench and model of the changes are patches in eco/clipped/, which
make applies to copies; the 1.1 sources stay as released and `make
signoff_1_1` still builds and signs off the 1.1 layouts. The bench's
register reset run holds three tests of the mend, `reg_reset_old_response`
(a write cut off by the reset must not answer a CONTROL read),
`reg_reset_old_request` (a read given up at a second reset must not be
sent with a write to another chain) and `reg_reset_old_read` (a plan entry
read cut off by the reset must not answer a weight entry read). Each fails
without the mend and passes with it in both revisions, and `make
bench_unmended` shows the failures (runs/bench.rst, section 7).

Release 1.2 is the release handed off for integration, in both revisions:
`make handoff` builds its two sets, and both behave at a register reset as
the interface specification, section 8.2, states. The 1.1 layouts are
built only as the base of the metal change and are not handed off
(integration notes, section 8).

The change uses 45 of the partition's 210 spares (46 in the final) and 27
of the top's 140 (7 for the ID, 19 gates and a flop for the bridge). No
cell is added, removed, moved or resized; the masks that change are M1 to
M4 and V1 to V3, with M5 and V4 losing segments in the partition and in
the base top, and M6 to M9 with their vias stay as released. Each tap is
found by what it computes over register and port names, the top's whole
edited netlist is compared with the changed RTL's synthesis register by
register, and the changed nets are routed with every other net's wires
held (flow/metal_eco/, runs/metal_eco.rst, with the picture of the
partition's changed nets in runs/spur_chain_metal_eco.png).

The held-wire route left corner-to-corner faults between changed and held
wire ends (10 in the base partition, 5 in the final and 1 at the final
top's own level), and the kit's deck, which sign-off runs on sampled
windows of the die, saw few of them. Two changes address this:

- flow/metal_eco/corner_patch.py follows the held-wire route and
  lengthens the routed wire end of each corner fault 2 nm past the held
  end, so the two run side by side at the track gap, then checks the
  whole layout again with the router's checker. No held wire changes.
- rules/metal_gaps.drc measures the line-end and corner gaps of M2 and M3
  on the whole layout by each edge's length. The kit's deck drops every
  line-end marker that touches an edge of another length class, so it
  cannot see a gap between two wire ends, and it reads only sampled
  windows. Sign-off runs the own deck in its drc check of each changed
  level (`[decks] own`), and `make metal_gaps_probe` holds it to drawn
  cases (specification, section 15.5; runs/metal_eco.rst, section 6).

The figures of the final revision below come from the run of commit
2dab7e2 in a build that started empty on this machine, every flow at
8 threads. Its corner patch cleared all five faults of the final
partition and the one of the final top, and no marker was new. In the base
revision the patch cleared all 10 corner faults of the partition with no
new marker, and sign-off's routing check alone then passed. The base top
was not built again on the patched partition, and neither base level had
a full sign-off run, so the base figures are those of the release run of
commit 000a422, before the patch.

| Level or check | Base (run of 000a422, before the patch) | Final (run of 2dab7e2) |
|---|---|---|
| `spur_chain_clipped` (`signoff`) | SIGNOFF OPEN: routing (10 corner-spacing faults) and drc (deck markers M2.S.6 3, M3.S.6 2), pending; 26 other checks pass | SIGNOFF FAIL, read against the pending list of before: routing on the stale row of the cleared corner faults, and drc on the own deck's M3.S.2 (589), whose row was added later; 28 other checks pass. Routing and drc again with the current list: routing PASS, drc OPEN |
| `spur_canceller_clipped` (`signoff`) | SIGNOFF OPEN: drc (the partition's corner faults in its eight copies, M2.S.6 10, M3.S.6 4) and levels; 27 other checks pass | SIGNOFF OPEN: drc (the own deck's M3.S.2, 1,124) and levels, pending; routing passes; 29 other checks pass |
| `[frozen]`: cells added, removed, moved, resized; nets rerouted (goal) | 0, 0, 0, 0; 82 (84) and 60 (62) | 0, 0, 0, 0; 86 (87) and 58 (60) |
| setup SS, hold FF: partition, top | +68.9 / +5.7 ps, +27.0 / +13.6 ps | +55.8 / +6.6 ps, +23.3 / +8.8 ps |
| own gap deck, M3.S.2 at the grid's via pads (partition, top) | 557 on the patched partition (557 in 1.1); 1,011 on the 1.1 top, the patched top not built | 589 and 1,124 (584 and 1,117 in the 1.1 layouts) |
| flat timing: setup SS, hold FF, slew | pass: +23.7 ps, +8.8 ps, 0 pins over | pass: +18.4 ps, +5.6 ps, 0 pins over (run of 000a422) |
| scan shift, four-state, floorplan checks, SLVT share | pass | pass (run of 000a422) |
| clock spread (flop means, 17 ps) | pass: 6.9 ps SS, 7.2 ps FF | pass: 9.4 ps SS, 8.7 ps FF (run of 000a422) |
| spare check: used, left; reach of what is left | 45 and 27 used; 75.24 um and 108.65 um for every function | 46 and 27 used; 64.90 um and 108.74 um (run of 000a422) |
| static IR drop, partition and top | 0.41%, 1.31% | 0.72%, 1.37% |
| mutants (all, control), partition and top | 93.3%, 95.0%; 96.7%, 95.0% | 93.3%, 95.0%; 96.7%, 95.0% |
| skew between `reg_clk` and `core_clk` pins that the top tolerates (integration notes, section 1; run of 8425fad) | `reg_clk` up to 14.5 ps late or 24.2 ps early | 12.7 ps late or 19.3 ps early |

The own checks of `make signoff` (flat timing, clock spread, scan shift,
spare check and the rest) were not run on the patched layouts; their
figures come from the release run of commit 000a422, which read the
same layouts without the patches (a few 2 nm wire ends).

The earlier runs of release 1.2 are recorded in runs/release_1_2.rst: the
release run of commit 60aba7f, before the bridge mend and the corner-fault
route, a clean-clone run of commit d7090df, whose base change stopped in
the router, the run of commit 8425fad in the build of an earlier run, and
the release run of commit 000a422 (117 minutes, clean clone).

CI (`.ci/run`, empty HOME, fresh clone) passed on commit e77397c, the
records of the corner patch, in 1,832 s (15 steps); it passed on commit
000a422 in 818 s.

Open:

- No changed level is signed off. The own deck finds M3.S.2 at every
  level: the 34 nm end of an M3 pad of the grid's VIA23 arrays lies 21 nm
  (in a few places 18 nm) from a signal wire on the next track, against
  25 nm. The kit's technology LEF asks 18 nm there, so the flow's router
  placed them in the 1.1 layouts, and the held-wire route adds a few (6
  in the final partition, 7 at the final top). They stand in
  signoff/pending with their counts. Clearing them needs the grid's pads
  or the 1.1 routes changed, which a metal-only change of these layouts
  does not allow.
- The base revision's patched partition had only the own deck (557
  M3.S.2, as in 1.1) and sign-off's routing check alone, which passed.
  The patched base top was not built, and neither base level had a full
  sign-off run.
- The final partition's full run read the pending list before its rows
  were changed, so it ended SIGNOFF FAIL on routing (the stale row of the
  cleared corner faults) and drc (the own deck's row, then missing); the
  run of routing and drc alone with the current list gave routing PASS
  and drc OPEN.
- The top's change takes 27 of the 40 spares in the north strip's groups
  03 to 10, so every function of the spare mix is now within 108.7 um of
  every top cell, against 37.6 um before.
- The bridge's flag clears with a new command as well as when the slave
  holds none; a hand mutant without the first term survives every test,
  because the slave is idle between commands (runs/bench.rst, section 7).
- `make handoff` was not run on the patched layouts; the hand-off sets of
  the release run of commit 000a422 carry the layouts before the patch.
- The release 1.1 rows of runs/signoff.csv are still release 1.0's.

## Release 1.1

Release 1.1 is no longer handed off for integration. Its bridge lacks the
mend of release 1.2, so a chain access left outstanding by a register
reset can answer a later access or be sent with a later command's fields
(interface specification, section 8.2).

Release 1.1 is commit 33c4e0d. One `make signoff` from a clean clone of
that commit, with build/ empty and every flow at 8 threads, built both
revisions to GDS, ECOs included, and gave SIGNOFF PASS at both levels of
both revisions with every own check passing, in 115 minutes. The
release's own hand-off sets were then built in 131 seconds (run
release_33c4e0d, runs/release_1_1.rst). The figures below come from that
run. CI (`.ci/run`) passed on the same commit in a fresh clone with an
empty HOME. Later commits change only records and documents.

Release 1.1 adds, against release 1.0:

- spare cells in both levels of both revisions, placed after global
  placement, so that a late fix can be made in the metal layers
  (specification, section 15; runs/spares.rst). Spare flops are clocked
  by the tree and stitched into the scan chains;
- a check that every cell lies within 20 um of a spare group
  (`make spare_reach_chain`, `make spare_reach_top`), in `make signoff`
  and, on the placed partition, in CI;
- a slew stage after the top's last route that routes only the nets of
  the drivers it resizes, in place of a full reroute (runs/slew_route.rst);
- a second bench of the partition that checks the lane clock gates and
  the plan SRAM reads through a probe, and catches mutants 12 and 91
  (runs/bench.rst, section 6);
- M5 straps over the south strip's last VSS rail, whose drop read 1.61%
  in a run before the release (runs/spares.rst, section 4).

| Level or check | Base | Final |
|---|---|---|
| `spur_chain` (`signoff`) | SIGNOFF PASS | SIGNOFF PASS |
| `spur_canceller` (`signoff`, `levels` on the partition's run) | SIGNOFF PASS | SIGNOFF PASS |
| flat timing: setup SS, hold FF, slew, R9 | pass: +23.8 ps, +8.8 ps, 0 pins over, -14.7 to +15.5 ps | pass: +18.4 ps, +5.7 ps, 0 pins over, -20.8 to +17.3 ps |
| scan shift: 4 partition chains, 32 top chains flat | pass | pass |
| partition clock spread (flop means, budget 17 ps) | pass: 6.8 ps SS, 7.2 ps FF | pass: 9.3 ps SS, 8.6 ps FF |
| spare reach, partition and top (20 um) | pass: 18.02 um, 17.26 um | pass: 17.78 um, 17.18 um |
| four-state simulation | pass | pass |
| floorplan checks, partition and top | pass | pass |
| SLVT share, partition and top (at most 35%) | 14.46%, 7.75% | 13.23%, 7.99% |
| final floorplan against the base | - | pass |

The figures against the targets, from the same run:

| Target | Limit | Base | Final |
|---|---|---|---|
| core clock, setup at SS, partition | 1.0 GHz | +69.5 ps | +55.8 ps |
| core clock, setup at SS, top | 1.0 GHz | +27.0 ps | +23.3 ps |
| register clock | 500 MHz | inside the top's setup figure | same |
| hold at FF, partition | >= 0 | +5.7 ps | +6.6 ps |
| hold at FF, top, func and shift | >= 0 | +13.7 ps | +11.9 ps |
| clock balance across levels (R9) | within 30 ps | -14.7 to +15.5 ps | -20.8 to +17.3 ps |
| partition clock pins, spread | 10 ps (plan, section 3.4) | 3.7 ps SS, 5.1 ps FF | 6.8 ps SS, 7.5 ps FF |
| clock-pin slew | 60 ps at TT | 35.5 ps | 32.2 ps |
| slew, capacitance | Liberty, partition inputs 280 ps | pass | pass |
| latency, port to port | at most 7 cycles | 4 cycles | 4 cycles |
| throughput per chain | 61.44 Msps | 61.44 Msps | 61.44 Msps |
| static IR drop | 1.5% per level | 0.41% partition, 1.30% top | 0.72% partition, 1.37% top |
| power at TT | - | 14.4 mW partition, 118.9 mW top | 15.2 mW partition, 124.7 mW top |
| partition outline | 50% at RTL freeze | 728 x 562 rows, 5,986.4 um2 die, 50.5% placed | same outline, 53.4% placed |
| partition cells | 25,000 planned | 19,615 synthesized, 21,054 routed | 20,756 synthesized, 22,371 routed |
| spare cells, partition | about 1% | 210 (1.00%) and 14 ties in 14 groups, 29.6 um2 | same groups (0.94%) |
| spare cells, top | about 1%, every cell within 20 um | 140 (1.55% of 9,046) and 28 ties in 28 groups, 20.0 um2 | same groups (1.53% of 9,134) |
| top die | about 2:1, channels at most 12 um | 392.4 x 193.5 um, 2.03, channels 9.936 um | same |
| DRC | no marker beyond a stock block's | 0 and 0 | 0 and 0 |
| mutants (all, control) | signoff bars | 93.3%, 95.0% partition (own bench alone 90.0%, 85.0%); 96.7%, 95.0% top | same |
| coverage, lines and branches | 90% | 100% | 100% |

Every cell and area figure above counts the spares and their ties. The
SRAMs' power (1.2 and 2.0 mW) is the specification's estimate, and their
timing rests on the kit's typical-only model with a 10% derate, so every
figure that touches them is an estimate. The top's IR run assumes the
chip grid of the integration notes, section 4. The loop stability of
frequency tracking awaits the modem systems team; the final revision's
documents state only the settings that were simulated.

Open items and known weaknesses: the top spreads its spares by strip, so
they are 1.5% of its cells rather than about 1%. runs/signoff.csv still
holds release 1.0's figures, which every figure of this release matches
within 2%; it was not recorded again. The north strip's first VSS rail
has no M5 strap and draws from the channels (7.0 mV in the base and
5.6 mV in the final, 1.0% and 0.8%); the south strip's, now strapped,
reads 3.1 mV. The slew stage's incremental route was tried on forced changes
only, since no pin of either release top needed repair. Three mutants of
the partition's run survive in each revision with the second bench, and
six by the design's own bench alone, which binds at a release; each keeps
a reason of interface-free outcomes (runs/bench.rst). The partition's own
tree (233 ps at SS) was not shortened, and the 17 ps budget for the flop
means is derived rather than met at 10 ps. A metal-only change has been
described (specification, section 15.4) but not yet made.

## Release 1.0

Release 1.0 is commit 49d354f: both levels of both revisions gave SIGNOFF
PASS from one `make signoff` of a clean clone in 134 minutes, with every
own check passing (runs/release.rst). It carried no spare cells. Its
bridge is that of release 1.1, and it is not handed off either.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks: model checks (also on the release 1.2 patched sources), `signoff` on lock, design, bench, mutants and coverage, the partition bench on both revisions' patched sources and the changed top's bench of the base, the partition through placement, the floorplan and spare reach checks, scan shift on the placed partition and the early sign-off of both levels |
| `make signoff` | release 1.2, both revisions: the 1.1 layouts, the metal-only change of each level, the resynthesis of the changed RTL, the full `signoff` run of each changed level and every own check on the changed layouts, three make jobs side by side, each flow at 8 threads; ends with each level's verdict and each check's result, and fails unless all levels give SIGNOFF PASS and all checks pass (`SIGNOFF_RECORD=--record` records the changed levels' figures) |
| `make signoff_base`, `make signoff_final` | the same for one revision |
| `make signoff_1_1`, `make signoff_1_1_base`, `make signoff_1_1_final` | release 1.1: the released layouts of both revisions, or of one, with every own check (these layouts are the base of the metal change and are not handed off) |
| `make eco_all` | the metal-only change of both levels of both revisions, with the changed partitions' views (`eco_chain`, `eco_chain_final`, `eco_top`, `eco_top_final` for one) |
| `make src_clipped`, `make synth_clipped` | the patched sources of both revisions in build/clipped, and the synthesis of the changed RTL that equivalence reads |
| `make eco_paths_chain` | timing of the paths through the used spares, on the level's sign-off parasitics (also `_chain_final`, `_top`, `_top_final`) |
| `make bench_unmended` | the bridge's tests on each revision with the mend reversed, in build/unmended; fails unless each test fails its named check |
| `make bridge_probe` | the top change's whole check on the released top's synthesis, as built and broken three ways (each broken network must fail it) |
| `make clock_skew_clipped`, `make clock_skew_final_clipped` | the skew between the `reg_clk` and `core_clk` pins that the changed top tolerates, from its sign-off parasitics |
| `make signoff_chain`, `make signoff_top` | one level of the base to GDS, its views and its full `signoff` run |
| `make handoff` | the hand-off set of each revision of release 1.2 in build/handoff/clipped_base and build/handoff/clipped_final, the only sets handed off for integration (integration notes, section 8) |
| `make abstract_chain`, `make abstract_top` | views of the 1.1 levels: LEF, netlist, and Liberty, SPEF and mean flop insertion of each corner |
| `make final_src` | the final revision's sources: a copy with eco/*.patch applied, in build/final/src |
| `make flat_timing` | flat timing of the top with the eight partitions, SS and FF, both modes: setup, hold, slew at every pin and clock balance across the levels |
| `make scan_shift`, `make scan_shift_top` | scan shift simulation through every chain of the partition, and of the top flat |
| `make check_floorplan`, `make check_top_floorplan` | placed partition and routed top against the floorplan and scan targets |
| `make spare_reach_chain`, `make spare_reach_top` | spare groups of the routed partition and top: every group complete and every cell within 20 um of a group (SPARE_CHAIN_ODB=... for another partition database) |
| `make same_floorplan_final` | the final's register files, taps, rows, tracks and grid against the base floorplan |
| `make four_state` | four-state simulation: no control output unknown after reset |
| `make vt_share DB=...` | SLVT share of a database or netlist |
| `make metal_gaps GDS=... TOP=...` | the own deck rules/metal_gaps.drc (line-end and corner gaps of M2 and M3) on the whole of one layout; fails on any marker |
| `make metal_gaps_probe` | the same deck on its drawn cases (tests/cases/metal_gaps_layout.py), where each rule must give its expected count |
| `python3 model/test_model.py` | directed checks of the reference model |

`.ci/run` installs what the checks use and runs `make ci`. Build results go
to build/, which may be a link to a cache folder.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking (section 3.4), the final revision (section 14) and the spare cells (section 15)
- doc/interface.rst: ports, registers and every outcome seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the chip sees of the block, the hand-off set and the chip grid assumed for its IR run
- runs/: the table of runs (runs/runs.rst) and a record of each run that decided something
- runs/release_1_2.rst, runs/release_1_1.rst and runs/release.rst: the release runs of 1.2, 1.1 and 1.0
- runs/metal_eco.rst: the metal-only change of release 1.2, its trials and figures
- signoff/pending: the open sign-off items with their figures and causes
