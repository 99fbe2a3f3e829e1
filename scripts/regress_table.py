import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# A verdict line of the benches, and an error or failed check from a bench or a simulator.
PASS_LINE = "BENCH PASS"
FAIL_LINE = "BENCH FAIL"
ERROR_LINE = re.compile(r"^\s*(\[\d+\]\s*)?%?(error|fatal)\b", re.I)
ASSERTION_LINE = re.compile(r"assertion failed", re.I)
BENCH_ERROR_PREFIX = re.compile(r"^ERROR\s+[\d.]+\s*ns\s+cycle\s+\d+:\s*")
SIMULATOR_TIME_PREFIX = re.compile(r"^\s*\[\d+\]\s*")

# Verilator prints its end-of-run report after the bench's last line, each line starting "- ".
TRAILER_LINE = re.compile(r"^- ")

NUMBER_DECIMAL = re.compile(r"\d+\.\d+")
NUMBER_WORD = re.compile(r"\b(?=[0-9a-fA-FxXzZ]*\d)[0-9a-fA-FxXzZ]+\b")
NUMBER_DIGITS = re.compile(r"\d+")


# RUN LIST
def run_lines(source, bench, seeds, design):
    if source.endswith(".toml"):
        with open(source, "rb") as stream:
            config = tomllib.load(stream)
        matches = [entry for entry in config.get("extra_bench", []) if entry["top"] == bench]
        if len(matches) != 1:
            sys.exit(f"{source}: expected one [[extra_bench]] with top {bench}, found {len(matches)}")
        plusargs = matches[0]["plusargs"]
    else:
        with open(source) as stream:
            entry = json.load(stream)["bench"]
        if entry["top"] != bench:
            sys.exit(f"{source}: the bench is {entry['top']}, not {bench}")
        plusargs = entry["plusargs"]
    with open(design) as stream:
        period = json.load(stream)["clocks"][0]["period_ns"]

    lines = []
    for line in plusargs:
        words = line.split()
        signoff_seed = [word for word in words if word.startswith("+seed=")]
        if len(signoff_seed) != 1:
            sys.exit(f"{source}: no single +seed= in '{line}'")
        start = int(signoff_seed[0].split("=", 1)[1])
        for seed in [start] + [value for value in seeds if value != start]:
            changed = []
            for word in words:
                if word.startswith("+seed="):
                    word = f"+seed={seed}"
                elif word.startswith("+verilator+seed+"):
                    word = f"+verilator+seed+{seed}"
                changed.append(word)
            changed.append(f"+period_ns={period}")
            text = " ".join(changed)
            if text not in lines:
                lines.append(text)
    return lines


def command_runs(arguments):
    seeds = [int(value) for value in arguments.seeds.split()]
    for line in run_lines(arguments.source, arguments.bench, seeds, arguments.design):
        print(line)


# VERDICT OF ONE RUN
def plusarg(line, name):
    match = re.search(rf"(?:^|\s)\+{name}=(\S+)", line)
    return match.group(1) if match else "?"


def failure_class(message):
    message = BENCH_ERROR_PREFIX.sub("", message.strip())
    message = SIMULATOR_TIME_PREFIX.sub("", message)
    message = NUMBER_DECIMAL.sub("N", message)
    message = NUMBER_WORD.sub("N", message)
    message = NUMBER_DIGITS.sub("N", message)
    return " ".join(message.split())


def judge(log_path, status_path):
    """Returns (passed, class) for one run, or (False, 'missing log') where a file is absent."""
    if not log_path.is_file() or not status_path.is_file():
        return False, "missing log"
    status = status_path.read_text().split()
    lines = log_path.read_text(errors="replace").splitlines()

    if not status:
        return False, "missing log"
    if status[0] == "timeout":
        return False, "timeout"
    code = int(status[1]) if status[0] == "exit" and len(status) == 2 and status[1].isdigit() else None
    if code is None or code >= 128:
        return False, "crash"

    errors = [line for line in lines if ERROR_LINE.match(line) or ASSERTION_LINE.search(line)]
    verdicts = [line.strip() for line in lines if line.strip() in (PASS_LINE,) or line.startswith(FAIL_LINE)]
    last = next((line.strip() for line in reversed(lines) if line.strip() and not TRAILER_LINE.match(line)), "")

    if errors:
        return False, failure_class(errors[0])
    if not verdicts:
        return False, "no verdict"
    if any(line.startswith(FAIL_LINE) for line in verdicts):
        return False, failure_class(next(line for line in verdicts if line.startswith(FAIL_LINE)))
    if last != PASS_LINE:
        return False, "BENCH PASS is not the last line"
    if code != 0:
        return False, f"exit status {code} after BENCH PASS"
    return True, None


