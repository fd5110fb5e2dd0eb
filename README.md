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
the core clock trunk and its drops down the channels in red (release
run of commit 49d354f; M2 and M4 to M7 hidden).

## Release 1.0

Release 1.0 is commit 49d354f. One `make signoff` from a clean clone of
that commit, with build/ empty and every flow at 8 threads, built both
revisions to GDS, ECOs included, and gave SIGNOFF PASS at both levels of
both revisions with every own check passing, in 134 minutes; `make
handoff` then built both hand-off sets in 140 seconds (run
release_49d354f, runs/release.rst). The figures below come from that run.
CI (`.ci/run`) passed on the same commit in a fresh clone with an empty
HOME. The run left nothing out. Later commits change only records and
documents.

| Level or check | Base | Final |
|---|---|---|
| `spur_chain` (`signoff`) | SIGNOFF PASS | SIGNOFF PASS |
| `spur_canceller` (`signoff`, `levels` on the partition's run) | SIGNOFF PASS | SIGNOFF PASS |
| flat timing: setup SS, hold FF, slew, R9 | pass: +21.7 ps, +5.7 ps, 0 pins over, -16.5 to +20.3 ps | pass: +16.4 ps, +5.3 ps, 0 pins over, -21.9 to +17.2 ps |
| scan shift: 4 partition chains, 32 top chains flat | pass | pass |
| partition clock spread (flop means, budget 17 ps) | pass: 14.9 ps SS, 13.1 ps FF | pass: 10.3 ps SS, 9.5 ps FF |
| four-state simulation | pass | pass |
| floorplan checks, partition and top | pass | pass |
| SLVT share, partition and top (at most 35%) | 14.29%, 8.27% | 13.35%, 7.80% |
| final floorplan against the base | - | pass |

The figures against the targets, from the same run:

| Target | Limit | Base | Final |
|---|---|---|---|
| core clock, setup at SS, partition | 1.0 GHz | +55.9 ps | +55.3 ps |
| core clock, setup at SS, top | 1.0 GHz | +25.6 ps | +19.5 ps |
| register clock | 500 MHz | inside the top's setup figure | same |
| hold at FF, partition | >= 0 | +5.5 ps | +3.8 ps |
| hold at FF, top, func and shift | >= 0 | +12.3 ps | +15.0 ps |
| clock balance across levels (R9) | within 30 ps | -16.5 to +20.3 ps | -21.9 to +17.2 ps |
| partition clock pins, spread | 10 ps (plan, section 3.4) | 9.6 ps SS, 9.9 ps FF | 7.2 ps SS, 7.7 ps FF |
| clock-pin slew | 60 ps at TT | 34.7 ps | 33.6 ps |
| slew, capacitance | Liberty, partition inputs 280 ps | pass | pass |
| latency, port to port | at most 7 cycles | 4 cycles | 4 cycles |
| throughput per chain | 61.44 Msps | 61.44 Msps | 61.44 Msps |
| static IR drop | 1.5% per level | 0.38% partition, 1.30% top | 0.67% partition, 1.36% top |
| power at TT | - | 14.4 mW partition, 118.2 mW top | 15.1 mW partition, 123.8 mW top |
| partition outline | 50% at RTL freeze | 728 x 562 rows, 5,986.4 um2 die, 50.0% placed | same outline, 52.8% placed |
| partition cells | 25,000 planned | 19,615 synthesized | 20,756 synthesized |
| top die | about 2:1, channels at most 12 um | 392.4 x 193.5 um, 2.03, channels 9.936 um | same |
| DRC | no marker beyond a stock block's | 0 and 0 | 0 and 0 |
| mutants (all, control) | signoff bars | 90.0%, 85.0% partition; 96.7%, 95.0% top | same |
| coverage, lines and branches | 90% | 100% | 100% |

The SRAMs' power (1.2 and 2.0 mW) is the specification's estimate, and
their timing rests on the kit's typical-only model with a 10% derate, so
every figure that touches them is an estimate. The top's IR run assumes
the chip grid of the integration notes, section 4. The loop stability of
frequency tracking awaits the modem systems team; the final revision's
documents state only the settings that were simulated.

Open items and known weaknesses: six mutants of the partition's run
survive in each revision and change only outcomes that the interface
specification leaves free (response cycles within the access bound, slot
order, power), so they stay listed (runs/bench.rst). The partitions' flop
means spread up to 14.9 ps at SS against the 10 ps of the pins; the plan
derives a 17 ps budget from the range of the pin slews, which nothing in
the trunk bounds (runs/clock_spread.rst). The partition's own tree (233 ps
at SS) was not shortened. The slew stage after the top's last route
repairs by driver size and routes once more, and its second reading only
reports. The final partition's mutant survivors were found by the tool's
own run and not each applied by hand in this release.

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
- signoff/pending: an open sign-off item with its figure and cause, when there is one (none at this release)
