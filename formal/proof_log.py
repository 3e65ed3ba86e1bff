import argparse
import re
import sys
from pathlib import Path

COUNTERS = ("rows", "stalls")
CASES = ("reset", "restart", "hold_at_max", "step")
ASSERTS = {f"{counter}_{case}" for counter in COUNTERS for case in CASES}
COVERS = {f"{counter}_{case}" for counter in COUNTERS
          for case in ("saturated", "restart_event", "restart_idle", "reset_at_max")}
FAILS_ON_RELEASE = {"rows_hold_at_max", "stalls_hold_at_max", "rows_restart", "stalls_restart"}
COUNT_MAX = 0xFFFF_FFFF
EVENT_SOURCE = {"rows": "taken_reg", "stalls": "stalled_reg"}


class ProofError(Exception):
    pass


# SBY LOG AND MODEL
def read_log(workdir):
    log = workdir / "logfile.txt"
    if not log.is_file():
        raise ProofError(f"no log at {log}")
    lines = log.read_text().splitlines()
    done = [line for line in lines if re.search(r"\] DONE \(", line)]
    if not done:
        raise ProofError(f"{log} has no DONE line")
    return lines, done[-1]


def model_properties(workdir, kind):
    smt2 = workdir / "model" / "design_smt2.smt2"
    if not smt2.is_file():
        raise ProofError(f"no model at {smt2}")
    found = re.findall(rf"^; yosys-smt2-{kind} \d+ u_counter_props\.(\w+)", smt2.read_text(), re.M)
    return set(found)


def check_model(workdir, kind, expected):
    found = model_properties(workdir, kind)
    if found != expected:
        raise ProofError(f"the model's {kind} statements are {sorted(found)}, expected {sorted(expected)}")


# VCD TRACE
def read_trace(path):
    codes = {}
    depth = 0
    state = {}
    changed = False
    steps = []
    for line in path.read_text().splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            depth += 1
        elif tokens[0] == "$upscope":
            depth -= 1
        elif tokens[0] == "$var" and depth == 1:
            codes[tokens[3]] = tokens[4]
        elif tokens[0].startswith("#"):
            if changed:
                steps.append(dict(state))
            changed = False
        elif tokens[0].startswith("b") and len(tokens) == 2 and tokens[1] in codes:
            state[codes[tokens[1]]] = int(tokens[0][1:], 2)
            changed = True
        elif tokens[0].startswith("b") and len(tokens) == 2 and tokens[1] == "t":
            state["t"] = int(tokens[0][1:], 2)

    # smtbmc ends the file with a timestamp that carries no values, which is not a step
    if changed:
        steps.append(dict(state))
    needed = {"t", "clk", "core_reset", "snap_take", "core_mode", "taken_reg", "stalled_reg",
              "rows_count", "stalls_count"}
    if not steps or any(needed - set(step) for step in steps):
        raise ProofError(f"{path} lacks steps or the signals {sorted(needed)}")
    for step in steps:
        for counter in COUNTERS:
            step[f"{counter}_event"] = step[EVENT_SOURCE[counter]] & (step["core_mode"] >> 2) & 1
    return steps


def print_trace(path, steps):
    print(f"  {path}")
    print("    step clk core_reset snap_take row_event rows_count stall_event stalls_count")
    for step in steps:
        print(f"    {step['t']:4} {step['clk']:3} {step['core_reset']:10} {step['snap_take']:9} "
              f"{step['rows_event']:9} 0x{step['rows_count']:08X} {step['stalls_event']:11} "
              f"0x{step['stalls_count']:08X}")


def clk_edges(steps):
    for before, after in zip(steps, steps[1:]):
        if before["clk"] == 0 and after["clk"] == 1:
            yield before, after


def shows_failure(steps, name):
    counter, case = name.split("_", 1)
    count = f"{counter}_count"
    event = f"{counter}_event"
    for before, after in clk_edges(steps):
        if before["core_reset"]:
            continue
        if case == "hold_at_max" and not before["snap_take"]:
            if before[count] == COUNT_MAX and after[count] == 0:
                return f"{count} 0x{before[count]:08X} -> 0x{after[count]:08X} at step {after['t']}"
        if case == "restart" and before["snap_take"]:
            running = (before[count] + before[event]) & COUNT_MAX
            if after[count] == running and after[count] != before[event]:
                return (f"snap_take 1, {event} {before[event]}, {count} 0x{before[count]:08X} -> "
                        f"0x{after[count]:08X} at step {after['t']}")
    return None


# CHECKS
def check_pass(workdir, kind):
    _, done = read_log(workdir)
    expected = ASSERTS if kind == "assert" else COVERS
    check_model(workdir, kind, expected)
    if "DONE (PASS, rc=0)" not in done:
        raise ProofError(f"{workdir.name} ended with: {done.split('] ', 1)[-1]}")
    print(f"{workdir.name}: PASS, {len(expected)} {kind} statements")


def check_fail(workdir):
    lines, done = read_log(workdir)
    check_model(workdir, "assert", ASSERTS)
    if "DONE (FAIL" not in done:
        raise ProofError(f"{workdir.name} ended with: {done.split('] ', 1)[-1]}, expected FAIL")

    traces = {}
    trace = None
    for line in lines:
        found = re.search(r"summary: counterexample trace \[(\w+)\]: (\S+\.vcd)", line)
        if found:
            trace = Path(found.group(2)) if found.group(1) == "basecase" else None
            continue
        found = re.search(r"summary:\s+failed assertion \S+\.(\w+) at ", line)
        if found and trace is not None:
            traces[found.group(1)] = trace
            print(line.split("summary: ", 1)[-1].strip())
    if set(traces) != FAILS_ON_RELEASE:
        raise ProofError(f"failed properties {sorted(traces)}, expected {sorted(FAILS_ON_RELEASE)}")

    for name in sorted(traces):
        path = traces[name]
        if not path.is_absolute():
            path = Path.cwd() / path
        steps = read_trace(path)
        shown = shows_failure(steps, name)
        print_trace(path, steps)
        if shown is None:
            raise ProofError(f"the trace of {name} does not show the expected failure")
        print(f"  {name}: {shown}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expect", choices=("proved", "covered", "failed"))
    parser.add_argument("workdir", type=Path)
    args = parser.parse_args()
    try:
        if args.expect == "proved":
            check_pass(args.workdir, "assert")
        elif args.expect == "covered":
            check_pass(args.workdir, "cover")
        else:
            check_fail(args.workdir)
    except (ProofError, OSError, ValueError, KeyError) as error:
        print(f"proof_log: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
