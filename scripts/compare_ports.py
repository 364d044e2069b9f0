#!/usr/bin/env python3
"""Compare the output port traces of two revisions of tsu, run by run and edge by edge."""

import argparse
import re
import sys
from pathlib import Path

PASS, DIFFERENT, BROKEN = 0, 1, 2
LINE_LIMIT = 5


class TraceError(Exception):
    pass


def rtl_outputs(path, top):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^(]*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise TraceError(f"{path}: no port list of module {top}")
    ports = {}
    for declaration in header.group(1).split(","):
        words = declaration.split()
        if not words or words[0] != "output":
            continue
        match = re.fullmatch(r"output\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", " ".join(words))
        if not match:
            raise TraceError(f"{path}: unparsed output declaration '{' '.join(words)}'")
        msb, lsb, name = match.groups()
        ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    if not ports:
        raise TraceError(f"{path}: module {top} has no outputs")
    return ports


def read_trace(path):
    path = Path(path)
    if not path.is_file():
        raise TraceError(f"{path}: no trace")
    with path.open() as trace:
        header = trace.readline().split()
        if not header or header[0] != "ports":
            raise TraceError(f"{path}:1: no port header")
        ports = []
        for column in header[1:]:
            match = re.fullmatch(r"(\w+):(\d+)", column)
            if not match:
                raise TraceError(f"{path}:1: unparsed column '{column}'")
            ports.append((match.group(1), int(match.group(2))))
        row_pattern = re.compile(r"(\d+)" + "".join(f" [01xz]{{{width}}}" for _, width in ports) + r"\n?")
        rows = []
        ended = None
        for number, line in enumerate(trace, start=2):
            if ended is not None:
                raise TraceError(f"{path}:{number}: line after the end line")
            match = row_pattern.fullmatch(line)
            if match and match.group(1) == str(len(rows) + 1):
                rows.append(line.rstrip("\n"))
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
                ended = int(fields[1])
                continue
            raise TraceError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if ended is None:
        raise TraceError(f"{path}: no end line, so the run stopped before its end")
    if ended != len(rows):
        raise TraceError(f"{path}: end line counts {ended} edges, the trace has {len(rows)}")
    return ports, rows


def run_failure(path):
    path = Path(path)
    if not path.is_file():
        raise TraceError(f"{path}: no run log")
    lines = path.read_text(errors="replace").splitlines()
    if "- exit status 0" not in lines:
        return "the simulator did not exit with status 0"
    verdict = [line for line in lines if not line.startswith("- ")]
    if not verdict or verdict[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        return "the run did not end with BENCH PASS"
    return None


def parse_allowance(text):
    match = re.fullmatch(r"(\w+):(\w+)=([01]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not PORT:VALID=VALUE")
    return match.groups()


def compare_run(run, reference_dir, candidate_dir, outputs, allowances):
    reference_failure = run_failure(Path(reference_dir) / f"{run}.log")
    if reference_failure:
        raise TraceError(f"{Path(reference_dir) / run}.log: {reference_failure}, so the reference is not usable")
    candidate_failure = run_failure(Path(candidate_dir) / f"{run}.log")
    reference_ports, reference = read_trace(Path(reference_dir) / f"{run}.trace")
    candidate_ports, candidate = read_trace(Path(candidate_dir) / f"{run}.trace")

    # check the columns against the RTL
    for label, ports in (("reference", reference_ports), ("candidate", candidate_ports)):
        traced = dict(ports)
        if traced != outputs or len(ports) != len(outputs):
            missing = [f"{name}:{width}" for name, width in outputs.items() if traced.get(name) != width]
            extra = [f"{name}:{width}" for name, width in ports if outputs.get(name) != width]
            raise TraceError(f"{run}: {label} trace lacks RTL outputs {missing} and has columns {extra} "
                             f"that the RTL does not have")
    if reference_ports != candidate_ports:
        raise TraceError(f"{run}: the traces order their columns differently")
    if not reference or not candidate:
        raise TraceError(f"{run}: no edge traced")

    names = [name for name, _ in reference_ports]
    column = {name: index + 1 for index, name in enumerate(names)}
    for port, condition, _ in allowances:
        if port not in column or condition not in column:
            raise TraceError(f"allowance {port}:{condition} names a port that is not traced")

    # compare edge by edge, and port by port where the lines differ
    differences = {name: [] for name in names}
    allowed = {(port, condition, value): 0 for port, condition, value in allowances}
    for reference_line, candidate_line in zip(reference, candidate):
        if reference_line == candidate_line:
            continue
        expected = reference_line.split()
        actual = candidate_line.split()
        for name in names:
            index = column[name]
            if expected[index] == actual[index]:
                continue
            rule = next((rule for rule in allowed if rule[0] == name
                         and expected[column[rule[1]]] == rule[2] and actual[column[rule[1]]] == rule[2]), None)
            if rule:
                allowed[rule] += 1
            else:
                differences[name].append((int(expected[0]), expected[index], actual[index]))

    different_edges = len({edge for found in differences.values() for edge, _, _ in found})
    total = sum(len(found) for found in differences.values())
    compared = min(len(reference), len(candidate))
    print(f"{run:<20} {compared:>7} edges  {len(names)} ports  {total} differences in {different_edges} edges")
    if candidate_failure:
        print(f"{'':<20} candidate run failed, {candidate_failure}")
    if len(reference) != len(candidate):
        print(f"{'':<20} the reference ends after {len(reference)} edges, the candidate after {len(candidate)}")
    for (port, condition, value), count in allowed.items():
        print(f"{'':<20} {port} allowed to differ while {condition} = {value}: {count} edges")
    for name, found in differences.items():
        if not found:
            continue
        print(f"{'':<20} {name}: {len(found)} edges, first at edge {found[0][0]}, last at edge {found[-1][0]}")
        for edge, expected, actual in found[:LINE_LIMIT]:
            print(f"{'':<22} edge {edge}: reference {expected}, candidate {actual}")
    return total or candidate_failure or len(reference) != len(candidate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="folder of the reference traces and run logs")
    parser.add_argument("candidate", help="folder of the candidate traces and run logs")
    parser.add_argument("runs", nargs="+", help="run names, each with RUN.trace and RUN.log in both folders")
    parser.add_argument("--rtl", required=True, help="RTL file that declares the top module")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--allow", type=parse_allowance, action="append", default=[],
                        help="PORT:VALID=VALUE, a port that may differ while VALID is VALUE in both traces")
    arguments = parser.parse_args()

    broken = 0
    different = 0
    try:
        outputs = rtl_outputs(arguments.rtl, arguments.top)
    except (OSError, TraceError) as error:
        print(f"compare: FAIL, {error}")
        return BROKEN
    print(f"compare: {len(outputs)} outputs of {arguments.top}, {len(arguments.runs)} runs")
    for run in arguments.runs:
        try:
            if compare_run(run, arguments.reference, arguments.candidate, outputs, arguments.allow):
                different += 1
        except (OSError, TraceError) as error:
            print(f"{run:<20} FAIL, {error}")
            broken += 1

    if broken:
        print(f"compare: FAIL, {broken} runs could not be compared, {different} runs differ")
        return BROKEN
    if different:
        print(f"compare: FAIL, {different} of {len(arguments.runs)} runs differ")
        return DIFFERENT
    print(f"compare: PASS, {len(arguments.runs)} runs equal at every output in every edge")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
