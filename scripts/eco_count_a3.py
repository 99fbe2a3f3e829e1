"""Counts and maps a3's change on a2's routed top.

The registers whose next state changes come from a proof of a2's synthesis of the top against a3's:
the bridge's request, its state and the request gate's enable, which all take launch. a3 launches
only while the access phase stands, and IDLE's term already holds it, so the new launch is
launch & psel & penable. The nets of launch, its inverse and the two bus inputs are found in a2's
netlist by their function, simulated from random register and input states with the kit's cell
functions. The term goes on the spare masters: ap_n = ~(psel & penable), launch_next =
~(launch_n | ap_n) and its inverse; the loads of launch move to launch_next and those of launch_n,
other than the new gate, to its inverse. The patched netlist is simulated again and must give a3's
launch at every moved pin. The need is counted against the spare groups near the bridge's logic,
with the cells that a1 used taken out."""
import argparse
import collections
import json
import math
import re

import numpy as np

import eco_count

PITCH_UM = 25.0
NEED = collections.Counter({"nand": 1, "nor": 1, "inv": 1})
CHANGED = {
    "u_apb_bridge.request$_DFFE_PP_:data",
    "u_apb_bridge.state[0]$_SDFFE_PP0P_:data",
    "u_apb_bridge.state[1]$_SDFFE_PP0P_:data",
    "u_apb_bridge.u_request_gate.u_icg:data",
    "u_apb_bridge.u_request_gate.u_icg:input",
}
STATES = {"IDLE": 0, "WAIT": 1, "REQUEST": 2, "RESPOND": 3, "CONFIRM": 4}


# SIMULATION
def simulation(cells, functions, seed, sources=None):
    """Registers, clock gates and the reset synchronizers' flops are free inputs of the cone. A
    second simulation takes the first one's register and input values, so the two compare."""
    free = {master: {} for master in functions if master.startswith(("DFF", "ICG"))}
    result = eco_count.Simulation(cells, dict(functions, **free), seed)
    for name, (master, pins) in cells.items():
        if master.startswith("DFF") and "QN" in pins:
            result.values[pins["QN"]] = result.random.random(eco_count.PATTERNS) < 0.5
    if sources is not None:
        result.values = {net: value for net, value in sources.values.items() if is_source(sources, net)}
        for net in list(result.values):
            if not is_source(result, net):
                del result.values[net]
    result.run()
    return result


def is_source(sim, net):
    if net not in sim.driver:
        return True
    master = sim.cells[sim.driver[net]][0]
    return master.startswith(("SDFH", "TIE", "DFF", "ICG")) or not sim.functions.get(master)


def bridge_terms(sim):
    bridge = "u_apb_bridge."
    state = eco_count.number([sim.value(bridge + "state[%d]" % i) for i in range(3)])
    request = sim.value(bridge + "request")
    idle = ~request & ~sim.value(bridge + "u_acknowledge_sync.stage[1]") & ~sim.value(bridge + "u_engaged_sync.stage[1]")
    access_phase = sim.net("apb_psel") & sim.net("apb_penable")
    local = ~np.logical_or.reduce([sim.net("apb_paddr[%d]" % i) for i in range(3, 12)])
    launch = ((state == STATES["IDLE"]) & access_phase & ~local & idle) | ((state == STATES["WAIT"]) & idle)
    return launch, access_phase


def nets_of(sim, value):
    return sorted(net for net, bits in sim.values.items() if (bits == value).all())


def loads_of(cells, functions, net):
    return sorted((name, pin) for name, (master, pins) in cells.items() for pin, other in pins.items()
                  if other == net and pin not in functions.get(master, {}))


def driven(sim, cells, net):
    """A net that a cell drives, in place of a port's own net."""
    return net in sim.driver and not cells[sim.driver[net]][0].startswith(("DFF", "SDF", "ICG"))


