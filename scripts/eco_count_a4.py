"""Counts and maps a4's change on a3's routed top.

The points whose function changes come from a proof of a3's synthesis of the top against a4's: the
two APB response ports, the bridge's request, bit 1 of its state and the first stage of the core
side's request synchronizer. a4 shows ready_q and error_q & ready_q at the ports, drops the request
at the edge that registers a core answer, leaves CONFIRM for IDLE alone, and lets the core side see
the request only while the bridge's view of the core reset is released. The first three terms are
already nets of a3's netlist, so they move pins:

- the gate that forms ~ready = ~ready_q | ~local_q & ~core_alive takes ~ready_q at its ~local_q
  input, so that it gives ~ready_q;
- the request's clear term CONFIRM & ~reset & core_alive_q takes respond_core at its two state
  inputs, so that it reads respond_core & core_alive_q, which is respond_core;
- the gate of state[1]'s next state that takes ~core_alive_q for CONFIRM's return to REQUEST takes
  the net ~(state[1] & state[0]) & ~state[2] & ~reset there, which is 0 in CONFIRM and does not
  change the other states' terms.

The last takes one spare AO22 with its second inputs left on the group's tie-high net, which gives
~request | ~released, in place of ~request at the synchronizer's first-stage gate; the group is
the nearest to that gate with an AO22 that no earlier revision used.

The nets are found in a3's netlist by their function, simulated from random register and input
states with the kit's cell functions. The patched netlist is simulated again and must give a4's
function at every changed point and a3's at every other register input and output port."""
import argparse
import json
import math
import re

import numpy as np

import eco_count
import eco_count_a3

CHANGED = {
    "apb_pready",
    "apb_pslverr",
    "u_apb_bridge.request$_DFFE_PP_:data",
    "u_apb_bridge.state[1]$_SDFFE_PP0P_:data",
    "u_bridge_core.u_request_sync.stage[0]$_SDFF_PP0_:data",
}
STATES = eco_count_a3.STATES
BRIDGE = "u_apb_bridge."


# REGISTERS
def flop_value(sim, name):
    """Any flop by its RTL name, scan or not, from its inverted output."""
    found = [instance for instance, (master, pins) in sim.cells.items()
             if instance.startswith(name + "$") and "QN" in pins]
    if len(found) != 1:
        raise SystemExit("%d flops of a3 are named %s" % (len(found), name))
    return ~sim.net(sim.cells[found[0]][1]["QN"])


def flop_output(cells, name):
    found = [instance for instance, (master, pins) in cells.items()
             if instance.startswith(name + "$") and "QN" in pins]
    if len(found) != 1:
        raise SystemExit("%d flops of a3 are named %s" % (len(found), name))
    return cells[found[0]][1]["QN"]


def terms(sim):
    """The bridge's terms of a3 and a4 over the simulated states."""
    t = {}
    t["state"] = eco_count.number([flop_value(sim, BRIDGE + "state[%d]" % i) for i in range(3)])
    for name in ("ready_q", "error_q", "local_q", "core_alive_q", "request"):
        t[name] = flop_value(sim, BRIDGE + name)
    t["reset"] = flop_value(sim, "apb_reset")
    t["ack"] = flop_value(sim, BRIDGE + "u_acknowledge_sync.stage[1]")
    t["engaged"] = flop_value(sim, BRIDGE + "u_engaged_sync.stage[1]")
    t["running"] = flop_value(sim, BRIDGE + "u_running_sync.stage[1]")
    t["released"] = flop_value(sim, BRIDGE + "u_core_reset_sync.stage[1]")
    t["core_alive"] = t["released"] & t["running"]
    state, alive, reset = t["state"], t["core_alive_q"], t["reset"]
    t["ready_a3"] = t["ready_q"] & (t["local_q"] | t["core_alive"])
    t["ready_a4"] = t["ready_q"]
    t["respond_core"] = (state == STATES["REQUEST"]) & t["ack"] & alive
    t["confirm_clear"] = (state == STATES["CONFIRM"]) & ~reset & alive
    t["idle_or_wait"] = (state == STATES["IDLE"]) | (state == STATES["WAIT"])
    t["drain_done"] = (reset | t["idle_or_wait"]) & t["ack"] & alive
    t["clear_a3"] = (reset & ~alive) | t["confirm_clear"] | t["drain_done"]
    t["clear_a4"] = (reset & ~alive) | t["respond_core"] | t["drain_done"]
    s0, s1, s2 = [((state >> i) & 1).astype(bool) for i in range(3)]
    t["s0"], t["s1"], t["s2"] = s0, s1, s2
    t["confirm_b_inputs"] = {"~s0&~s1&~reset": ~s0 & ~s1 & ~reset, "core_alive_q": alive, "s2": s2}
    t["not_confirm_term"] = ~(s1 & s0) & ~s2 & ~reset
    return t


