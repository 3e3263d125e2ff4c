#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = "designs/tdc_readout_power.json"
RTL = "build/power/src/rtl"
STUB = "build/tdc_readout_power/stubs/macropixel_slice.sv"


# The top's synthesis sources, relative to the project, in the order that flow/top/floorplan.py gives the frozen
# top. That script reads only rtl/ and the frozen design file, so the lower-power copy is listed here.
def main():
    # The slice is a black box, read as a copy of its port list, because yosys-slang turns the genvars of a
    # black-boxed body into parameters that the instances then lack
    slice_rtl = f"{RTL}/macropixel_slice.sv"
    if not (ROOT / slice_rtl).exists():
        sys.exit(f"sources: missing {slice_rtl}, run make power-sources first")
    header = re.search(r"^.*?\bmodule\s+macropixel_slice\b.*?\)\s*;", (ROOT / slice_rtl).read_text(), re.S)
    if not header:
        sys.exit(f"sources: no port list in {slice_rtl}")
    stub = ROOT / STUB
    stub.parent.mkdir(parents=True, exist_ok=True)
    text = header.group(0) + "\n\nendmodule\n"
    if not stub.exists() or stub.read_text() != text:
        stub.write_text(text)

    listed = json.loads((ROOT / DESIGN).read_text())["files"]
    outside = [name for name in listed if not name.startswith(f"{RTL}/")]
    if outside:
        sys.exit(f"sources: {DESIGN} lists files outside {RTL}: {' '.join(outside)}")
    missing = [name for name in listed if not (ROOT / name).exists()]
    if missing:
        sys.exit(f"sources: missing {' '.join(missing)}")
    others = [f"{RTL}/{path.name}" for path in sorted((ROOT / RTL).glob("*.sv"))
              if f"{RTL}/{path.name}" not in listed and not path.name.startswith("slice_")]
    files = listed[:1] + others + listed[1:]
    print(" ".join(STUB if name == slice_rtl else name for name in files))


if __name__ == "__main__":
    main()
