#!/usr/bin/env python3
"""Directory proof on mutated copies of partition_directory: mutant_proofs.py BUILD_DIR"""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MASK = "directory_write_mask = near_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};"

# The mask mutants break the two assertions on the mask itself, so those are
# left out and the contents, forwarding and results are judged.
MASK_ASSERTS = "chformal -assert -remove c:build_write_mask c:write_one_half"

CASES = [
    {
        "name": "write_mask_bit0",
        "old": MASK,
        "new": "directory_write_mask = near_half ? {{32{1'b1}}, 31'd0, 1'b1} : {32'd0, {32{1'b1}}};",
        "script": MASK_ASSERTS,
        "expect": "pass",
    },
    {
        "name": "read_enable_always",
        "old": "directory_read_enable[index] = bist_read || (read_lookup",
        "new": "directory_read_enable[index] = 1'b1 || (read_lookup",
        "script": "",
        "expect": "pass",
    },
    {
        "name": "control_low_bit0_dropped",
        "old": MASK,
        "new": "directory_write_mask = near_half ? {{32{1'b1}}, 32'd1} : {32'd0, {31{1'b1}}, 1'b0};",
        "script": MASK_ASSERTS,
        "expect": "fail",
    },
]


def run_case(build, case):
    folder = build / case["name"]
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "formal").mkdir(parents=True)
    (folder / "rtl" / "common").mkdir(parents=True)
    (folder / "rtl" / "partition").mkdir(parents=True)
    for source in (ROOT / "formal").glob("*.sv"):
        shutil.copy(source, folder / "formal")
    shutil.copy(ROOT / "rtl/common/join_pkg.sv", folder / "rtl/common")

    # Mutated copy
    text = (ROOT / "rtl/partition/partition_directory.sv").read_text()
    if text.count(case["old"]) != 1:
        raise SystemExit(f"{case['name']}: the text to mutate is not found exactly once")
    (folder / "rtl/partition/partition_directory.sv").write_text(text.replace(case["old"], case["new"]))

    # Prove task only, with the case's extra script line
    config = (ROOT / "formal/partition_directory.sby").read_text()
    if case["script"]:
        config = config.replace("prep -top directory_harness\n",
                                f"prep -top directory_harness\nprove: {case['script']}\n", 1)
    (folder / "formal/partition_directory.sby").write_text(config)

    log = folder / "sby.log"
    with log.open("w") as output:
        subprocess.run(["sby", "-f", "-j", "2", "--prefix", str(folder / "run"), "partition_directory.sby", "prove"],
                       cwd=folder / "formal", stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()
    if "successful proof by k-induction" in text and re.search(r"DONE \(PASS", text):
        return "pass"
    if re.search(r"failed assertion", text) and re.search(r"DONE \(FAIL", text):
        return "fail"
    return "undecided"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    build = pathlib.Path(sys.argv[1]).resolve()
    build.mkdir(parents=True, exist_ok=True)
    errors = 0
    for case in CASES:
        result = run_case(build, case)
        verdict = "ok" if result == case["expect"] else "WRONG"
        if result != case["expect"]:
            errors += 1
        print(f"{case['name']:28s} proof {result:10s} expected {case['expect']:5s} {verdict}")
    print("MUTANT PROOFS PASS" if errors == 0 else f"MUTANT PROOFS FAIL: {errors} of {len(CASES)}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