def nets_of(sim, value):
    return eco_count_a3.nets_of(sim, value)


def one_net(sim, value, name, driven_by=None):
    nets = nets_of(sim, value)
    if driven_by:
        nets = [net for net in nets if net in sim.driver and sim.cells[sim.driver[net]][0].startswith(driven_by)]
    if not nets:
        raise SystemExit("no net of a3 carries %s" % name)
    return nets


def pin_of(cells, cell, nets):
    pins = sorted(pin for pin, net in cells[cell][1].items() if net in nets)
    if not pins:
        raise SystemExit("%s has no input on %s" % (cell, " ".join(sorted(nets))))
    return pins


# CHECK
def observed(sim, cells, functions):
    """Every register's data and enable input and every output port, by name."""
    points = {}
    for name, (master, pins) in cells.items():
        if master.startswith(("SDFH", "DFF")) and "D" in pins:
            points[name + ":data"] = sim.net(pins["D"])
        elif master.startswith("ICG") and "ENA" in pins:
            points[name + ":enable"] = sim.net(pins["ENA"])
    for port in ("apb_pready", "apb_pslverr"):
        points[port] = sim.net(port)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", nargs="+", required=True, help="change_nets.rpt of the revisions before")
    parser.add_argument("--proof", required=True)
    parser.add_argument("--proof-log", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()

    proof = json.load(open(arguments.proof))
    failing = set(re.findall(r"Found difference for PO: (\S+) \(index \d+\)", open(arguments.proof_log).read()))
    if proof["verdict"] != "NOT-EQUIVALENT" or failing != CHANGED:
        raise SystemExit("the proof of the two syntheses differs at %s, not at the response ports, the request and "
                         "state[1] alone" % " ".join(sorted(failing)))

    functions = eco_count.cell_functions(arguments.libraries)
    cells = eco_count.read_netlist(arguments.netlist)
    sim = eco_count_a3.simulation(cells, functions, seed=1)
    t = terms(sim)

    # READY
    ready_q_n = flop_output(cells, BRIDGE + "ready_q")
    local_q_n = flop_output(cells, BRIDGE + "local_q")
    not_ready = [net for net in one_net(sim, ~t["ready_a3"], "~ready") if eco_count_a3.driven(sim, cells, net)]
    ready_gates = sorted({sim.driver[net] for net in not_ready
                          if ready_q_n in cells[sim.driver[net]][1].values()
                          and local_q_n in cells[sim.driver[net]][1].values()})
    if len(ready_gates) != 1:
        raise SystemExit("%d gates of a3 form ~ready from ~ready_q and ~local_q" % len(ready_gates))
    ready_gate = ready_gates[0]
    moves = [(ready_gate, pin, local_q_n, ready_q_n) for pin in pin_of(cells, ready_gate, {local_q_n})]

    # REQUEST CLEAR
    clear_nets = [net for net in one_net(sim, t["clear_a3"], "the request's clear")
                  if eco_count_a3.driven(sim, cells, net)]
    respond_core = one_net(sim, t["respond_core"], "respond_core")
    respond_core = [net for net in respond_core if eco_count_a3.driven(sim, cells, net)]
    if len(respond_core) != 1:
        raise SystemExit("%d nets of a3 carry respond_core: %s" % (len(respond_core), " ".join(respond_core)))
    respond_core = respond_core[0]
    clear_gates = []
    for net in clear_nets:
        gate = sim.driver[net]
        inputs = {pin: sim.net(other) for pin, other in cells[gate][1].items()
                  if pin not in functions.get(cells[gate][0], {})}
        found = {}
        for name, value in t["confirm_b_inputs"].items():
            found[name] = sorted(pin for pin, bits in inputs.items() if (bits == value).all())
        if all(len(pins) == 1 for pins in found.values()) and len({pins[0][0] for pins in found.values()}) == 1:
            clear_gates.append((gate, found))
    if len(clear_gates) != 1:
        raise SystemExit("%d gates of a3 hold the CONFIRM term of the request's clear" % len(clear_gates))
    clear_gate, clear_pins = clear_gates[0]
    for name in ("~s0&~s1&~reset", "s2"):
        pin = clear_pins[name][0]
        moves.append((clear_gate, pin, cells[clear_gate][1][pin], respond_core))

    # STATE[1]
    state1 = [name for name in cells if name.startswith(BRIDGE + "state[1]$")][0]
    state1_d = cells[state1][1]["D"]
    gate = sim.driver[state1_d]
    alive_n = nets_of(sim, ~t["core_alive_q"])
    alive_pins = pin_of(cells, gate, set(alive_n))
    not_confirm = [net for net in one_net(sim, t["not_confirm_term"], "~(state[1] & state[0]) & ~state[2] & ~reset")
                   if eco_count_a3.driven(sim, cells, net) and net in cells[gate][1].values()]
    if len(not_confirm) != 1:
        raise SystemExit("%d nets of %s's inputs carry ~(state[1] & state[0]) & ~state[2] & ~reset" % (
            len(not_confirm), gate))
    for pin in alive_pins:
        moves.append((gate, pin, cells[gate][1][pin], not_confirm[0]))

    # CORE REQUEST
    stage0 = [name for name in cells if name.startswith("u_bridge_core.u_request_sync.stage[0]$")][0]
    stage0_gate = sim.driver[cells[stage0][1]["D"]]
    request_pins = pin_of(cells, stage0_gate, set(nets_of(sim, ~t["request"])))
    if len(request_pins) != 1:
        raise SystemExit("%s takes ~request at %d pins" % (stage0_gate, len(request_pins)))
    request_pin = request_pins[0]
    request_n = cells[stage0_gate][1][request_pin]
    released_n = flop_output(cells, BRIDGE + "u_core_reset_sync.stage[1]")
    groups, used = eco_count_a3.free_spares(arguments.spares, arguments.used[0])
    for report in arguments.used[1:]:
        taken = {line.split()[1] for line in open(report) if line.startswith("spare ")}
        used |= taken
        for entry in groups.values():
            for kind in entry["cells"]:
                entry["cells"][kind] = [name for name in entry["cells"][kind] if name not in taken]
    places = eco_count.placements(arguments.def_path)
    near = sorted((math.dist(entry["at"], places[stage0_gate]), group) for group, entry in groups.items()
                  if entry["cells"]["ao"])
    if not near:
        raise SystemExit("no spare group has an AO22 left")
    distance, group = near[0]
    spare = groups[group]["cells"]["ao"][0]
    high = cells[spare][1]["A2"]
    if cells[spare][1]["B2"] != high or not cells[sim.driver[high]][0].startswith("TIEHI"):
        raise SystemExit("%s's second inputs are not on a tie-high net" % spare)
    core_request_n = "a4_core_request_n"
    moves.append((stage0_gate, request_pin, request_n, core_request_n))
    connections = [(spare, "A1", request_n), (spare, "B1", released_n), (spare, "Y", core_request_n)]

    # PATCHED NETLIST
    patched = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    for cell, pin, net in connections:
        patched[cell][1][pin] = net
    for cell, pin, before, after in moves:
        if patched[cell][1][pin] != before:
            raise SystemExit("%s/%s is not on %s" % (cell, pin, before))
        patched[cell][1][pin] = after
    trial = eco_count_a3.simulation(patched, functions, seed=1, sources=sim)
    port_open = flop_value(trial, "u_apb_reset_sync.stage[1]") & ~flop_value(trial, "apb_reset")
    state = t["state"]
    request_next = ~t["clear_a4"] & (t["request"] | (sim_launch(trial) & ~t["reset"]))
    wanted = {
        "apb_pready": t["ready_a4"] & port_open,
        "apb_pslverr": t["error_q"] & t["ready_q"] & port_open,
        "u_apb_bridge.request$_DFFE_PP_:data": request_next,
    }
    before_points = observed(sim, cells, functions)
    after_points = observed(trial, patched, functions)
    state1_key = state1 + ":data"
    request_key = [name for name in after_points if name.startswith(BRIDGE + "request$")][0]
    wanted[request_key] = wanted.pop("u_apb_bridge.request$_DFFE_PP_:data")
    # a4's state[1] next: a3's except in CONFIRM, where it is 0 (IDLE) out of reset
    confirm = (state == STATES["CONFIRM"]) & ~t["reset"]
    wanted[state1_key] = np.where(confirm, False, before_points[state1_key])
    # the core side's first stage: a3's input, and the request only while the reset view is released
    wanted[stage0 + ":data"] = before_points[stage0 + ":data"] & t["released"]
    lines = ["points whose function changes: %d" % len(CHANGED)]
    lines += ["  " + name for name in sorted(CHANGED)]
    for key, value in wanted.items():
        if not (after_points[key] == value).all():
            raise SystemExit("the patched netlist does not give a4's function at %s" % key)
    for key, value in before_points.items():
        if key not in wanted and not (after_points[key] == value).all():
            raise SystemExit("the patched netlist changes %s, which a4 keeps" % key)
    changed = [key for key in wanted if (after_points[key] != before_points[key]).any()]
    if sorted(changed) != sorted(wanted):
        raise SystemExit("the patched netlist leaves %s as a3 has it" % " ".join(sorted(set(wanted) - set(changed))))

    lines.append("")
    lines.append("~ready        gate %s (%s), from ~ready_q %s and ~local_q %s" % (
        ready_gate, cells[ready_gate][0], ready_q_n, local_q_n))
    lines.append("clear term    gate %s (%s), CONFIRM term on %s" % (
        clear_gate, cells[clear_gate][0], " ".join("%s=%s" % (name, pins[0]) for name, pins in clear_pins.items())))
    lines.append("respond_core  %s, driven by %s (%s)" % (respond_core, sim.driver[respond_core],
                                                        cells[sim.driver[respond_core]][0]))
    lines.append("state[1]      gate %s (%s), ~core_alive_q at %s" % (gate, cells[gate][0], " ".join(alive_pins)))
    lines.append("core request  gate %s (%s) of the first stage, ~request %s at %s; ~released %s" % (
        stage0_gate, cells[stage0_gate][0], request_n, request_pin, released_n))
    lines.append("spare         %s of group %s, %.1f um from that gate, the nearest group with an AO22 left "
                 "(spares used before: %d)" % (spare, group, distance, len(used)))
    lines.append("")
    lines.append("pins moved: %d" % len(moves))
    for cell, pin, before, after in moves:
        lines.append("  %s/%s  %s -> %s" % (cell, pin, before, after))
    lines.append("")
    lines.append("the patched netlist gives a4's function at every changed point and a3's at every other register "
                 "input and response port over %d random states" % eco_count.PATTERNS)
    lines.append("need: ao 1; the other terms move pins onto nets that a3 already has")
    lines.append("verdict: metal")

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.nets, "w") as out:
        out.write("# Generated by scripts/eco_count_a4.py from a3's top netlist.\n")
        out.write("set ::change_nets {verdict metal moves {%s} spare {%s} connections {%s}}\n" % (
            " ".join("{{%s} %s %s %s}" % move for move in moves), spare,
            " ".join("{{%s} %s %s}" % connection for connection in connections)))


def sim_launch(sim):
    """a3's launch, which a4 keeps."""
    launch, access_phase = eco_count_a3.bridge_terms(sim)
    return launch & access_phase


if __name__ == "__main__":
    main()
