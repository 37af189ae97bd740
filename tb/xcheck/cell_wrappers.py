#!/usr/bin/env python3
# ============================================================================
# cell_wrappers.py: LVT and SLVT cells as wrappers of RVT models
# ============================================================================
# Usage: cell_wrappers.py STDCELL_FOLDER OUTPUT_FILE
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

module = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.M | re.S)
declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

# The kit models only the RVT cells, and the other threshold flavours have
# the same logic
wrappers = []
for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
    for name, port_text, body in module.findall(path.read_text()):
        ports = ", ".join(port.strip() for port in port_text.split(",") if port.strip())
        directions = "".join(f"    {kind} {names.strip()};\n" for kind, names in declaration.findall(body))
        for flavour in ("L", "SL"):
            wrappers.append(f"module {name}_ASAP7_75t_{flavour} ({ports});\n"
                            f"{directions}"
                            f"    {name}_ASAP7_75t_R model ({ports});\n"
                            f"endmodule\n")

if not wrappers:
    sys.exit(f"no cell models found in {folder}")
target.write_text("\n".join(wrappers))
