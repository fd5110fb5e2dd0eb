#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bridge.py : top change with the bridge's register-reset mend
# ---------------------------------------------------------------------------
"""The top's change of release 1.2: the ID change and the bridge mend.

    bridge.py spur_canceller NETLIST PLACES EDITS REPORT REFERENCE

Same arguments as plan.py, which does the mapping. The bridge sends a
chain request only while the AXI slave holds its command, and counts a
chain response only once the held command's request has gone out:

- request & forward: the request cone reads the synchronized core reset
  at a few pins. Each pin whose fan-out reaches only the D pins of
  cfg_req_valid and request_waiting moves to core_rst_n & forward, from a
  gate for each reset net, which is the same as masking the request with
  forward.
- request_sent: a spare flop on the core clock, D = forward &
  ((request_sent & ~command_new) | any cfg_req_valid), from the request
  registers' outputs.
- response gating: the nets at which the response multiplexer joins the
  chains are found by function, and each is gated with request_sent.

Every register's D of the edited netlist, the new flop's included, is
then simulated together with the new gates and compared with the
synthesis of the changed RTL, on the same random register, port and
partition output values. A mismatch stops the plan.
"""

import itertools
import random
import sys

import clipped
import netsim
import plan

MASK = netsim.MASK
Gate = clipped.Gate
Flop = clipped.Flop

BRIDGE = "u_chain_bridge"
CHAINS = 8
RESET_SPAN = 45.0               # um in x of the reset pins that one gate drives


def inverse(value):
    return ~value & MASK


# ---------------------------------------------------------------------------
# Functions of the released bridge
# ---------------------------------------------------------------------------

class Bridge:
    """The bridge's signals over the netlist's register and port values."""

    def __init__(self, netlist):
        reg = netlist.reg
        busy = reg("u_axi_slave.busy")
        write = reg("u_axi_slave.cmd_write")
        strobe_full = reg("u_axi_slave.write_strobe_full")
        command_valid = busy & inverse(busy & write & inverse(strobe_full))
        address = {bit: (write & reg(f"u_axi_slave.write_addr[{bit}]"))
                   | (inverse(write) & reg(f"u_axi_slave.read_addr[{bit}]")) for bit in range(2, 16)}
        window = [address[bit] for bit in range(12, 16)]
        window_hit = (window[0] | window[1] | window[2] | window[3]) \
            & (inverse(window[3]) | inverse(window[0] | window[1] | window[2]))
        entry = address[10] | address[11]
        high_word = address[2]
        selected = command_valid & window_hit
        staging_write = selected & write & entry & inverse(high_word)
        latch_read = selected & inverse(write) & entry & high_word

        self.forward = selected & inverse(staging_write) & inverse(latch_read)
        self.reset_n = reg("u_core_reset_sync.second_stage")
        self.same = inverse(reg("u_axi_slave.cmd_toggle") ^ reg(f"{BRIDGE}.command_seen"))
        self.command_new = inverse(self.same) & self.forward
        self.hot = []
        for chain in range(CHAINS):
            value = (chain + 1) & 7
            hot = MASK
            for bit in range(3):
                hot &= window[bit] if (value >> bit) & 1 else inverse(window[bit])
            self.hot.append(hot)


# ---------------------------------------------------------------------------
# Simulation of the edited netlist
# ---------------------------------------------------------------------------

