====================================
Partition at the outline of 562 rows
====================================

1. Run
======

``make signoff_chain`` with 8 threads from synthesis, on the frozen RTL,
with the partition moved from 554 to 562 core rows (die 39.312 x
152.28 um, 728 sites by 564 rows). The locked limits now carry the outline
as a goal of at most 5,987 um2 of die. The run was stopped once the views
were written, because the GDS step had gained the register files' pin
layout (section 3), and ``make abstract_chain`` and the sign-off run were
then made on the new GDS. Sign-off ran with 6 jobs, once to find the
figures and once more with ``--record``.

2. Result
=========

The floorplan check on the placed database:

::

    PASS utilization      50.0% of 5965 um2 (cells 2645, macros 336 um2), target 45 to 55%
    PASS slvt_share       15.6% SLVT (3010 of 19246 cells), at most 35%

The table below compares sign-off's figures with run chain_freeze.

==========================  ====================  =========================
Item                        chain_freeze          this run
==========================  ====================  =========================
core rows                   554                   562
die area                    5,901.5 um2           5,986.4 um2 (goal 5,987)
utilization, placed         50.7%                 50.0%
setup/func/SS               +35.5 ps              +55.9 ps
hold, FF, both modes        +4.6 ps               +5.5 ps
static IR drop (TT)         0.55%                 0.38%
power (TT, workload)        -                     14.36 mW
cells placed                20,907                21,242
mutants (all, control)      pass                  86.7%, 85.0%
verdict                     SIGNOFF PASS          SIGNOFF PASS
==========================  ====================  =========================

The partition's mean flop insertion from its clock pin, written beside
each view, is 233.1 ps at SS, 181.0 ps at TT and 151.5 ps at FF.

3. A failed GDS
===============

The first sign-off of this run failed LVS on the GDS:

::

    FAIL  lvs          0 of 3 items passed, 128 s
        fail gds/wires: 968669 wires, vias or pins of the database are missing from the GDS: on M1 at 19.656 0.270 um, ...
        fail gds/cells: 95597 cells differ between the GDS and the database: BUFx4f_ASAP7_75t_L is not drawn as in its library, ...

The register files' pin layout had been written with a database unit of
1 nm, and the flow's merge takes the unit of the last file that it reads,
so the whole partition was streamed at 1 nm against the kit's 0.25 nm.
The pin layout now keeps 0.25 nm, and the next run passed LVS with the
register files traced to their pins.

4. Surviving mutants
====================

The mutant check passed its bars with seven survivors, which are listed
in runs/bench.rst with their state.
