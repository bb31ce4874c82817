#!/usr/bin/env python3
"""Run a bench test on a copy of the RTL with one line changed, and require it to fail.

    run.py CASE BUILD     CASE is a fault case file (tests/cases/fault_*.txt)

A case file gives, one key per line:
    file:   the RTL file, from the project's root
    line:   the line number of the change
    old:    the text of that line, without its leading blanks
    new:    the text put in its place
    test:   the bench plusargs that must catch the change
    expect: a regular expression that a bench line must match

The run passes only if the bench prints BENCH FAIL and a line that matches
'expect'. It fails if the line no longer holds 'old', if a tool is missing,
if the build or the simulation breaks or runs out of time, or if the bench
passes on the changed RTL. A case whose 'new' equals its 'old' changes
nothing, so the run must fail on it.
"""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KEYS = ("file", "line", "old", "new", "test", "expect")
BUILD_SECONDS = 1200
RUN_SECONDS = 300


def fail(text):
    print(f"FAULT CHECK FAILED: {text}")
    sys.exit(1)


def read_case(path):
    case = {}
    with open(path) as f:
        for number, text in enumerate(f, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            key, sep, value = text.partition(":")
            if not sep or key.strip() not in KEYS:
                fail(f"{path}:{number}: not a 'key: value' line with a known key: {text}")
            case[key.strip()] = value.strip()
    missing = [k for k in KEYS if k not in case]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return case


def main():
    if len(sys.argv) != 3:
        fail("usage: run.py CASE BUILD")
    case_path, build = sys.argv[1], os.path.abspath(sys.argv[2])
    case = read_case(case_path)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    with open(os.path.join(ROOT, "design.json")) as f:
        design = json.load(f)

    # Copy the RTL and change the one line
    if os.path.exists(build):
        shutil.rmtree(build)
    rtl = os.path.join(build, "rtl")
    os.makedirs(rtl)
    sources = []
    for name in design["files"]:
        target = os.path.join(rtl, os.path.basename(name))
        shutil.copy(os.path.join(ROOT, name), target)
        sources.append(target)
    changed = os.path.join(rtl, os.path.basename(case["file"]))
    if case["file"] not in design["files"]:
        fail(f"{case['file']} is not a source of the design")
    with open(changed) as f:
        lines = f.readlines()
    index = int(case["line"]) - 1
    if index < 0 or index >= len(lines) or lines[index].strip() != case["old"]:
        fail(f"{case['file']}:{case['line']} does not read '{case['old']}'")
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + case["new"] + "\n"
    with open(changed, "w") as f:
        f.writelines(lines)
    print(f"fault: {case['file']}:{case['line']}: '{case['old']}' made '{case['new']}'")

    # Build the bench as the design file gives it, with the macro models and
    # the clock gate cell model of the scan shift check
    models = [os.path.join(ROOT, "macros", m + ".v") for m in design["macros"]]
    models.append(os.path.join(ROOT, "scripts", "scan_shift", "icg_cells.v"))
    bench = design["bench"]
    obj = os.path.join(build, "obj")
    command = ["verilator", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "-I" + os.path.join(ROOT, "model"), "-I" + os.path.join(ROOT, "tb"),
               "-I" + rtl] + models + sources + [os.path.join(ROOT, b) for b in bench["files"]]
    log = os.path.join(build, "build.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
            if status == 0:
                status = subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j",
                                         os.environ.get("FAULT_JOBS", "4"), "OPT_FAST=-O1",
                                         "OPT_GLOBAL=-O1"], stdout=out, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"the bench build ran past {BUILD_SECONDS} s (see {log})")
    if status != 0:
        fail(f"the bench did not build (see {log})")

    # Run the test that must catch the fault
    log = os.path.join(build, "run.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run([os.path.join(obj, "bench"), "+verilator+seed+1"] + case["test"].split(),
                                    cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"the bench ran past {RUN_SECONDS} s (see {log})")
    with open(log) as f:
        output = f.read().splitlines()
    verdicts = [t for t in output if t.startswith("BENCH PASS") or t.startswith("BENCH FAIL")]
    if not verdicts:
        fail(f"the bench ended with status {status} and gave no verdict (see {log})")
    if verdicts[-1].startswith("BENCH PASS"):
        fail(f"the bench passed {case['test']} with the fault")
    pattern = re.compile(case["expect"])
    seen = [t for t in output if pattern.search(t)]
    if not seen:
        fail(f"the bench failed, but no line matches '{case['expect']}' (see {log})")
    print(f"{verdicts[-1]}; first matching line:")
    print(f"  {seen[0]}")
    print(f"FAULT CHECK PASSED: {case['test']} fails with the fault")


if __name__ == "__main__":
    main()
