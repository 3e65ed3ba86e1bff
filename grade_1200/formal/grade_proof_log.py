import argparse
import re
import sys
from pathlib import Path

# The release proof's reader supplies the log, model and trace parsing. No
# bytecode is written beside it.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "formal"))
import proof_log as release  # noqa: E402

ProofError = release.ProofError
COUNTERS = release.COUNTERS
COUNT_MAX = release.COUNT_MAX
ASSERTS = release.ASSERTS | {f"{counter}_{case}" for counter in COUNTERS for case in ("flags", "copy")}
COVERS = release.COVERS | {f"{counter}_carry" for counter in COUNTERS}
FAILS_WITHOUT_CARRY = {"rows_step", "stalls_step"}


# CHECKS
def check_pass(workdir, kind):
    _, done = release.read_log(workdir)
    expected = ASSERTS if kind == "assert" else COVERS
    found = release.model_properties(workdir, kind)
    if found != expected:
        raise ProofError(f"the model's {kind} statements are {sorted(found)}, expected {sorted(expected)}")
    if "DONE (PASS, rc=0)" not in done:
        raise ProofError(f"{workdir.name} ended with: {done.split('] ', 1)[-1]}")
    print(f"{workdir.name}: PASS, {len(expected)} {kind} statements")


def shows_lost_carry(steps, counter):
    count = f"{counter}_count"
    event = f"{counter}_event"
    for before, after in release.clk_edges(steps):
        if before["core_reset"] or before["snap_take"] or before[count] == COUNT_MAX:
            continue
        expected = before[count] + before[event]
        if after[count] != expected:
            return (f"{event} {before[event]}, {count} 0x{before[count]:08X} -> 0x{after[count]:08X} "
                    f"(0x{expected:08X} expected) at step {after['t']}")
    return None


def check_fail(workdir):
    lines, done = release.read_log(workdir)
    found = release.model_properties(workdir, "assert")
    if found != ASSERTS:
        raise ProofError(f"the model's assert statements are {sorted(found)}, expected {sorted(ASSERTS)}")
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
    if set(traces) != FAILS_WITHOUT_CARRY:
        raise ProofError(f"failed properties {sorted(traces)}, expected {sorted(FAILS_WITHOUT_CARRY)}")

    for name in sorted(traces):
        path = traces[name]
        if not path.is_absolute():
            path = Path.cwd() / path
        steps = release.read_trace(path)
        release.print_trace(path, steps)
        shown = shows_lost_carry(steps, name.split("_", 1)[0])
        if shown is None:
            raise ProofError(f"the trace of {name} shows no count that missed its step")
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
        print(f"grade_proof_log: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
