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

Release 1.2 adds STATUS.CLIPPED, a sticky per-chain bit set when a
period's residual saturates in I or Q, and moves ID to 0x53504302 (the
register map's version 0x02), in both revisions, as metal-only changes of
the 1.1 layouts (specification, section 15.5; interface specification,
sections 5.3 and 6.2). The RTL, bench and model of the change are patches
in eco/clipped/, which make applies to copies; the 1.1 sources stay as
released and `make signoff_1_1` still builds and signs off the 1.1
layouts.

The change uses 45 of the partition's 210 spares (46 in the final) and 7
of the top's 140. No cell is added, removed, moved or resized; the masks
that change are M1 to M4 and V1 to V3, with M5 and V4 losing segments in
the partition, and M6 to M9 with their vias stay as released. Each tap is
found by what it computes over register and port names, and the changed
nets are routed with every other net's wires held (flow/metal_eco/,
runs/metal_eco.rst, with the picture of the partition's changed nets in
runs/spur_chain_metal_eco.png).

The release run cloned commit 60aba7f (flow of commit 885e5ba) with
build/ empty, ran `make signoff SIGNOFF_RECORD=--record` in 169 minutes
for both revisions, then `make handoff`, which built both changed hand-off
sets in 246 s (runs/release_1_2.rst).

