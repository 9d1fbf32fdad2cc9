#!/usr/bin/env python3
"""Known-answer cases of the stuck-at ATPG, each also checked against its wrong answer."""

import argparse
import pathlib
import re
import subprocess
import sys

CASES = pathlib.Path(__file__).resolve().parent


def case_options(name):
    for line in (CASES / f"{name}.expected").read_text().splitlines():
        if line.startswith("options "):
            return line.split()[1:]
    return []


def run_case(program, name, work):
    outputs = {kind: work / f"{name}_{kind}" for kind in ("patterns.stil", "faults.txt", "all_faults.txt",
                                                        "summary.txt")}
    for path in outputs.values():
        path.unlink(missing_ok=True)
    command = [program, "--netlist", str(CASES / f"{name}.v"), "--chains", str(CASES / f"{name}_chains.txt"),
               "--stil", str(outputs["patterns.stil"]), "--faults", str(outputs["faults.txt"]),
               "--all-faults", str(outputs["all_faults.txt"]), "--summary", str(outputs["summary.txt"]),
               "--seed", "1", "--threads", "1"] + case_options(name)
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=50)
    except subprocess.TimeoutExpired:
        return {"status": None, "stderr": "time-out after 50 s"}
    result = {"status": done.returncode, "stderr": done.stderr, "faults": {}, "stil": ""}
    if done.returncode != 0:
        return result
    for line in outputs["all_faults.txt"].read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        stuck = next(i for i, word in enumerate(words) if word in ("SA0", "SA1"))
        site = " ".join(words[1:stuck + 1])
        result["faults"][site] = (words[0], words[stuck + 1] if len(words) > stuck + 1 else None)
    result["stil"] = outputs["patterns.stil"].read_text()
    return result


def scan_cells(stil, chain):
    match = re.search(r'ScanChain "' + chain + r'" \{.*?ScanCells(.*?);', stil, re.S)
    if not match:
        return None
    cells, invert = [], ""
    for token in re.findall(r'!|"[^"]*"', match.group(1)):
        if token == "!":
            invert = "!"
        else:
            cells.append(invert + token[1:-1])
            invert = ""
    return cells


def pattern_text(stil, pattern):
    start = stil.find(f"Ann {{* pattern {pattern} *}}")
    if start < 0:
        return ""
    end = stil.find("Ann {*", start + 1)
    return stil[start:end if end >= 0 else len(stil)]


def unload_after(stil, pattern, chain):
    # The unload of pattern p is shifted out by the load of pattern p + 1, or by the final unload
    marks = [f"Ann {{* pattern {pattern + 1} *}}", "Ann {* final unload *}"]
    for mark in marks:
        start = stil.find(mark)
        if start >= 0:
            match = re.search(r'"' + chain + r'_so" = ([LHX]+);', stil[start:])
            return match.group(1) if match else None
    return None


def compare(answer_file, result):
    misses, checks = [], 0
    for line in answer_file.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        checks += 1
        kind = words[0]
        if kind == "options":
            checks -= 1
            continue
        if kind == "error":
            text = " ".join(words[1:])
            if result["status"] == 0 or text not in result["stderr"]:
                misses.append(f"error '{text}' not reported")
            continue
        if result["status"] != 0:
            misses.append(f"{line.strip()}: the run failed ({result['stderr'].strip().splitlines()[-1:]})")
            continue
        if kind == "fault":
            stuck = next(i for i, word in enumerate(words) if word in ("SA0", "SA1"))
            site = " ".join(words[2:stuck + 1])
            wanted = (words[1], words[stuck + 1] if len(words) > stuck + 1 else None)
            found = result["faults"].get(site)
            if found is None:
                misses.append(f"no fault {site}")
            elif found[0] != wanted[0] or (wanted[1] is not None and found[1] != wanted[1]):
                misses.append(f"{site}: {' '.join(filter(None, found))}, not {' '.join(filter(None, wanted))}")
        elif kind == "scancells":
            found = scan_cells(result["stil"], words[1])
            if found != words[2:]:
                misses.append(f"scan cells of {words[1]}: {found}, not {words[2:]}")
        elif kind == "unload":
            site, chain, wanted = " ".join(words[1:3]), words[3], words[4]
            found = result["faults"].get(site)
            if found is None or found[0] != "DT" or not (found[1] or "").isdigit():
                misses.append(f"{site} is not detected by a capture pattern")
                continue
            unload = unload_after(result["stil"], int(found[1]), chain)
            if unload != wanted:
                misses.append(f"unload of {chain} after pattern {found[1]}: {unload}, not {wanted}")
        elif kind == "pulses":
            site, wanted = " ".join(words[1:3]), int(words[3])
            found = result["faults"].get(site)
            if found is None or found[0] != "DT" or not (found[1] or "").isdigit():
                misses.append(f"{site} is not detected by a capture pattern")
                continue
            pulses = pattern_text(result["stil"], int(found[1])).count('Call "capture"')
            if pulses != wanted:
                misses.append(f"pattern {found[1]} has {pulses} capture pulses, not {wanted}")
        else:
            misses.append(f"unknown check '{line.strip()}'")
    return checks, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--program", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    names = sorted(path.stem for path in CASES.glob("*.expected"))
    if not names:
        print("FAIL no cases found")
        return 1
    failed = 0
    for name in names:
        wrong = CASES / f"{name}.wrong"
        if not wrong.exists():
            print(f"FAIL {name}: no wrong answer to check against")
            failed += 1
            continue
        result = run_case(options.program, name, work)
        checks, misses = compare(CASES / f"{name}.expected", result)
        _, wrong_misses = compare(wrong, result)
        if misses:
            print(f"FAIL {name}: {len(misses)} of {checks} checks missed: {'; '.join(misses)}")
            failed += 1
        elif not wrong_misses:
            print(f"FAIL {name}: {checks} checks match, and so does the wrong answer")
            failed += 1
        else:
            noun = "check matches" if checks == 1 else "checks match"
            print(f"PASS {name}: {checks} {noun}, the wrong answer misses {wrong_misses[0]}")
    print(f"{len(names) - failed} of {len(names)} ATPG cases passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
