#!/usr/bin/env python3
"""Performance harness mutants"""

import argparse
import pathlib
import sys

# name: (file, text, replacement, message the harness must print), for each model; a mutant with a list of
# texts and replacements changes each of them
SHARED = {
    "tag": ("tsu_result_fifo.sv", "res_tag <= head[15:0];", "res_tag <= head[15:0] ^ 16'd1;",
            "ERROR result 0 has tag 1, expected 0"),
    "lost": ("tsu_result_fifo.sv", "res_valid <= next_valid;",
             "res_valid <= next_valid & (head[15:0] != 16'd4095);", "ERROR results is 4095, expected 4096"),
    "value": ("tsu_result_fifo.sv", "res_rgb <= head[51:16];", "res_rgb <= head[51:16] ^ 36'd1;",
              "ERROR result 0 at pixel (0, 0) is"),
}
MUTANTS = {
    "l4": {
        **SHARED,
        "misses": ("tsu_fill.sv", "count_miss <= request_done;", "count_miss <= 1'b0;",
                   "ERROR COUNT_MISSES is 0, expected"),
    },
    "l4p": {
        **SHARED,
        "misses": ("tsu_fill.sv", "count_miss <= request_done;", "count_miss <= 1'b0;",
                   "ERROR COUNT_MISSES is 0, expected"),
        # The wait bound has an assertion of its own, which goes with it.
        "wait": ("tsu_fill.sv",
                 ["(wait_count == 3'd3);",
                  "  a_wait_bound: assert property (@(posedge clk) disable iff (reset) fill_valid && !fill_ready "
                  "|-> wait_count <= 3'd3);\n"],
                 ["(wait_count == 3'd5);", ""],
                 "ERROR fill_valid high with fill_ready low for 5 cycles"),
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?")
    parser.add_argument("--model", choices=sorted(MUTANTS), default="l4")
    parser.add_argument("--list", action="store_true", help="print the mutants of the model")
    parser.add_argument("--expect", action="store_true", help="print the message the harness must give")
    parser.add_argument("--files", help="file list of the RTL to copy")
    parser.add_argument("--into", help="folder for the mutated RTL and its file list")
    arguments = parser.parse_args()

    mutants = MUTANTS[arguments.model]
    if arguments.list:
        print(" ".join(sorted(mutants)))
        return
    if arguments.name not in mutants:
        sys.exit(f"perf mutate: FAIL no mutant {arguments.name} for {arguments.model}")
    file_name, text, replacement, message = mutants[arguments.name]
    if arguments.expect:
        print(message)
        return
    if not arguments.files or not arguments.into:
        sys.exit("perf mutate: --files and --into are needed")

    # copy the RTL and change exactly one line; options in the list stay as they are
    into = pathlib.Path(arguments.into).resolve()
    (into / "rtl").mkdir(parents=True, exist_ok=True)
    lines = [line.strip() for line in open(arguments.files) if line.strip()]
    listed = []
    for line in lines:
        if line.startswith("+"):
            listed.append(line)
            continue
        source = pathlib.Path(line)
        copy = into / "rtl" / source.name
        if str(copy) in listed:
            sys.exit(f"perf mutate: FAIL two files named {source.name}")
        copy.write_bytes(source.read_bytes())
        listed.append(str(copy))
    target = into / "rtl" / file_name
    if not target.exists():
        sys.exit(f"perf mutate: FAIL {file_name} is not in {arguments.files}")
    content = target.read_text()
    texts = text if isinstance(text, list) else [text]
    replacements = replacement if isinstance(replacement, list) else [replacement]
    for old, new in zip(texts, replacements):
        if content.count(old) != 1:
            sys.exit(f"perf mutate: FAIL {file_name} holds '{old.strip()}' {content.count(old)} times, not once")
        content = content.replace(old, new)
    target.write_text(content)
    (into / "files.f").write_text("".join(f"{line}\n" for line in listed))
    print(f"perf mutate: {arguments.model} {arguments.name}: {file_name}: {' / '.join(replacements)}")


if __name__ == "__main__":
    main()
