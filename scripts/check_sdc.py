#!/usr/bin/env python3
# ============================================================================
# check_sdc.py : a mode's SDC read back on the hand-off netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

BEGIN = "sdc read begins"
END = "sdc read ends"
UNMATCHED = re.compile(r"not found|no such|matches nothing|match nothing|empty|unknown|cannot find|could not find",
                       re.IGNORECASE)


def main():
    parser = argparse.ArgumentParser(description="Runs the read-back session and judges its warnings.")
    parser.add_argument("--label", required=True, help="level and mode, for the result line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- the session's command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("sdc check: no session command given")
        return 2

    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        output, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        output, status = (error.stdout or b"").decode(errors="replace"), None
        faults.append(f"session timed out after {args.timeout} s")
    except OSError as error:
        output, status = "", None
        faults.append(f"session did not start: {error}")
    Path(args.log).write_text(output)

    lines = output.splitlines()
    if BEGIN not in lines or END not in lines:
        faults.append("the SDC was not read to its end")
        section = lines[lines.index(BEGIN) + 1:] if BEGIN in lines else []
    else:
        section = lines[lines.index(BEGIN) + 1:lines.index(END)]
    if status not in (0, None):
        faults.append(f"session exited with {status}")
    warnings = [line.strip() for line in section if re.search(r"warning", line, re.IGNORECASE)]
    errors = [line.strip() for line in section if re.search(r"error", line, re.IGNORECASE)]
    unmatched = [line for line in warnings + errors if UNMATCHED.search(line)]
    clocks = next((line.split()[1] for line in lines if line.startswith("clocks: ")), "none")

    text = [f"session: {' '.join(command)}", f"log: {args.log}", f"clocks defined: {clocks}",
            f"warnings while reading: {len(warnings)}, about unmatched objects: {len(unmatched)}"]
    # Only a warning about an object that the SDC names and the netlist
    # lacks fails; the others are listed.
    faults.extend(f"unmatched: {line}" for line in unmatched[:20])
    faults.extend(f"error: {line}" for line in errors if line not in unmatched)
    text.extend(f"warning: {line}" for line in warnings if line not in unmatched)
    text.extend(f"fault: {fault}" for fault in faults)
    failed = bool(faults)
    text.append(f"RESULT sdc {args.label} {'FAIL' if failed else 'PASS'} "
                f"{len(unmatched)} warnings about unmatched objects, {len(warnings)} warnings in all, {clocks} clocks")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
