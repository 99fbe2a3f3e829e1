"""Counts and maps a2's change on a0's routed framing partition.

The registers whose next state changes come from a proof of the released synthesis against the
patched one: each stream's frame state, whose exit from PRIME now takes the window's fill in the
next cycle, ready | (loaded == 1 & available), in place of ready. The nets of that term are found
in a0's netlist by their function, simulated from random register states with the kit's cell
functions; the term goes on the spare masters, and the input of the state logic that takes ready
for the PRIME exit is the one whose move to the term gives the patched next state. The need is
counted against the spare groups near each stream's builder. Writes the count for the record and
the nets for the change script."""
import argparse
import collections
import glob
import gzip
import json
import math
import re

import numpy as np

PATTERNS = 8192
PITCH_UM = 23.0
KINDS = ("flop", "inv", "buf", "nand", "nor", "xor", "ao", "aoi", "oai")
# The term per stream on the spare masters: fill = ~(loaded0_n | available_n), then
# ready_next = ready & 1 | fill & loaded1_n.
NEED = collections.Counter({"nor": 1, "ao": 1})


# CELL FUNCTIONS
def cell_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():].split("pin (")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if direction and function and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1)
            functions[match.group(1)] = outputs
    return functions


def compiled(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "v['%s']" % m.group(1), text)
    return compile(text, function, "eval")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S))
        cells[name.lstrip("\\")] = (master, pins)
    return cells


class Simulation:
    """Every net's value over random register states; registers hold their value as QN inverted."""

    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.functions = functions
        self.random = np.random.default_rng(seed)
        self.values = {}
        self.driver = {}
        for name, (master, pins) in cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = name
            if master.startswith("SDFH") and "QN" in pins:
                self.values[pins["QN"]] = self.random.random(PATTERNS) < 0.5
            elif master.startswith("TIEHI"):
                self.values[pins["H"]] = np.ones(PATTERNS, bool)
            elif master.startswith("TIELO"):
                self.values[pins["L"]] = np.zeros(PATTERNS, bool)

    def register(self, name):
        found = [n for n, (m, p) in self.cells.items() if n.startswith(name + "$") and m.startswith("SDFH")]
        if len(found) != 1:
            raise SystemExit("%d registers are named %s" % (len(found), name))
        return found[0]

    def value(self, name):
        return ~self.values[self.cells[self.register(name)][1]["QN"]]

    def force(self, name, value):
        self.values[self.cells[self.register(name)][1]["QN"]] = ~value

    def run(self):
        for name, (master, pins) in self.cells.items():
            if self.functions.get(master) and not master.startswith(("SDFH", "TIE")):
                self.evaluate(name)

    def net(self, net):
        if net not in self.values:
            if net in self.driver and not self.cells[self.driver[net]][0].startswith(("SDFH", "TIE")) \
                    and self.functions.get(self.cells[self.driver[net]][0]):
                self.evaluate(self.driver[net])
            else:
                constant = {"1'b0": False, "1'b1": True}.get(net)
                self.values[net] = (np.full(PATTERNS, constant) if constant is not None
                                    else self.random.random(PATTERNS) < 0.5)
        return self.values[net]

    def evaluate(self, top):
        stack = [(top, False)]
        while stack:
            name, ready = stack.pop()
            master, pins = self.cells[name]
            outputs = self.functions[master]
            if all(pins.get(o) in self.values for o in outputs if o in pins):
                continue
            inputs = {p: n for p, n in pins.items() if p not in outputs}
            if not ready:
                stack.append((name, True))
                for net in inputs.values():
                    driver = self.driver.get(net)
                    if net not in self.values and driver and not self.cells[driver][0].startswith(("SDFH", "TIE")) \
                            and self.functions.get(self.cells[driver][0]):
                        stack.append((driver, False))
                continue
            v = {p: self.net(n) for p, n in inputs.items()}
            for output, function in outputs.items():
                if output in pins:
                    if function in ("0", "1"):
                        self.values[pins[output]] = np.full(PATTERNS, function == "1")
                    else:
                        self.values[pins[output]] = eval(compiled(function), {"v": v})


def number(bits):
    value = np.zeros(PATTERNS, np.int64)
    for index, bit in enumerate(bits):
        value |= bit.astype(np.int64) << index
    return value