# ONE SET
def collect(folder, benches, simulators):
    runs = []
    problems = []
    for bench in benches:
        list_path = folder / bench / "runs.txt"
        if not list_path.is_file():
            problems.append(f"{bench}: no run list")
            continue
        lines = [line.strip() for line in list_path.read_text().splitlines() if line.strip()]
        if not lines:
            problems.append(f"{bench}: empty run list")
        for simulator in simulators:
            simulator_folder = folder / bench / simulator
            build_failed = (simulator_folder / "build.failed").exists()
            if build_failed:
                problems.append(f"{bench} {simulator}: build failed, see the logs in {simulator_folder}")
            for index, line in enumerate(lines):
                if build_failed:
                    passed, verdict = False, "build error"
                else:
                    passed, verdict = judge(simulator_folder / "logs" / f"{index}.log",
                                            simulator_folder / "logs" / f"{index}.status")
                if verdict == "missing log":
                    problems.append(f"{bench} {simulator}: run {index} ({line}) has no log or status")
                runs.append({"bench": bench, "test": plusarg(line, "test"), "simulator": simulator,
                             "seed": plusarg(line, "seed"), "plusargs": line, "passed": passed,
                             "class": verdict})
    return runs, problems


def classes_of(runs):
    return {(run["bench"], run["test"], run["simulator"], run["class"]) for run in runs if not run["passed"]}


def check_against(runs, reference_path, forbidden, forbidden_tests=()):
    problems = []
    for test in forbidden_tests:
        failed = [run for run in runs if not run["passed"] and run["test"] == test]
        for key in sorted({(run["bench"], run["simulator"]) for run in failed}):
            seeds = sorted_seeds(run["seed"] for run in failed if (run["bench"], run["simulator"]) == key)
            problems.append(f"{key[0]} {test} {key[1]}: fails at seeds {' '.join(seeds)}")
    for key in sorted(classes_of(runs)):
        if forbidden and forbidden in key[3]:
            seeds = sorted_seeds(run["seed"] for run in runs if not run["passed"]
                                 and (run["bench"], run["test"], run["simulator"], run["class"]) == key)
            problems.append(f"{key[0]} {key[1]} {key[2]}: '{key[3]}' at seeds {' '.join(seeds)}")
    if reference_path is None:
        return problems
    if not reference_path.is_file():
        return problems + [f"no results of the reference set in {reference_path}"]
    reference = json.loads(reference_path.read_text())
    if reference["problems"]:
        problems.append(f"the reference set in {reference_path} is incomplete")
    known = classes_of(reference["runs"])
    for key in sorted(classes_of(runs) - known):
        seeds = sorted_seeds(run["seed"] for run in runs if not run["passed"]
                             and (run["bench"], run["test"], run["simulator"], run["class"]) == key)
        problems.append(f"{key[0]} {key[1]} {key[2]}: new class '{key[3]}' at seeds {' '.join(seeds)}")
    return problems


def sorted_seeds(seeds):
    return sorted(set(seeds), key=lambda seed: (not seed.isdigit(), int(seed) if seed.isdigit() else 0, seed))


