"""Writes the bench's run-time copy of the kit's clock gate model (tb/bench.mk)."""
import re
import sys

# kit_icg.py KIT_SEQ_MODEL.v OUT.v: ICGx1_ASAP7_75t_R and its latch primitive from the kit's RVT
# models, named ICGx1_ASAP7_75t_L (the cell that eis_clk_gate instantiates; the flavours behave
# alike), without timing checks, its inputs' delayed copies driven directly.
src = open(sys.argv[1]).read()
prim = re.search(r"primitive altos_latch\b.*?endprimitive", src, re.S).group(0)
mod = re.search(r"module ICGx1_ASAP7_75t_R\b.*?endmodule", src, re.S).group(0)
mod = re.sub(r"\n\s*specify.*?endspecify", "", mod, flags=re.S)
mod = mod.replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_L")
mod = mod.replace("wire delayed_ENA, delayed_SE, delayed_CLK;",
                  "wire delayed_ENA, delayed_SE, delayed_CLK;\n"
                  "\tassign delayed_ENA = ENA;\n\tassign delayed_SE = SE;\n\tassign delayed_CLK = CLK;")
assert "assign delayed_CLK" in mod
with open(sys.argv[2], "w") as out:
    out.write("// Copied at build time from the kit's model by tb/kit_icg.py; not part of the repository.\n")
    out.write("`timescale 1ns/10ps\n" + prim + "\n" + mod + "\n")