# SPARES
def free_spares(report, used_report):
    used = {line.split()[1] for line in open(used_report) if line.startswith("spare ")}
    groups = eco_count.spare_groups(report)
    for entry in groups.values():
        for kind in entry["cells"]:
            entry["cells"][kind] = [name for name in entry["cells"][kind] if name not in used]
    return groups, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True, help="change_nets.rpt of the revisions before, whose spares are taken")
    parser.add_argument("--proof", required=True)
    parser.add_argument("--proof-log", required=True)
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    arguments = parser.parse_args()

    proof = json.load(open(arguments.proof))
    failing = set(re.findall(r"Found difference for PO: (\S+) \(index \d+\)", open(arguments.proof_log).read()))
    if proof["verdict"] != "NOT-EQUIVALENT" or failing != CHANGED:
        raise SystemExit("the proof of the two syntheses differs at %s, not at the request, the state and the "
                         "request gate alone" % " ".join(sorted(failing)))
    registers = sorted({point.split(":")[0] for point in failing})

    functions = eco_count.cell_functions(arguments.libraries)
    cells = eco_count.read_netlist(arguments.netlist)
    places = eco_count.placements(arguments.def_path)
    groups, used = free_spares(arguments.spares, arguments.used)

    # NETS
    sim = simulation(cells, functions, seed=1)
    launch, access_phase = bridge_terms(sim)
    found = {"launch": nets_of(sim, launch), "launch_n": nets_of(sim, ~launch)}
    for port in ("apb_psel", "apb_penable"):
        # the end of the port's buffer chain, where its logic loads hang
        chain = [net for net in nets_of(sim, sim.net(port)) if driven(sim, cells, net)] or [port]
        found[port] = [net for net in chain if any(not cells[name][0].startswith("BUF")
                                                  for name, pin in loads_of(cells, functions, net))]
    for name, nets in found.items():
        if len(nets) != 1:
            raise SystemExit("%d nets of a2 carry %s: %s" % (len(nets), name, " ".join(nets)))
    launch_net, launch_n_net = found["launch"][0], found["launch_n"][0]
    psel_net, penable_net = found["apb_psel"][0], found["apb_penable"][0]
    inverter = sim.driver.get(launch_n_net)
    if inverter is None or not cells[inverter][0].startswith("INV") or cells[inverter][1].get("A") != launch_net:
        raise SystemExit("launch_n %s is not an inverter of launch" % launch_n_net)
    launch_loads = [load for load in loads_of(cells, functions, launch_net) if load[0] != inverter]
    launch_n_loads = loads_of(cells, functions, launch_n_net)

    # PATCHED NETLIST
    patched = {name: (master, dict(pins)) for name, (master, pins) in cells.items()}
    for name, pin in launch_loads:
        patched[name][1][pin] = "a3_launch"
    for name, pin in launch_n_loads:
        patched[name][1][pin] = "a3_launch_n"
    patched["a3_phase_n"] = ("NAND2xp5_ASAP7_75t_R", {"A": psel_net, "B": penable_net, "Y": "a3_phase_n"})
    patched["a3_next"] = ("NOR2xp67_ASAP7_75t_R", {"A": launch_n_net, "B": "a3_phase_n", "Y": "a3_launch"})
    patched["a3_next_n"] = ("INVx2_ASAP7_75t_R", {"A": "a3_launch", "Y": "a3_launch_n"})
    trial = simulation(patched, functions, seed=1, sources=sim)
    launch_after, access_after = bridge_terms(trial)
    wanted = launch_after & access_after
    for name, pin in launch_loads:
        if not (trial.net(patched[name][1][pin]) == wanted).all():
            raise SystemExit("the patched netlist does not give a3's launch at %s/%s" % (name, pin))
    for name, pin in launch_n_loads:
        if not (trial.net(patched[name][1][pin]) == ~wanted).all():
            raise SystemExit("the patched netlist does not give a3's launch_n at %s/%s" % (name, pin))
    points = {}
    for register in registers:
        instance = register if register in cells else None
        pin = "ENA" if register.endswith("u_icg") else "D"
        points[register] = (trial.net(patched[instance][1][pin]), sim.net(cells[instance][1][pin]))
    acting = ~access_phase & launch
    for register, (after, before) in points.items():
        if (after != before)[~acting].any():
            raise SystemExit("%s changes where the access phase stands or launch is low" % register)
        if not (after != before)[acting].any():
            raise SystemExit("%s does not change where a waiting launch loses its access phase" % register)

    lines = ["points whose next state or enable changes: %d" % len(registers)]
    lines += ["  " + name for name in registers]
    lines.append("")
    lines.append("launch        %s, driven by %s (%s)" % (launch_net, sim.driver[launch_net],
                                                        cells[sim.driver[launch_net]][0]))
    lines.append("launch_n      %s, driven by inverter %s" % (launch_n_net, inverter))
    lines.append("psel          %s, penable %s" % (psel_net, penable_net))
    lines.append("loads moved to launch & psel & penable: " + " ".join("%s/%s" % load for load in launch_loads))
    lines.append("loads moved to its inverse: " + " ".join("%s/%s" % load for load in launch_n_loads))
    lines.append("the patched netlist gives a3's launch at every moved pin over %d random states, and the "
                 "changed points differ from a2's only where launch is high without the access phase"
                 % eco_count.PATTERNS)

    # COUNT
    bridge_cells = [name for name in cells if name.startswith("u_apb_bridge.") and name in places]
    moved = [places[name] for name, pin in launch_loads + launch_n_loads] + [places[inverter]]
    centre = (sum(x for x, y in moved) / len(moved), sum(y for x, y in moved) / len(moved))
    lines.append("")
    lines.append("need: " + " ".join("%s %d" % (kind, NEED[kind]) for kind in eco_count.KINDS if NEED[kind]))
    lines.append("spares that a1 used: %d" % len(used))
    near = []
    for group, entry in groups.items():
        distance = min(math.dist(entry["at"], places[name]) for name in bridge_cells)
        if distance <= PITCH_UM:
            near.append((math.dist(entry["at"], centre), group))
    near.sort()
    for distance, group in near:
        free = {kind: len(groups[group]["cells"][kind]) for kind in eco_count.KINDS}
        lines.append("  group %s, within %.0f um of the bridge, %.1f um from the moved pins: %s" % (
            group, PITCH_UM, distance, " ".join("%s %d" % (kind, free[kind]) for kind in eco_count.KINDS)))
    choice = next((group for distance, group in near
                   if all(len(groups[group]["cells"][kind]) >= NEED[kind] for kind in NEED)), None)
    if choice is None:
        pooled = collections.Counter()
        for distance, group in near:
            pooled.update({kind: len(groups[group]["cells"][kind]) for kind in eco_count.KINDS})
        missing = {kind: NEED[kind] - pooled[kind] for kind in NEED if NEED[kind] > pooled[kind]}
        lines.append("missing: " + (" ".join("%s %d" % item for item in missing.items()) or "no one group holds all"))
        verdict = "all-layer"
    else:
        lines.append("the change fits group %s, the nearest with every cell it needs" % choice)
        verdict = "metal"
    spares = {kind: groups[choice]["cells"][kind][0] if choice else "" for kind in NEED}
    if choice:
        lines.append("spares: " + " ".join(spares[kind] for kind in ("nand", "nor", "inv")))

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.nets, "w") as out:
        out.write("# Generated by scripts/eco_count_a3.py from a2's top netlist, DEF and spare groups.\n")
        out.write("set ::change_nets {launch %s launch_n %s inverter {%s} psel %s penable %s group %s verdict %s "
                  "nand {%s} nor {%s} inv {%s} launch_loads {%s} launch_n_loads {%s}}\n" % (
                      launch_net, launch_n_net, inverter, psel_net, penable_net, choice, verdict,
                      spares["nand"], spares["nor"], spares["inv"],
                      " ".join("{{%s} %s}" % load for load in launch_loads),
                      " ".join("{{%s} %s}" % load for load in launch_n_loads)))


if __name__ == "__main__":
    main()
