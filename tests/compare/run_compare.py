#!/usr/bin/env python3
# ==========================================================================
# run_compare.py
# Compares the RTL's egress words with the reference model
# ==========================================================================

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ppd_model as model
import scenario

HARNESS = ROOT / "tests" / "compare" / "ppd_compare_tb.sv"
SHOWN = 8

# Design file and memory models of each level; the RTL files come from the design file
LEVELS = {
    "ppd":      {"design": ROOT / "design.json",
                 "memories": ["RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]},
    "ppd_lane": {"design": ROOT / "designs" / "ppd_lane.json",
                 "memories": ["RM_IHPSG13_2P_256x16_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                              "RM_IHPSG13_1P_256x48_c2_bm_bist.v"]},
}


# ==========================================================================
# Harness build
# ==========================================================================

def sources(level):
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    design = LEVELS[level]["design"]
    if not design.exists():
        return [design]
    files = [HARNESS] + [ROOT / name for name in json.loads(design.read_text())["files"]]
    files += [sram / name for name in LEVELS[level]["memories"]]
    files += [sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              cells / "sg13g2_stdcell.v",
              cells / "sg13g2_udp.v"]
    return files


def build_harness(build, threads, level):
    binary = build / "obj_dir" / "ppd_compare"
    files = sources(level)
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        print("harness: missing sources: %s" % " ".join(missing))
        return None
    newest = max(path.stat().st_mtime for path in files)
    if binary.exists() and binary.stat().st_mtime > newest:
        return binary

    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--Mdir", str(build / "obj_dir"), "--top-module", "ppd_compare_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-INITIALDLY",
               "+define+FUNCTIONAL", "+define+DUT=%s" % level, "-o", "ppd_compare"] + [str(path) for path in files]
    log = build / "verilator.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0 or not binary.exists():
        print("harness: Verilator failed, see %s" % log)
        print("".join(log.read_text().splitlines(True)[-20:]))
        return None
    return binary


# ==========================================================================
# Word comparison
# ==========================================================================

def lane_fields(line, lane):
    frame, spe, count, data = (int(value, 16) for value in line.split()[:4])
    return ((count >> (2 * lane)) & 3, (data >> (9 * lane)) & 0x1FF, (spe >> lane) & 1), frame


def describe(fields):
    code, data, spe = fields
    bits = {0: 0, 1: 7, 2: 8, 3: 9}[code]
    text = format(data >> (9 - bits), "0%db" % bits) if bits else "-"
    return "code %d field %s spe %d" % (code, text, spe)


def compare_words(expected_lines, seen_lines, order):
    """Returns (mismatching words, report lines)."""
    report = []
    words = 0
    if len(seen_lines) != len(expected_lines):
        report.append("egress words: expected %d, seen %d" % (len(expected_lines), len(seen_lines)))
        words += 1

    for index, (expected, seen) in enumerate(zip(expected_lines, seen_lines)):
        parts = expected.split()
        care = parts[0]
        if care == "X":
            continue
        where = "before frame" if parts[5] == "-" else "frame %s row %s word %s" % tuple(parts[5:8])
        body = " ".join(parts[1:5])
        if care == "F" and body == seen:
            continue

        problems = []
        for lane in range(model.LANES):
            wanted, wanted_frame = lane_fields(body, lane)
            got, got_frame = lane_fields(seen, lane)
            if care == "C":
                if (wanted[0] == 0) != (got[0] == 0):
                    problems.append((lane, wanted, got))
            elif wanted != got:
                problems.append((lane, wanted, got))
        if wanted_frame != got_frame:
            problems.append((None, wanted_frame, got_frame))
        if not problems:
            continue

        words += 1
        if len(report) < SHOWN:
            for lane, wanted, got in problems[:3]:
                if lane is None:
                    report.append("egress word %d (%s): egr_frame expected %d, seen %d" % (index, where, wanted, got))
                    continue
                channel = 0 if parts[5] == "-" else int(parts[7]) % model.LOCAL_CHANNELS
                slot = 12 * channel + lane
                report.append("egress word %d (%s), lane %d (slot %d, STS-1 %d): expected %s, seen %s" % (
                    index, where, lane, slot, model.sts1_number(slot, order), describe(wanted), describe(got)))
    return words, report


def compare_reads(expected_lines, seen_lines):
    report = []
    expected = {line.split()[0]: line.split() for line in expected_lines}
    seen = {line.split()[0]: line.split() for line in seen_lines}
    mismatches = 0
    for number, (_, address, value) in sorted(expected.items(), key=lambda item: int(item[0])):
        got = seen.get(number)
        if got is not None and got[2] == value:
            continue
        mismatches += 1
        if len(report) < SHOWN:
            report.append("register read %s at 0x%s: expected %s, seen %s" % (
                number, address, value, "nothing" if got is None else got[2]))
    return mismatches, report


# ==========================================================================
# One case
# ==========================================================================

def run_case(path, build, binary, level):
    case = scenario.load_case(path)
    directory = build / case["name"]
    lines = []
    if case["level"] != level:
        lines.append("case of level %s, harness of level %s" % (case["level"], level))
        return case, False, lines
    for stale in ("egress.txt", "reads.txt"):
        (directory / stale).unlink(missing_ok=True)
    processor = scenario.build_case(case, directory)[0]
    faults = processor.model_errors()
    if faults:
        lines.append("the model finds %d faults of its own rule, first: %s" % (len(faults), faults[0]))
        return case, False, lines

    # Simulation
    result = subprocess.run([str(binary), "+stimulus=%s" % directory], capture_output=True, text=True, cwd=ROOT)
    (directory / "harness.log").write_text(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if line.startswith("COMPARE DONE")]
    errors = [line for line in result.stdout.splitlines() if line.startswith("COMPARE ERROR")]
    if result.returncode != 0 or not done or errors:
        lines.append("harness did not finish cleanly, see %s" % (directory / "harness.log"))
        lines += errors[:SHOWN]
        return case, False, lines

    # Words and registers
    expected = (directory / "expected.txt").read_text().splitlines()
    seen = (directory / "egress.txt").read_text().splitlines()
    word_mismatches, report = compare_words(expected, seen, case["slot_order"])
    read_mismatches, read_report = compare_reads((directory / "expected_reads.txt").read_text().splitlines(),
                                                 (directory / "reads.txt").read_text().splitlines())
    lines += report + read_report
    lines.append("%d of %d egress words differ, %d of %d register reads differ" % (
        word_mismatches, len(expected), read_mismatches, len((directory / "expected_reads.txt").read_text().splitlines())))
    return case, word_mismatches == 0 and read_mismatches == 0, lines


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare the RTL with the reference model")
    parser.add_argument("cases", nargs="*", help="case files (default: the level's cases in tests/cases)")
    parser.add_argument("--level", default="ppd", choices=sorted(LEVELS))
    parser.add_argument("--build", default=str(ROOT / "build" / "model"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cases = arguments.cases or sorted(str(path) for path in (ROOT / "tests" / "cases").glob("*.json")
                                      if path.name.startswith("lane_") == (arguments.level == "ppd_lane"))
    binary = build_harness(build, arguments.threads, arguments.level)
    if binary is None:
        print("0 passed, %d failed" % len(cases))
        return 1

    passed = 0
    failed = 0
    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, 2))) as pool:
        futures = [pool.submit(run_case, path, build, binary, arguments.level) for path in cases]
        for future in futures:
            case, matched, lines = future.result()
            wanted = case["expect"] != "fail"
            good = matched == wanted
            verdict = ("pass" if matched else "FAIL") if wanted else ("pass (fails as expected)" if not matched else "FAIL (expected to fail, but matched)")
            print("%s: %s" % (case["name"], verdict))
            for line in lines:
                print("    " + line)
            passed += 1 if good else 0
            failed += 0 if good else 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
