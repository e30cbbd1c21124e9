#!/usr/bin/env python3
"""Formal proofs that the 1.2 GHz grade's register copies leave the 1.0 function unchanged."""
import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROOF_DIR = ROOT / "tests/formal"

# Name, sby file, task
PROOFS = [
    ("accumulator", "accumulator.sby", None),
    ("phase_copies", "phase_copies.sby", None),
    ("identity_delay_front", "identity.sby", "delay_front"),
    ("identity_bank_crossbar", "identity.sby", "bank_crossbar"),
]


def prove(name, sby_file, task, work, timeout):
    """Run one proof and return its name, verdict, seconds and a few log lines."""
    workdir = work / name
    log = work / f"{name}.log"
    command = ["sby", "-f", sby_file, *([task] if task else []), "-d", str(workdir)]
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=PROOF_DIR, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # sby leaves its solvers running when it is killed alone
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return name, "TIMEOUT", time.time() - started, [f"no verdict after {timeout} s, log {log}"]
    seconds = time.time() - started

    lines = log.read_text(errors="replace").splitlines()
    done = [line for line in lines if "DONE (" in line]
    verdict = done[-1].split("DONE (")[1].split(",")[0] if done else "ERROR"
    if returncode != 0 and verdict == "PASS":
        verdict = "ERROR"
    notes = [line.split("] ", 1)[-1] for line in lines
             if "failed assertion" in line or "ERROR" in line or "counterexample" in line]
    return name, verdict, seconds, notes[:8]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/formal", help="scratch folder, below the checkout")
    parser.add_argument("--threads", type=int, default=4, help="solver processes at a time, two per proof")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for each proof")
    args = parser.parse_args()

    started = time.time()
    if shutil.which("sby") is None:
        print("COPY CHECK FAIL: cannot run: sby not found")
        return 2
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=max(1, args.threads // 2)) as pool:
        jobs = [pool.submit(prove, name, sby_file, task, work, args.timeout) for name, sby_file, task in PROOFS]
        results = [job.result() for job in jobs]

    passed = 0
    for name, verdict, seconds, notes in results:
        print(f"  {name}: {verdict} in {seconds:.1f} s")
        if verdict == "PASS":
            passed += 1
        else:
            for note in notes:
                print(f"    {note}")

    print(f"Copy proofs: {time.time() - started:.1f} s, logs in {work}")
    if passed != len(PROOFS):
        print(f"COPY CHECK FAIL: {len(PROOFS) - passed} of {len(PROOFS)} proofs without PASS")
        return 1
    print(f"COPY CHECK PASS: {passed} of {len(PROOFS)} proofs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