# NETS OF THE TERM
def gearbox_state(simulation, stream):
    gearbox = "g_stream[%d].u_stream.u_gearbox." % stream
    loaded = number([simulation.value(gearbox + "loaded[%d]" % i) for i in range(2)])
    queue = number([simulation.value("g_stream[%d].u_stream.u_reader.queue_count[%d]" % (stream, i))
                    for i in range(3)])
    available = (queue != 0) | simulation.value(gearbox + "zero_fill")
    return loaded, available


def find_nets(simulation, wanted):
    by_value = collections.defaultdict(list)
    for net, value in simulation.values.items():
        by_value[value.tobytes()].append(net)
    found = {}
    for name, value in wanted.items():
        nets = by_value.get(value.tobytes(), [])
        if not nets:
            raise SystemExit("no net of a0 carries %s" % name)
        found[name] = nets
    return found


def biased(cells, functions, stream, seed):
    """A simulation in which half the states are PRIME with one word loaded, where the term acts."""
    simulation = Simulation(cells, functions, seed)
    builder = "g_stream[%d].u_stream.u_builder." % stream
    gearbox = "g_stream[%d].u_stream.u_gearbox." % stream
    chosen = simulation.random.random(PATTERNS) < 0.5
    for name, bit in ((builder + "state[0]", True), (builder + "state[1]", False), (builder + "state[2]", False),
                      (gearbox + "loaded[0]", True), (gearbox + "loaded[1]", False)):
        simulation.force(name, np.where(chosen, bit, simulation.value(name)))
    return simulation


def state_next(simulation, stream):
    builder = "g_stream[%d].u_stream.u_builder." % stream
    return [simulation.net(simulation.cells[simulation.register(builder + "state[%d]" % i)][1]["D"])
            for i in range(3)]


