#!/usr/bin/env python3
"""Performance harness mutants"""

import argparse
import pathlib
import shutil
import sys

# name: (file, text, replacement, message the harness must print)
MUTANTS = {
    "tag": ("tsu_result_fifo.sv", "res_tag <= head[15:0];", "res_tag <= head[15:0] ^ 16'd1;",
            "ERROR result 0 has tag 1, expected 0"),
    "lost": ("tsu_result_fifo.sv", "res_valid <= next_valid;",
             "res_valid <= next_valid & (head[15:0] != 16'd4095);", "ERROR results is 4095, expected 4096"),
    "misses": ("tsu_fill.sv", "count_miss <= request_done;", "count_miss <= 1'b0;",
               "ERROR COUNT_MISSES is 0, expected"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--expect", action="store_true", help="print the message the harness must give")
    parser.add_argument("--files", help="file list of the RTL to copy")
    parser.add_argument("--into", help="folder for the mutated RTL and its file list")
    arguments = parser.parse_args()

    file_name, text, replacement, message = MUTANTS[arguments.name]
    if arguments.expect:
        print(message)
        return
    if not arguments.files or not arguments.into:
        sys.exit("perf mutate: --files and --into are needed")

    # copy the RTL and change exactly one line
    into = pathlib.Path(arguments.into).resolve()
    (into / "rtl").mkdir(parents=True, exist_ok=True)
    sources = [pathlib.Path(line.strip()) for line in open(arguments.files) if line.strip()]
    copies = []
    for source in sources:
        copy = into / "rtl" / source.name
        shutil.copyfile(source, copy)
        copies.append(copy)
    target = into / "rtl" / file_name
    content = target.read_text()
    if content.count(text) != 1:
        sys.exit(f"perf mutate: FAIL {file_name} holds '{text}' {content.count(text)} times, not once")
    target.write_text(content.replace(text, replacement))
    (into / "files.f").write_text("".join(f"{copy}\n" for copy in copies))
    print(f"perf mutate: {arguments.name}: {file_name}: {replacement}")


if __name__ == "__main__":
    main()