def simulate(netlist, sources, rewires=None, extra=None):
    """Net values with the given source values, pins moved and gates added.

    rewires maps (instance name, pin) to a net; extra lists new gates as
    (function, [input nets], output net), evaluated where their inputs
    are known. Only combinational cells are evaluated.
    """
    rewires = rewires or {}
    extra = extra or []
    values = {"1'b0": 0, "1'b1": MASK}
    values.update(sources)
    cells = []
    for index, (cell, name, pins) in enumerate(netlist.instances):
        info = netlist.cells.get(cell)
        if not info or info["seq"] or not info["out"]:
            continue
        inputs = {pin: rewires.get((name, pin), net) for pin, net in pins.items() if pin not in info["out"]}
        outputs = {pin: net for pin, net in pins.items() if pin in info["out"]}
        cells.append(("cell", cell, inputs, outputs))
    for function, inputs, output in extra:
        cells.append(("gate", function, dict(enumerate(inputs)), {"Y": output}))

    driven = {net for _, _, _, outputs in cells for net in outputs.values()}
    users = {}
    waiting = []
    for position, (_, _, inputs, _) in enumerate(cells):
        count = 0
        for net in set(inputs.values()):
            if net in driven and net not in values:
                users.setdefault(net, []).append(position)
                count += 1
        waiting.append(count)
    ready = [position for position, count in enumerate(waiting) if count == 0]
    compiled = {}
    done = 0
    while ready:
        position = ready.pop()
        done += 1
        kind, cell, inputs, outputs = cells[position]
        if kind == "gate":
            result = {"Y": plan.EVALUATE[cell](*[values.get(inputs[k], 0) for k in sorted(inputs)])}
        else:
            p = {pin: values.get(net, 0) for pin, net in inputs.items()}
            result = {}
            for out in outputs:
                key = (cell, out)
                if key not in compiled:
                    compiled[key] = netsim.compile_function(netlist.cells[cell]["out"][out])
                result[out] = eval(compiled[key]) & MASK
        for out, net in outputs.items():
            values[net] = result[out]
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    if done != len(cells):
        raise SystemExit(f"bridge: combinational loop in the edited netlist, {len(cells) - done} cells unordered")
    return values


def d_nets(netlist):
    """Register name -> net on its D pin."""
    pins = {name: pins for _, name, pins in netlist.instances}
    return {register: pins[instance].get("D") for register, (instance, _, _) in netlist.registers.items()}


def source_values(netlist):
    """The netlist's simulated values of every net that no cell drives."""
    return {net: value for net, value in netlist.values.items() if netlist.is_source(net)}


# ---------------------------------------------------------------------------
# Searches by function
# ---------------------------------------------------------------------------

def fanout_sinks(netlist, instance_index):
    """Sequential pins, ports and macro pins reached from an instance's outputs."""
    users = netlist.users
    sinks = set()
    seen = set()
    stack = [instance_index]
    while stack:
        index = stack.pop()
        if index in seen:
            continue
        seen.add(index)
        cell, name, pins = netlist.instances[index]
        info = netlist.cells.get(cell)
        for out in info["out"]:
            net = pins.get(out)
            if net is None:
                continue
            if net in netlist.ports:
                sinks.add(("port", net))
            for user, pin in users.get(net, []):
                user_cell, user_name, _ = netlist.instances[user]
                user_info = netlist.cells.get(user_cell)
                if user_info is None or user_info["seq"]:
                    sinks.add((user_name, pin))
                elif pin not in user_info["out"]:
                    stack.append(user)
    return sinks


def request_reset_pins(netlist, bridge, targets):
    """Load pins of the core reset whose fan-out reaches only the targets.

    Returns [(instance, pin, polarity)], polarity '+' where the pin reads
    core_rst_n and '-' where it reads its complement.
    """
    found = []
    for net, polarity in netlist.matches(bridge.reset_n):
        for index, pin in netlist.loads.get(net, []):
            cell, name, _ = netlist.instances[index]
            info = netlist.cells.get(cell)
            if info is None or info["seq"]:
                continue
            sinks = fanout_sinks(netlist, index)
            if sinks and sinks <= targets:
                found.append((name, pin, polarity))
    return found


