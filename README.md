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
the core clock trunk and its drops down the channels in red (run
top_close; M2 and M4 to M7 hidden).

## Sign-off status

The figures below come from the runs named in the table, made on the
flow scripts of commit 269944d. Later commits changed the top's flow (a
slew stage after the last route, the scan hand-over at the partition
pins, two drop buffers a partition, an input slew limit in the partition
views) and make `make signoff` cover both revisions; the figures of that
run replace these once it has been made. Release 1.0 is not declared here.

What is signed off:

- Base `spur_chain`: **SIGNOFF PASS** (run chain_close).
- Base `spur_canceller`: **SIGNOFF PASS** (run top_close), with
  `levels` passed on the partition of chain_close.
- Final `spur_chain` (variant `final`): **SIGNOFF PASS** (run chain_final),
  built from the base's floorplan database.
- Final `spur_canceller` (variant `final`): **not signed off** (run
  top_final). One pin reads 324 ps of slew at SS against 320 (listed in
  signoff/pending with its cause); every other check passes.
- The project's own checks pass on the base: flat timing across the
  hierarchy (R9 within 17.1 ps), scan shift through all 4 partition chains
  and all 32 top chains, the four-state simulation, the SLVT share and the
  floorplan checks of both levels. On the final they pass but for flat
  timing, which finds two functional-mode scan paths 19.7 ps short at SS
  (signoff/pending, runs/final.rst).
- `make signoff` and `make signoff_final` were not run end to end from a
  clean checkout in one piece: every stage and check of them was, on this
  commit's scripts, in the runs named here.

The table below gives the targets against the measured results.

| Target | Limit | Base | Final | Run |
|---|---|---|---|---|
| core clock, setup at SS, partition | 1.0 GHz | +55.9 ps | +55.3 ps | chain_close, chain_final |
| core clock, setup at SS, top | 1.0 GHz | +29.9 ps | +54.9 ps | top_close, top_final |
| register clock | 500 MHz | inside the top's setup figure | same | top_close |
| hold at FF, partition | >= 0 | +5.5 ps | +3.8 ps | chain_close, chain_final |
| hold, top, func and shift | >= 0 | +15.0 ps (FF) | +6.8 ps (FF) | top_close, top_final |
| flat timing, setup SS and hold FF | >= 0 | +27.0 ps, +5.7 ps | -19.7 ps (2 scan paths), +5.3 ps (pending) | top_close, top_final (flat) |
| clock balance across levels (R9) | within 30 ps | -14.5 to +17.1 ps | -14.5 to +15.4 ps | top_close, top_final (flat) |
| partition clock pins, spread | 10 ps (plan, section 3.4) | 8.2 ps SS, 7.5 ps FF at the pins; flop means 11.9 ps | - | top_trunk_eco, top_close |
| clock-pin slew | 60 ps at TT | 58.4 ps | 53.6 ps | top_close, top_final |
| slew, capacitance | Liberty | pass | 1 pin at 324 ps (pending) | top_close, top_final |
| latency, port to port | at most 7 cycles | 4 cycles | 4 cycles | bench |
| throughput per chain | 61.44 Msps | 61.44 Msps | 61.44 Msps | bench, test=workload |
| SLVT share | at most 35% of cells | 14.3% partition, 8.0% top | 13.4% partition, 8.4% top | chain_close, top_close, chain_final, top_final |
| static IR drop | 1.5% per level | 0.38% partition, 1.30% top | 0.67% partition, 1.36% top | chain_close, top_close, chain_final, top_final |
| partition outline | 50% at RTL freeze | 728 x 562 rows, 5,986.4 um2 die, 50.0% placed | same outline, 52.8% placed | chain_close, chain_final |
| partition cells | 25,000 planned | 19,615 synthesized | 20,756 synthesized | chain_close, chain_final |
| top die | about 2:1, channels at most 12 um | 392.4 x 193.5 um, 2.03, channels 9.936 um | same | top_close |
| DRC | no marker beyond a stock block's | 0 and 0 | 0 and 0 | all four |
| mutants, coverage | signoff bars, 90% | pass; 100% lines and branches | pass; 100% lines and branches | all four |

The SRAMs' power (1.2 and 2.0 mW) is the specification's estimate, and
their timing rests on the kit's typical-only model with a 10% derate, so
every figure that touches them is an estimate. The top's IR run assumes
the chip grid of the integration notes, section 4. The loop stability of
frequency tracking awaits the modem systems team; the final revision's
documents state only the settings that were simulated.

Open items: the final top's slew pin and the final's flat timing
(signoff/pending, runs/final.rst); the spread of the
partitions' mean flop arrivals (11.9 ps against the 10 ps that the plan
gives the pin spread); six surviving mutants of the partition's run that
change no specified outcome (runs/bench.rst); the partition's own tree
(233 ps at SS) was not shortened.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts.

## Use

| Command | Does |
|---|---|
| `make ci` | the landing checks: model checks, `signoff` on lock, design, bench, mutants and coverage, the partition through placement, the floorplan check, scan shift on the placed partition and the early sign-off of both levels |
| `make signoff` | both revisions: every level to GDS (ECOs included), the full `signoff` run of each level and every own check of each revision, three make jobs side by side, each flow at 8 threads; ends with each level's verdict and each check's result, and fails unless all levels give SIGNOFF PASS and all checks pass |
| `make signoff_base`, `make signoff_final` | the same for one revision; the final's partition and top start from the base's floorplans |
| `make signoff_chain`, `make signoff_top` | one level of the base to GDS, its views and its full `signoff` run |
| `make handoff` | the hand-off set of each revision in build/handoff/base and build/handoff/final (doc/integration.rst, section 8) |
| `make abstract_chain`, `make abstract_top` | hand-off views: LEF, netlist, and Liberty, SPEF and mean flop insertion of each corner |
| `make final_src` | the final revision's sources: a copy with eco/*.patch applied, in build/final/src |
| `make flat_timing` | flat timing of the top with the eight partitions, SS and FF, both modes: setup, hold, slew at every pin and clock balance across the levels |
| `make scan_shift`, `make scan_shift_top` | scan shift simulation through every chain of the partition, and of the top flat |
| `make check_floorplan`, `make check_top_floorplan` | placed partition and routed top against the floorplan and scan targets |
| `make same_floorplan_final` | the final's register files, taps, rows, tracks and grid against the base floorplan |
| `make four_state` | four-state simulation: no control output unknown after reset |
| `make vt_share DB=...` | SLVT share of a database or netlist |
| `python3 model/test_model.py` | directed checks of the reference model |

`.ci/run` installs what the checks use and runs `make ci`. Build results go
to build/, which may be a link to a cache folder.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking (section 3.4) and the final revision (section 14)
- doc/interface.rst: ports, registers and every outcome seen at them
- doc/design_review.rst: review findings and the tests that cover them
- doc/integration.rst: what the chip sees of the block, the hand-off set and the chip grid assumed for its IR run
- runs/: the table of runs (runs/runs.rst) and a record of each run that decided something
- signoff/pending: every open sign-off item with its figure and cause