| Level or check | Base | Final |
|---|---|---|
| `spur_chain_clipped` (`signoff`) | SIGNOFF OPEN: routing and drc, 37 corner-spacing faults on M2 and M3 (pending); 26 other checks pass | SIGNOFF OPEN: routing and drc, 46 corner-spacing faults (pending); 26 other checks pass |
| `spur_canceller_clipped` (`signoff`) | SIGNOFF OPEN: drc (the partition's corner faults in its eight copies) and levels; 27 other checks pass | SIGNOFF OPEN: routing (4 corner faults of its own), drc and levels; 26 other checks pass |
| `[frozen]`: cells added, removed, moved, resized; nets rerouted (goal then) | 0, 0, 0, 0; 82 (82) and 15 (15) | 0, 0, 0, 0; 86 (86) and 15 (15) |
| setup SS, hold FF: partition, top | +68.9 / +5.7 ps, +27.2 / +13.7 ps | +55.8 / +6.6 ps, +23.3 / +11.9 ps |
| flat timing: setup SS, hold FF, slew | pass: +23.8 ps, +8.8 ps, 0 pins over | pass: +18.4 ps, +5.6 ps, 0 pins over |
| scan shift, four-state, floorplan checks, SLVT share | pass | pass (and the final floorplan against the base's) |
| clock spread (flop means, 17 ps) | pass: 6.8 ps SS, 7.2 ps FF | pass: 9.4 ps SS, 8.7 ps FF |
| spare check: used, left; reach of what is left | 45 and 7 used; 75.24 um and 37.57 um for every function | 46 and 7 used; 64.90 um and 37.50 um |
| static IR drop, partition and top | 0.41%, 1.31% | 0.72%, 1.37% |
| mutants (all, control), partition and top | 93.3%, 95.0%; 96.7%, 95.0% | 93.3%, 95.0%; 96.7%, 95.0% |

No changed level is signed off: each ends SIGNOFF OPEN on the corner
faults listed in signoff/pending, which `make signoff` counts as failed.
Every figure equals the earlier runs' of the same flow.

The corner faults come from the held-wire route: the detailed router does
not apply the 20 nm corner-to-corner rule against held special wiring.
From commit d7090df the route checks each clean result whole with the
router's own checker and routes again with an obstruction over each
marker (specification, section 15.5; runs/metal_eco.rst). A clean clone
of d7090df running `make signoff` (runs/release_1_2.rst, section 2)
gave:

- final partition: 5 corner faults left of 46 (routing OPEN), and the
  kit's DRC deck finds none of M2.S.6 and M3.S.6; the pending DRC rows
  written for 46 faults then failed the drc check as stale (`remove the
  row`). Timing, `[frozen]` (86 nets rerouted, goal 87) and every other
  check as before.
- final top: no corner fault of its own (4 before) and none in the DRC
  deck, the partition's copies included; routing and drc failed only on
  the pending rows that the commit still carried for the release run's
  faults (`remove the row`), and levels stayed OPEN on the partition.
- base partition: the change stopped: a held net routed again among the
  obstructions stopped the router (DRT-0255), so no base step that reads a
  changed layout ran. The next commit gives up obstructions near a fault
  before it routes a held net again and keeps the best route if the
  router stops. A trial of that script on the base partition's change
  (copy of a release build, 6 threads) went from 37 markers to 14 in
  three routes and 12 in five, and its sixth route was stopped unfinished
  (runs/metal_eco.rst); it has not been signed off.

CI (`.ci/run`, empty HOME, fresh clone) passed on commit 885e5ba; later
commits change the held-wire route, the sign-off step rules and documents.

Open: the corner-to-corner spacing faults stand in signoff/pending, so no
changed level is signed off; no single release run has yet built both
revisions with the corner-fault route. The change's hold route takes
about an hour on each partition with the obstruction routes. The 1.1
figures and open items below still hold for the 1.1 layouts, and the
release 1.1 rows of runs/signoff.csv are still release 1.0's.

## Release 1.1

Release 1.1 is commit 33c4e0d. One `make signoff` from a clean clone of
that commit, with build/ empty and every flow at 8 threads, built both
revisions to GDS, ECOs included, and gave SIGNOFF PASS at both levels of
both revisions with every own check passing, in 115 minutes; `make
handoff` then built both hand-off sets in 131 seconds (run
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
own check passing (runs/release.rst). It carried no spare cells.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks: model checks (also on the release 1.2 patched sources), `signoff` on lock, design, bench, mutants and coverage, the partition bench on both revisions' patched sources, the partition through placement, the floorplan and spare reach checks, scan shift on the placed partition and the early sign-off of both levels |
| `make signoff` | release 1.2, both revisions: the 1.1 layouts, the metal-only change of each level, the resynthesis of the changed RTL, the full `signoff` run of each changed level and every own check on the changed layouts, three make jobs side by side, each flow at 8 threads; ends with each level's verdict and each check's result, and fails unless all levels give SIGNOFF PASS and all checks pass (`SIGNOFF_RECORD=--record` records the changed levels' figures) |
| `make signoff_base`, `make signoff_final` | the same for one revision |
| `make signoff_1_1`, `make signoff_1_1_base`, `make signoff_1_1_final` | release 1.1: the released layouts of both revisions, or of one, with every own check |
| `make eco_all` | the metal-only change of both levels of both revisions, with the changed partitions' views (`eco_chain`, `eco_chain_final`, `eco_top`, `eco_top_final` for one) |
| `make src_clipped`, `make synth_clipped` | the patched sources of both revisions in build/clipped, and the synthesis of the changed RTL that equivalence reads |
| `make eco_paths_chain` | timing of the paths through the used spares, on the level's sign-off parasitics (also `_chain_final`, `_top`, `_top_final`) |
| `make signoff_chain`, `make signoff_top` | one level of the base to GDS, its views and its full `signoff` run |
| `make handoff` | the release 1.2 hand-off set of each revision in build/handoff/clipped_base and build/handoff/clipped_final (`make handoff_1_1` for the 1.1 sets in build/handoff/base and build/handoff/final; doc/integration.rst, section 8) |
| `make abstract_chain`, `make abstract_top` | hand-off views: LEF, netlist, and Liberty, SPEF and mean flop insertion of each corner |
| `make final_src` | the final revision's sources: a copy with eco/*.patch applied, in build/final/src |
| `make flat_timing` | flat timing of the top with the eight partitions, SS and FF, both modes: setup, hold, slew at every pin and clock balance across the levels |
| `make scan_shift`, `make scan_shift_top` | scan shift simulation through every chain of the partition, and of the top flat |
| `make check_floorplan`, `make check_top_floorplan` | placed partition and routed top against the floorplan and scan targets |
| `make spare_reach_chain`, `make spare_reach_top` | spare groups of the routed partition and top: every group complete and every cell within 20 um of a group (SPARE_CHAIN_ODB=... for another partition database) |
| `make same_floorplan_final` | the final's register files, taps, rows, tracks and grid against the base floorplan |
| `make four_state` | four-state simulation: no control output unknown after reset |
| `make vt_share DB=...` | SLVT share of a database or netlist |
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