def response_cut(netlist, bridge, wanted, gate_word, chosen_registers):
    """Nets of the response multiplexer whose gating gives the wanted D pins.

    Each candidate net carries the responses of at least half of the
    chains. One net, then two with disjoint chains, is gated in turn: with
    mode 'and' the net becomes net & gate_word, with mode 'or' net |
    ~gate_word. The first choice for which every D pin in
    chosen_registers equals wanted is returned as [(net, mode)].
    """
    responses = [f"cfg_rsp_valid[{chain}]" for chain in range(CHAINS)]
    support = {net: {chain} for chain, net in enumerate(responses)}
    order = netlist._order()
    for index in order:
        cell, _, pins = netlist.instances[index]
        info = netlist.cells[cell]
        reached = set()
        for pin, net in pins.items():
            if pin not in info["out"]:
                reached |= support.get(net, set())
        if reached:
            for out in info["out"]:
                if out in pins:
                    support[pins[out]] = reached
    candidates = [net for net, chains in support.items() if len(chains) >= CHAINS // 2 and net not in responses]
    sources = source_values(netlist)
    d = d_nets(netlist)

    def trial(choice):
        rewires = {}
        extra = []
        for position, (net, mode) in enumerate(choice):
            gated = f"__cut{position}"
            mask = f"__mask{position}"
            sources[mask] = gate_word if mode == "and" else inverse(gate_word)
            extra.append(("AND2" if mode == "and" else "OR2", [net, mask], gated))
            for index, pin in netlist.loads.get(net, []):
                cell, name, _ = netlist.instances[index]
                rewires[(name, pin)] = gated
        values = simulate(netlist, sources, rewires, extra)
        return all(values[d[register]] == wanted[register] for register in chosen_registers)

    singles = [net for net in candidates if len(support[net]) == CHAINS]
    for net in singles:
        for mode in ("and", "or"):
            if trial([(net, mode)]):
                return [(net, mode)]
    halves = [net for net in candidates if len(support[net]) < CHAINS]
    for first, second in itertools.combinations(halves, 2):
        if support[first] & support[second] or len(support[first] | support[second]) != CHAINS:
            continue
        for modes in itertools.product(("and", "or"), repeat=2):
            choice = [(first, modes[0]), (second, modes[1])]
            if trial(choice):
                return choice
    raise SystemExit("bridge: no net of the response multiplexer gives the mended response by its gating")


def clock_root(netlist, net):
    """First net up a clock pin's tree that no one-input cell drives."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        cell, _, pins = netlist.instances[driver[0]]
        info = netlist.cells.get(cell)
        if info is None or info["seq"] or len(info["in"]) != 1:
            return net
        net = pins[info["in"][0]]
    return net


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

def spur_canceller(netlist, planner):
    change = clipped.spur_canceller(netlist, planner)
    id_checks = change.checks
    id_gates = change.gates
    change.gates = []
    reg = netlist.reg
    bridge = Bridge(netlist)
    pins = planner.instance_pins
    netlist.users = {}
    for index, (_, _, instance_pins) in enumerate(netlist.instances):
        for pin, net in instance_pins.items():
            netlist.users.setdefault(net, []).append((index, pin))

    valid = [f"{BRIDGE}.cfg_req_valid[{chain}]" for chain in range(CHAINS)]
    waiting = [f"{BRIDGE}.request_waiting[{chain}]" for chain in range(CHAINS)]
    holds = [f"{BRIDGE}.hold_valid", f"{BRIDGE}.hold_error"]
    holds += [f"{BRIDGE}.hold_rdata[{bit}]" for bit in range(64)]
    anchor = clipped.mean([change.register_place(name) for name in valid + waiting + holds[:2]])

    def tap(label, value):
        return change.literal(label, value, anchor)

    forward = tap("forward", bridge.forward)
    # The complement of forward that the netlist has drives the bridge's own
    # logic, and the new loads took its slew past the limit in a trial, so
    # the change inverts forward with a spare of its own.
    forward_n = "forward_n"
    reset_n = tap("core_reset_n", bridge.reset_n)

    # Request & forward: the reset pins of the request cone
    targets = set()
    for register in valid + waiting:
        instance, _ = change.d_net(register)
        targets.add((instance, "D"))
    reset_pins = request_reset_pins(netlist, bridge, targets)
    if not reset_pins:
        raise SystemExit("bridge: no reset pin reaches only the request registers")
    # The pins spread over the bridge's 90 um, so they are split by polarity
    # into runs at most RESET_SPAN apart in x, each with a gate of its own: a
    # single spare driving all of them put 23 pins over the slew limit.
    groups = []
    for polarity in "+-":
        run = []
        for instance, pin in sorted(((i, p) for i, p, q in reset_pins if q == polarity),
                                    key=lambda load: planner.place_of_instance(load[0])[0]):
            x = planner.place_of_instance(instance)[0]
            if run and x - planner.place_of_instance(run[0][0])[0] > RESET_SPAN:
                groups.append((polarity, run))
                run = []
            run.append((instance, pin))
        if run:
            groups.append((polarity, run))
    planner.report.append(f"request cone: {len(reset_pins)} reset pins in {len(groups)} runs "
                          f"move to core_rst_n & forward")
    if any(polarity == "+" for polarity, _ in groups):
        reset_n_n = tap("core_reset", inverse(bridge.reset_n))
    reset_gates = []
    for index, (polarity, loads) in enumerate(groups):
        here = clipped.mean([planner.place_of_instance(instance) for instance, _ in loads])
        name = f"request_reset{index}"
        if polarity == "+":
            reset_gates.append(Gate(name, "NOR2", [reset_n_n, forward_n], here, 3))
        else:
            reset_gates.append(Gate(name, "NAND2", [reset_n, forward], here, 3))
        change.rewires += [(instance, pin, name) for instance, pin in loads]

    # request_sent on the core clock, nearest the bridge's registers
    core_root = clock_root(netlist, pins[netlist.registers[f"{BRIDGE}.hold_valid"][0]]["CLK"])
    best = None
    for name, (_, master, x, y) in planner.spares.items():
        if not master.startswith("SDFH") or name in planner.used:
            continue
        if clock_root(netlist, pins[name]["CLK"]) != core_root:
            continue
        distance = planner.distance((x, y), anchor)
        if best is None or distance < best[0]:
            best = (distance, (x, y))
    if best is None:
        raise SystemExit("bridge: no spare flop on the core clock")
    sent_stored = random.Random(25).getrandbits(netsim.WORDS)
    flop = Flop("request_sent", best[1], "sent_d", sent_stored, f"{BRIDGE}.request_sent")
    change.flops.append(flop)

    # Any request register set, from their QN nets, OR-ed in a tree
    valid_n = [tap(f"request_valid{chain}_n", inverse(reg(register))) for chain, register in enumerate(valid)]
    toggled = tap("command_toggled", inverse(bridge.same))
    flag_gates = [Gate(f"request_pair{pair}", "NAND2", valid_n[2 * pair:2 * pair + 2], anchor) for pair in range(4)]
    flag_gates += [
        Gate("request_none_low", "NOR2", ["request_pair0", "request_pair1"], anchor),
        Gate("request_none_high", "NOR2", ["request_pair2", "request_pair3"], anchor),
        Gate("request_any", "NAND2", ["request_none_low", "request_none_high"], anchor),
        Gate("sent_kept", "NOR2", ["request_sent.QN", toggled], anchor),
        Gate("sent_idle", "NOR2", ["request_any", "sent_kept"], anchor),
        Gate("sent_d", "NOR2", ["sent_idle", forward_n], anchor),
    ]

    # Response gating at the multiplexer's cut
    hv = reg(f"{BRIDGE}.hold_valid")
    he = reg(f"{BRIDGE}.hold_error")
    error = 0
    arrived = 0
    for chain in range(CHAINS):
        arrived |= bridge.hot[chain] & netlist.values[f"cfg_rsp_valid[{chain}]"]
        error |= bridge.hot[chain] & netlist.values[f"cfg_rsp_error[{chain}]"]
    gate_word = random.Random(26).getrandbits(netsim.WORDS)
    counted = arrived & gate_word
    refused = bridge.forward & inverse(bridge.reset_n) & inverse(bridge.command_new)
    wanted = {
        f"{BRIDGE}.hold_valid": bridge.forward & (refused | counted | hv),
        f"{BRIDGE}.hold_error": (inverse(bridge.forward) & he) | refused
        | (bridge.forward & inverse(refused) & ((counted & error) | (inverse(counted) & he))),
    }
    cut = response_cut(netlist, bridge, wanted, gate_word, list(wanted))
    gates = []
    for position, (net, mode) in enumerate(cut):
        label = f"response_cut{position}"
        change.taps[label] = net
        planner.report.append(f"response cut {label}: {net}, gated by {mode}")
        if mode == "or":
            gates += [
                Gate(f"{label}_kept_n", "NOR2", [label, "request_sent.QN"], anchor),
                Gate(f"{label}_gated", "INV", [f"{label}_kept_n"], anchor),
            ]
        else:
            gates += [
                Gate(f"{label}_n", "INV", [label], anchor),
                Gate(f"{label}_gated", "NOR2", [f"{label}_n", "request_sent.QN"], anchor),
            ]
        for index, pin in netlist.loads.get(net, []):
            change.rewires.append((netlist.instances[index][1], pin, f"{label}_gated"))

    # The response gating lies on the longest path of the change, from the
    # partitions' responses to the 64 data registers' enable, and the reset
    # pins on the request path, so they take the nearest spares first. The
    # ID change and the flag's OR tree follow.
    change.gates = gates + [Gate(forward_n, "INV", [forward], anchor)] + reset_gates + id_gates + flag_gates

    def checks(values):
        results = id_checks(values)
        full_check(netlist, planner, change, values)
        return results

    change.checks = checks
    return change


# ---------------------------------------------------------------------------
# Whole check against the changed RTL's synthesis
# ---------------------------------------------------------------------------

def full_check(netlist, planner, change, values):
    """Every register's D of the edited netlist against the reference."""
    reference = planner.reference
    if reference is None:
        raise SystemExit("bridge: the top's change needs the synthesised changed RTL")
    nets = {}
    extra = []
    for flop in change.flops:
        nets[flop.name + ".QN"] = planner.instance_pins[flop.spare]["QN"]
    nets.update(change.taps)
    for gate in change.gates:
        nets[gate.name] = f"eco_{change.tag}_{gate.name}"
    for gate in change.gates:
        extra.append((gate.function, [nets[source] for source in gate.inputs], nets[gate.name]))
    rewires = {(instance, pin): nets[source] for instance, pin, source in change.rewires}
    for flop in change.flops:
        rewires[(flop.spare, "D")] = nets[flop.d]

    sources = source_values(netlist)
    for flop in change.flops:
        sources[nets[flop.name + ".QN"]] = inverse(flop.stored)
    edited = simulate(netlist, sources, rewires, extra)

    # The reference gets the same register, port and partition output values.
    given = {}
    for register, (_, q, qn) in reference.registers.items():
        if register in netlist.stored:
            value = netlist.stored[register]
        else:
            value = next((flop.stored for flop in change.flops if flop.register == register), None)
            if value is None:
                raise SystemExit(f"bridge: reference register {register} has no counterpart")
        if q is not None:
            given[q] = value
        if qn is not None:
            given[qn] = inverse(value)
    for net in reference.values:
        if net in given or not reference.is_source(net):
            continue
        if net in netlist.values and netlist.is_source(net):
            given[net] = netlist.values[net]
    expected = simulate(reference, given)

    edited_d = {register: rewires.get((instance, "D"), net)
                for register, net in d_nets(netlist).items()
                for instance in [netlist.registers[register][0]]}
    for flop in change.flops:
        edited_d[flop.register] = nets[flop.d]
    reference_d = d_nets(reference)
    differ = []
    compared = 0
    for register, net in reference_d.items():
        if register not in edited_d or net is None:
            continue
        compared += 1
        if edited.get(edited_d[register]) != expected.get(net):
            differ.append(register)
    missing = sorted(set(reference_d) - set(edited_d))
    planner.report.append(f"check every register's D as synthesised: {compared} compared, "
                          f"{len(differ)} differ, {len(missing)} without a counterpart")
    if differ or missing or compared == 0:
        raise SystemExit(f"bridge: D pins differ from the changed RTL's synthesis: {', '.join((differ + missing)[:12])}")


if __name__ == "__main__":
    clipped.CHANGES["spur_canceller"] = spur_canceller
    plan.main()
