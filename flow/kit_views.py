#!/usr/bin/env python3
# ---------------------------------------------------------------
# kit_views.py  run-time SRAM Liberty and LEF copies
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LIBERTY_SUFFIX = "_TT_1p8V_25C.lib"
LIMITED_BUSES = 3  # addr0, wmask0 and addr1
ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def strip_pin_slew_limit(text, expected):
    # The kit limits address and mask pins to 0.04 ns, which no standard
    # cell meets at the slow corner; the SDC sets the limit instead.
    pattern = re.compile(r"^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n", re.MULTILINE)
    stripped, count = pattern.subn("", text)
    if count != expected:
        raise ValueError(f"found {count} pin slew limits of 0.04 ns, expected {expected}")
    return stripped


def add_gate_area(text):
    # Each input pin gets a gate area, so that the router's antenna repair
    # sees the nets that end on the macro.
    result = []
    inputs = 0
    for line in text.splitlines(keepends=True):
        if "ANTENNAGATEAREA" in line:
            raise ValueError("the LEF already has antenna values")
        result.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            result.append(ANTENNA_LINE)
            inputs += 1
    if inputs == 0:
        raise ValueError("no input pin found")
    return "".join(result), inputs


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM views.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    source = Path(args.kit) / "libs.ref" / "sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in MACROS:
        liberty = (source / "lib" / (name + LIBERTY_SUFFIX)).read_text()
        try:
            liberty = strip_pin_slew_limit(liberty, LIMITED_BUSES)
            lef, inputs = add_gate_area((source / "lef" / (name + ".lef")).read_text())
        except ValueError as error:
            sys.exit(f"kit_views: {name}: {error}")

        (out / (name + LIBERTY_SUFFIX)).write_text(liberty)
        (out / (name + ".lef")).write_text(lef)
        print(f"{name}: {LIMITED_BUSES} slew limits removed, {inputs} input pins with gate area")


if __name__ == "__main__":
    main()
