#!/usr/bin/env python3
# Simulation check runner

import argparse
import os
import subprocess
import sys
import threading
import time


def run(command, log_path, pass_line, timeout_s):
    """Run a simulation, echo and log its output, and return True only on a clean pass."""
    missing = [word for word in command if word.endswith((".v", ".sv")) and not os.path.isfile(word)]
    if missing:
        print(f"check: missing input {missing[0]}", flush=True)
        return False
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    start = time.monotonic()
    seen_pass = False
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            timer = threading.Timer(timeout_s, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                if "warning" not in line:
                    print(line, end="", flush=True)
                seen_pass = seen_pass or line.strip() == pass_line
            code = process.wait()
            expired = not timer.is_alive()
            timer.cancel()
    except OSError as error:
        print(f"check: the simulator did not start ({error})", flush=True)
        return False
    seconds = time.monotonic() - start
    if expired:
        print(f"check: FAIL (stopped after {timeout_s:.0f} s)", flush=True)
        return False
    if code != 0 or not seen_pass:
        print(f"check: FAIL (exit {code}, {'with' if seen_pass else 'without'} '{pass_line}', {seconds:.1f} s)",
              flush=True)
        return False
    print(f"check: PASS in {seconds:.1f} s, log in {log_path}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description="Run a simulation and require its pass line.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command")
    sys.exit(0 if run(command, args.log, args.pass_line, args.timeout) else 1)


if __name__ == "__main__":
    main()
