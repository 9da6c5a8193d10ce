#!/usr/bin/env python3
"""Write a changed copy of the RTL for the survivor search.

make_copy.py CHANGE OUT_DIR [--plain]

CHANGE names one of the changes below: the five mutant survivors of the
sign-off count, each written here as a source edit from the change that the
mutants report describes, and 'bad', a change that alters the refinement,
which the search must report as a difference. Every module of the copy gets
the prefix mut_ so that the copy and the design can sit in one simulation.
With --plain the modules keep their names and the files theirs, for the
gate bench (tb/gates/run.sh --rtl). Each edit must match its source text
exactly once, or the script stops.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

SOLVER_INSTANCE = (
    "  stage_enable #(\n"
    "    .HOLD(GRAD_LAT + CORR_LAT + SOLVE_LAT + 8)\n"
    "  ) u_solve_enable ("
)
LANE_INSTANCE = (
    "  stage_enable #(\n"
    "    .HOLD(GRAD_LAT + 2)\n"
    "  ) u_lane_enable ("
)

# The two changed stage enables are written from rtl/stage_enable.sv itself.
STAGE_ENABLE = (ROOT / "rtl/stage_enable.sv").read_text()
COUNT_CHOICE = (
    "    end else if (busy) begin\n"
    "      count_q <= COUNT_W'(HOLD);\n"
    "    end else if (count_q != '0) begin\n"
    "      count_q <= count_q - 1'b1;\n"
    "    end\n"
)
ENABLE = "  assign enable = busy | (count_q != '0);\n"


def changed_module(name, old, new):
    """rtl/stage_enable.sv under another name, with one text replaced."""
    if STAGE_ENABLE.count(old) != 1 or STAGE_ENABLE.count("module stage_enable ") != 1:
        sys.exit("make_copy.py: rtl/stage_enable.sv no longer has the text to change")
    return "\n" + STAGE_ENABLE.replace(old, new).replace("module stage_enable ", "module %s " % name)


# next count with bit 0 inverted after the busy choice, before the reset
# choice (survivor 4)
RELOAD_BIT0 = changed_module(
    "stage_enable_reload_bit0", COUNT_CHOICE,
    "    end else begin\n"
    "      count_q <= (busy ? COUNT_W'(HOLD) : (count_q != '0) ? count_q - 1'b1 : count_q) ^ COUNT_W'(1);\n"
    "    end\n")

# enable without its busy term, counting as before (survivor 24)
NO_BUSY = changed_module("stage_enable_no_busy", ENABLE, "  assign enable = (count_q != '0);\n")

# change: list of (file, old text, new text), and extra module text
CHANGES = {
    "2": {
        "about": "reset of u_row_fetch.orig_data_q lost",
        "edits": [("row_fetch.sv",
                   "      orig_row_q      <= '0;\n      orig_data_q     <= 1'b0;\n",
                   "      orig_row_q      <= '0;\n      orig_data_q     <= orig_read;\n")],
        "extra": "",
    },
    "4": {
        "about": "u_solve_enable.count_q: bit 0 of the value after the reload choice inverted",
        "edits": [("bdof_satd.sv", SOLVER_INSTANCE,
                   SOLVER_INSTANCE.replace("stage_enable #(", "stage_enable_reload_bit0 #("))],
        "extra": RELOAD_BIT0,
    },
    "13": {
        "about": "test enable at pin SE of correction lane 5's clock gate inverted",
        "edits": [("bdof_satd.sv",
                   "      .stage_en(correct_en),\n      .scan_en (scan_en),\n",
                   "      .stage_en(correct_en),\n      .scan_en (i == 5 ? !scan_en : scan_en),\n")],
        "extra": "",
    },
    "24": {
        "about": "busy term of u_lane_enable.enable stuck at 0",
        "edits": [("bdof_satd.sv", LANE_INSTANCE,
                   LANE_INSTANCE.replace("stage_enable #(", "stage_enable_no_busy #("))],
        "extra": NO_BUSY,
    },
    "31": {
        "about": "bit 0 of the constant in 'row >= 4'd11' of the odd-bank window inverted",
        "edits": [("correlation_accum.sv",
                   "(row >= 4'd3 && row <= 4'd8) || (row >= 4'd11)",
                   "(row >= 4'd3 && row <= 4'd8) || (row >= 4'd10)")],
        "extra": "",
    },
    "bad": {
        "about": "even-bank window ends at row 3 instead of row 4 (changes the refinement)",
        "edits": [("correlation_accum.sv",
                   "in_even_window = (row <= 4'd4)",
                   "in_even_window = (row <= 4'd3)")],
        "extra": "",
    },
}


def main():
    plain = sys.argv[3:] == ["--plain"]
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in CHANGES or (len(sys.argv) == 4 and not plain):
        sys.exit("usage: make_copy.py {%s} OUT_DIR [--plain]" % ",".join(CHANGES))
    change = CHANGES[sys.argv[1]]
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]] + [ROOT / "rtl/fakeram7_64x256_model.sv"]
    texts = {path.name: path.read_text() for path in files}

    for name, old, new in change["edits"]:
        if name not in texts:
            sys.exit("make_copy.py: no file %s in design.json" % name)
        count = texts[name].count(old)
        if count != 1:
            sys.exit("make_copy.py: the text to change occurs %d times in %s, not once" % (count, name))
        texts[name] = texts[name].replace(old, new)
    texts["changed_modules.sv"] = change["extra"]

    if plain:
        # the changed modules go at the end of the file that uses them
        texts["bdof_satd.sv"] += change["extra"]
        for path in files:
            (out / path.name).write_text(texts[path.name])
        print("copy %s: %s, plain" % (sys.argv[1], change["about"]))
        return

    # modules of the copy, the package aside
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if "bdof_satd" not in modules:
        sys.exit("make_copy.py: no module bdof_satd in the sources")
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(modules, key=len, reverse=True)))

    order = [path.name for path in files if path.name != "bdof_pkg.sv"] + ["changed_modules.sv"]
    listing = []
    for name in order:
        text = pattern.sub(lambda match: "mut_" + match.group(1), texts[name])
        target = out / ("mut_" + name)
        target.write_text(text)
        listing.append(str(target))
    (out / "files.txt").write_text("\n".join(listing) + "\n")
    print("copy %s: %s, %d modules renamed" % (sys.argv[1], change["about"], len(modules)))


if __name__ == "__main__":
    main()
