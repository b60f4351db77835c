"""LVT and SLVT cell models"""
import re
import sys

FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
         "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
MACROS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"}

kit, netlist, out_path = sys.argv[1:4]
# The kit models only the RVT cells, so each module is copied as _L and _SL. The flavours behave
# alike, and the simulator leaves the specify blocks out.
prims = {}
mods = {}
for name in FILES:
    text = open(f"{kit}/{name}").read()
    for m in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        prims.setdefault(m.group(1), m.group(0))
    for m in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        mods.setdefault(m.group(1), m.group(0))
if not mods or not prims:
    sys.exit(f"kit_cells: no cell models read from {kit}")

# Model for every cell
used = set()
inst = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
for m in inst.finditer(open(netlist).read()):
    if m.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
        used.add(m.group(1))
if not used:
    sys.exit(f"kit_cells: no cell instance found in {netlist}")
cell = re.compile(r"(\w+)_ASAP7_75t_(L|SL)")
missing = sorted(c for c in used - MACROS if not (cell.fullmatch(c) and cell.fullmatch(c).group(1) in mods))
if missing:
    sys.exit(f"kit_cells: no model for {len(missing)} cells of the netlist: {' '.join(missing[:10])}")

with open(out_path, "w") as out:
    out.write("// Copied at build time from the kit's models by tests/fourstate/kit_cells.py; not part of the repository.\n")
    out.write("`timescale 1ns/10ps\n")
    for text in prims.values():
        out.write(text + "\n\n")
    for base, text in sorted(mods.items()):
        for vt in ("L", "SL"):
            out.write("`celldefine\n" + text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{vt}", 1) + "\n`endcelldefine\n\n")
print(f"kit_cells: {len(mods)} cells as _L and _SL, {len(prims)} primitives; the netlist uses {len(used - MACROS)} cell types, all modelled")