# TABLE TEXT
def format_rows(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    text = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if isinstance(cell, int) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        text.append("  ".join(cells).rstrip())
    return text


def set_tables(runs, with_set):
    keys = []
    for run in runs:
        key = ((run["set"],) if with_set else ()) + (run["bench"], run["test"], run["simulator"])
        if key not in keys:
            keys.append(key)

    summary = []
    failures = []
    for key in keys:
        selected = [run for run in runs
                    if ((run["set"],) if with_set else ()) + (run["bench"], run["test"], run["simulator"]) == key]
        passed = sum(run["passed"] for run in selected)
        summary.append(list(key) + [len(selected), passed, len(selected) - passed])
        classes = []
        for run in selected:
            if not run["passed"] and run["class"] not in classes:
                classes.append(run["class"])
        for name in classes:
            seeds = sorted_seeds(run["seed"] for run in selected if not run["passed"] and run["class"] == name)
            failures.append(list(key) + [name, len(seeds), " ".join(seeds)])

    prefix = ["set"] if with_set else []
    text = format_rows(prefix + ["bench", "test", "simulator", "runs", "passed", "failed"], summary)
    total = len(runs)
    passed = sum(run["passed"] for run in runs)
    text += ["", f"{total} runs, {passed} passed, {total - passed} failed", "", "Failures by class", ""]
    if failures:
        text += format_rows(prefix + ["bench", "test", "simulator", "class", "runs", "seeds"], failures)
    else:
        text.append("none")
    return text


def command_table(arguments):
    folder = Path(arguments.folder)
    runs, problems = collect(folder, arguments.bench, arguments.simulator)
    for run in runs:
        run["set"] = arguments.set
    reference = Path(arguments.against) if arguments.against else None
    problems += check_against(runs, reference, arguments.forbid, arguments.forbid_test or [])

    text = [f"Seed regression, set {arguments.set}", "",
            f"Sources: {arguments.sources}",
            f"Seeds: the sign-off seed of each run and {arguments.seeds}",
            f"Wall time: {arguments.wall} s", ""]
    text += set_tables(runs, with_set=False)
    text += ["", "Checks", ""]
    text += [f"FAIL {problem}" for problem in problems] or ["none failed"]
    if arguments.note:
        text += ["", "Notes", ""] + [f"- {note}" for note in arguments.note]
    (folder / "table.txt").write_text("\n".join(text) + "\n")
    (folder / "results.json").write_text(json.dumps({"set": arguments.set, "wall_s": arguments.wall,
                                                     "sources": arguments.sources, "runs": runs,
                                                     "problems": problems}, indent=1) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


# ALL SETS
def command_combine(arguments):
    folder = Path(arguments.folder)
    runs = []
    problems = []
    walls = []
    for name in arguments.set:
        path = folder / name / "results.json"
        if not path.is_file():
            problems.append(f"set {name}: no results in {path}")
            continue
        results = json.loads(path.read_text())
        runs += results["runs"]
        walls.append(f"{name} {results['wall_s']} s")
        problems += [f"set {name}: {problem}" for problem in results["problems"]]

    text = ["Seed regression, all sets", "",
            f"Wall time: {arguments.wall} s in all ({', '.join(walls)})", ""]
    text += set_tables(runs, with_set=True)
    text += ["", "Checks", ""]
    text += [f"FAIL {problem}" for problem in problems] or ["none failed"]
    if arguments.note:
        text += ["", "Notes", ""] + [f"- {note}" for note in arguments.note]
    (folder / "table.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Run lists and tables of the seed regression.")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="print the plusargs of every run of one bench")
    runs.add_argument("source", help="design JSON with the bench, or sign-off TOML with [[extra_bench]]")
    runs.add_argument("--bench", required=True, help="top of the bench")
    runs.add_argument("--design", required=True, help="design JSON whose first clock sets +period_ns")
    runs.add_argument("--seeds", required=True, help="seeds beyond each run's own")

    table = commands.add_parser("table", help="judge the logs of one set and write its table")
    table.add_argument("folder")
    table.add_argument("--set", required=True)
    table.add_argument("--sources", default="")
    table.add_argument("--seeds", default="")
    table.add_argument("--wall", type=int, required=True)
    table.add_argument("--bench", action="append", required=True)
    table.add_argument("--simulator", action="append", required=True)
    table.add_argument("--against", help="results.json of the set whose failure classes are known")
    table.add_argument("--forbid", help="text of a failure class that no run may show")
    table.add_argument("--forbid-test", action="append", help="a test that may fail at no seed")
    table.add_argument("--note", action="append")

    combine = commands.add_parser("combine", help="join the tables of several sets")
    combine.add_argument("folder")
    combine.add_argument("--set", action="append", required=True)
    combine.add_argument("--wall", type=int, required=True)
    combine.add_argument("--note", action="append")

    arguments = parser.parse_args()
    if arguments.command == "runs":
        command_runs(arguments)
        return 0
    if arguments.command == "table":
        return command_table(arguments)
    return command_combine(arguments)


if __name__ == "__main__":
    sys.exit(main())