# PLACES
def placements(def_path):
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def spare_groups(report):
    groups = collections.OrderedDict()
    for line in open(report):
        words = line.split()
        if words[:1] == ["group"]:
            groups[words[1]] = {"at": (float(words[3]), float(words[4])), "cells": collections.defaultdict(list)}
        elif words[:1] == ["cell"]:
            kind = re.match(r"spare_\d+_([a-z]+)_\w+$", words[1]).group(1)
            if kind in KINDS:
                groups[words[1][:8]]["cells"][kind].append(words[1])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--proof", required=True, help="report of the proof of the two syntheses")
    parser.add_argument("--proof-log", required=True, help="its log, which lists every differing point")
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True, help="Tcl dict of the nets and spares for the change")
    arguments = parser.parse_args()

    proof = json.load(open(arguments.proof))
    failing = sorted(set(re.findall(r"Found difference for PO: (\S+) \(index \d+\)", open(arguments.proof_log).read())))
    if proof["verdict"] != "NOT-EQUIVALENT" or proof["diagnosis"]["failing_found"] != len(failing):
        raise SystemExit("the proof of the two syntheses lists %d of %d differing registers"
                         % (len(failing), proof["diagnosis"]["failing_found"]))
    registers = sorted(point.split("$")[0] for point in failing)

    functions = cell_functions(arguments.libraries)
    cells = read_netlist(arguments.netlist)
    places = placements(arguments.def_path)
    groups = spare_groups(arguments.spares)

    lines = ["registers whose next state changes: %d" % len(registers)]
    lines += ["  " + name for name in registers]
    tcl = []
    taken = set()
    for stream in (0, 1):
        builder = "g_stream[%d].u_stream.u_builder." % stream
        gearbox = "g_stream[%d].u_stream.u_gearbox." % stream
        mine = [n for n in registers if n.startswith("g_stream[%d]." % stream)]
        expected = [builder + "state[0]", builder + "state[1]"]
        if mine != expected:
            raise SystemExit("stream %d: the changed registers are %s, not the frame state's bits 0 and 1"
                             % (stream, " ".join(mine)))

        simulation = biased(cells, functions, stream, seed=1 + stream)
        simulation.run()
        loaded, available = gearbox_state(simulation, stream)
        nets = find_nets(simulation, {"ready": loaded == 2, "available_n": ~available})
        loaded0_n = cells[simulation.register(gearbox + "loaded[0]")][1]["QN"]
        loaded1_n = cells[simulation.register(gearbox + "loaded[1]")][1]["QN"]

        # The next state that the patch must give: HEADER (010) where PRIME sees one word loaded and
        # more available, out of reset; a0's next state elsewhere.
        state = number([simulation.value(builder + "state[%d]" % i) for i in range(3)])
        acting = (state == 1) & (loaded == 1) & available & ~simulation.value("reset")
        before = state_next(simulation, stream)
        wanted = [np.where(acting, bit, old) for bit, old in zip((False, True, False), before)]

        # Each input that takes ready is tried in turn on the patched netlist.
        ready = min(nets["ready"], key=lambda n: len([1 for m, p in cells.values() if n in p.values()]))
        loads = [(name, pin) for name, (master, pins) in cells.items() for pin, net in pins.items()
                 if net == ready and pin not in functions.get(master, {})]
        fits = []
        for name, pin in loads:
            patched = dict(cells)
            master, pins = patched[name]
            patched[name] = (master, dict(pins, **{pin: "a2_ready_next"}))
            patched["a2_fill"] = ("NOR2xp67_ASAP7_75t_R", {"A": loaded0_n, "B": nets["available_n"][0], "Y": "a2_fill"})
            patched["a2_or"] = ("AO22x1_ASAP7_75t_R", {"A1": ready, "A2": "1'b1", "B1": "a2_fill",
                                                        "B2": loaded1_n, "Y": "a2_ready_next"})
            trial = biased(patched, functions, stream, seed=1 + stream)
            trial.run()
            if all((got == want).all() for got, want in zip(state_next(trial, stream), wanted)):
                fits.append((name, pin))
        lines.append("")
        lines.append("stream %d: %s change" % (stream, " and ".join(mine)))
        lines.append("  ready         %s (of %s), loads %s" % (ready, " ".join(sorted(nets["ready"])),
                                                             " ".join("%s/%s" % load for load in loads)))
        lines.append("  available_n   %s (of %s)" % (nets["available_n"][0], " ".join(sorted(nets["available_n"]))))
        lines.append("  loaded0_n     %s, loaded1_n %s (the registers' own outputs)" % (loaded0_n, loaded1_n))
        if len(fits) != 1:
            raise SystemExit("stream %d: %d inputs taking ready give the patched next state" % (stream, len(fits)))
        lines.append("  the PRIME exit takes ready at %s/%s" % fits[0])

        # The builder's logic is its registers; the change sits at the state logic's input.
        builder_cells = [n for n in cells if n.startswith(builder) and n in places]
        centre = places[fits[0][0]]
        lines.append("  need: " + " ".join("%s %d" % (k, NEED[k]) for k in KINDS if NEED[k]))
        near_groups = []
        for group, entry in groups.items():
            distance = min(math.dist(entry["at"], places[n]) for n in builder_cells)
            if distance <= PITCH_UM:
                near_groups.append((math.dist(entry["at"], centre), group))
        near_groups.sort()
        pooled = collections.Counter()
        for distance, group in near_groups:
            free = {k: len(groups[group]["cells"][k]) for k in KINDS}
            pooled.update(free)
            lines.append("  group %s, within %.0f um of the builder, %.1f um from that input: %s" % (
                group, PITCH_UM, distance, " ".join("%s %d" % (k, free[k]) for k in KINDS)))
        missing = {k: NEED[k] - pooled[k] for k in KINDS if NEED[k] > pooled[k]}
        choice = next((g for d, g in near_groups if g not in taken and all(
            len(groups[g]["cells"][k]) >= NEED[k] for k in NEED)), None)
        if missing or choice is None:
            lines.append("  missing: " + " ".join("%s %d" % item for item in missing.items()))
            verdict = "all-layer"
        else:
            lines.append("  the change fits group %s, the nearest with every cell it needs" % choice)
            taken.add(choice)
            verdict = "metal"
        tcl.append("dict set ::change_nets %d {ready %s available_n %s loaded0_n %s loaded1_n %s "
                   "exit_cell %s exit_pin %s group %s verdict %s}" % (
                       stream, ready, nets["available_n"][0], loaded0_n, loaded1_n,
                       "{%s}" % fits[0][0], fits[0][1], choice, verdict))

    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(arguments.nets, "w") as out:
        out.write("# Generated by scripts/eco_count.py from a0's netlist, DEF and spare groups.\n")
        out.write("\n".join(tcl) + "\n")


if __name__ == "__main__":
    main()
