#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bridge_probe.py : the bridge change's whole check on broken networks
# ---------------------------------------------------------------------------
"""Run bridge.py's network on a netlist without spares, then break it.

    bridge_probe.py RELEASED CHANGED

RELEASED is the released top's synthesis and CHANGED the changed RTL's.
Each gate output gets a net of its own and the flag a free QN net, as a
spare would give them. The whole check must pass on the network as built
and fail with the reset pins left in place, with the response gating left
out, and with a NAND2 for the NOR2 at the flag's D.
"""

import sys

import bridge
import clipped
import netsim
import plan


class Unplaced(plan.Planner):
    """A planner that puts everything at the origin and has one spare flop."""

    def __init__(self, netlist, reference):
        self.netlist = netlist
        self.reference = reference
        self.instance_pins = {name: pins for _, name, pins in netlist.instances}
        self.places = {name: ("", 0.0, 0.0, False) for name in self.instance_pins}
        flop = netlist.registers[f"{bridge.BRIDGE}.hold_valid"][0]
        self.instance_pins["spare_probe_flop"] = {"CLK": self.instance_pins[flop]["CLK"], "QN": "spare_probe_qn"}
        self.places["spare_probe_flop"] = ("SDFHx1_ASAP7_75t_L", 0.0, 0.0, False)
        self.spares = {"spare_probe_flop": (0, "SDFHx1_ASAP7_75t_L", 0.0, 0.0)}
        self.used = {}
        self.edits = []
        self.report = []

    def place_of_net(self, net):
        return (0.0, 0.0)


def verdict(netlist, planner, change):
    try:
        bridge.full_check(netlist, planner, change, {})
    except SystemExit as stop:
        return f"fails: {str(stop)[:100]}"
    return "passes"


def main():
    released, changed = sys.argv[1:3]
    netlist = netsim.Netlist(released)
    planner = Unplaced(netlist, netsim.Netlist(changed))
    change = bridge.spur_canceller(netlist, planner)
    for flop in change.flops:
        flop.spare = "spare_probe_flop"
    rewires = list(change.rewires)
    gates = list(change.gates)

    trials = [("as built", "passes", rewires, gates)]
    trials.append(("reset pins left in place", "fails",
                   [r for r in rewires if not r[2].startswith("request_reset")], gates))
    trials.append(("response gating left out", "fails",
                   [r for r in rewires if not r[2].startswith("response_cut")], gates))
    trials.append(("NAND2 at the flag's D", "fails", rewires,
                   [clipped.Gate(g.name, "NAND2", g.inputs, g.anchor) if g.name == "sent_d" else g for g in gates]))
    wrong = 0
    for label, expected, change.rewires, change.gates in trials:
        result = verdict(netlist, planner, change)
        if not result.startswith(expected):
            wrong += 1
        print(f"{label:<28} {result}")
    print(f"bridge_probe: {len(trials) - wrong} of {len(trials)} trials as expected")
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
