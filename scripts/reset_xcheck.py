"""Verdict of a four-state reset run: every control output known once the resets have acted."""
import argparse
import re
import sys

DONE = re.compile(r"^XCHECK DONE samples (\d+) unknown (\d+) core edges (\d+) ahb edges (\d+)$")
KNOWN_LINES = (
    re.compile(r"^XCHECK first unknown \S+ = \S+ at [\d.]+ ns$"),
    re.compile(r"^XCHECK unknown (\S+) in (\d+) samples$"),
    re.compile(r"^XCHECK reads during the clear \S+ and after it \S+$"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--min-samples", type=int, default=400)
    arguments = parser.parse_args()

    failures = []
    done = None
    try:
        with open(arguments.log) as handle:
            lines = [line.strip() for line in handle if line.startswith("XCHECK")]
    except OSError as error:
        print(f"reset-x: FAIL {arguments.name}: {error}")
        return 1

    for line in lines:
        match = DONE.match(line)
        if match:
            done = tuple(map(int, match.groups()))
            continue
        if line.startswith("XCHECK TIMEOUT"):
            failures.append(line)
            continue
        if not any(pattern.match(line) for pattern in KNOWN_LINES):
            failures.append(f"unread line: {line}")
            continue
        print(f"reset-x: {arguments.name}: {line[len('XCHECK '):]}")

    if done is None:
        failures.append("the run did not finish")
    else:
        samples, unknown, core_edges, ahb_edges = done
        print(f"reset-x: {arguments.name}: {samples} samples, {unknown} unknown, "
              f"{core_edges} core and {ahb_edges} AHB edges")
        if samples < arguments.min_samples:
            failures.append(f"only {samples} samples, fewer than {arguments.min_samples}")
        if unknown:
            failures.append(f"{unknown} samples with an unknown control output")
    for failure in failures:
        print(f"reset-x: FAIL {arguments.name}: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
