#!/usr/bin/env python3
"""Write a faulty copy of the RTL in which mbist_done comes from a register without reset."""

import argparse
import re
import sys
from pathlib import Path

TOP = "europa_tag"
CORE = "europa_tag_core"


def header_end(text, start):
    """Index just past the ';' that closes the module header beginning at start."""
    depth = 0
    index = text.index("(", start)
    while index < len(text):
        character = text[index]
        if text.startswith("//", index):
            index = text.index("\n", index)
            continue
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif character == ";" and depth == 0:
            return index + 1
        index += 1
    raise ValueError(f"the header of {TOP} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("rtl", nargs="+", help="the RTL files, in compile order")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    module_start = re.compile(rf"\bmodule\s+{TOP}\b")
    files = []
    header = None
    for path in map(Path, arguments.rtl):
        text = path.read_text()
        match = module_start.search(text)
        if match:
            header = text[match.start():header_end(text, match.end())]
            text = module_start.sub(f"module {CORE}", text)
        copy = out / path.name
        copy.write_text(text)
        files.append(copy)
    if header is None:
        print(f"error: no file defines module {TOP}")
        return 1
    if not re.search(r"\bmbist_done\b", header):
        print(f"error: the header of {TOP} has no port mbist_done")
        return 1

    parameters = re.findall(r"\bparameter\s+(?:\w+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", header)
    overrides = ""
    if parameters:
        overrides = " #(" + ", ".join(f".{name}({name})" for name in parameters) + ")"

    wrapper = f"""// Faulty copy for the four-state check: mbist_done leaves through a sticky register
// that is never reset, so it stays unknown from power-on
{header}

  logic core_mbist_done;
  logic held_mbist_done;

  {CORE}{overrides} u_core (
    .*,
    .mbist_done (core_mbist_done)
  );

  always_ff @(posedge clk) begin
    held_mbist_done <= held_mbist_done | core_mbist_done;
  end

  assign mbist_done = held_mbist_done;

endmodule
"""
    wrapper_file = out / f"{TOP}_unreset.sv"
    wrapper_file.write_text(wrapper)
    files.append(wrapper_file)
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"faulty copy of {len(files) - 1} files in {out}, mbist_done without reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
