#!/usr/bin/env python3
"""usage: gates_est_miter.py NAME OUT.sv INVARIANT.vh OLD NEW"""
import json
import re
import sys

ALLOWED_EXTRA = {"scan_en"}


def top(path):
    mods = json.load(open(path))["modules"]
    if len(mods) != 1:
        sys.exit(f"gates_est_miter: {path}: not one module")
    return list(mods.items())[0]


def load(stem):
    path = stem + ".json"
    name, mod = top(path)
    unit_name, unit_mod = top(stem + ".unit.json")
    if unit_name != name:
        sys.exit(f"gates_est_miter: {stem}.unit.json: module {unit_name}, not {name}")
    ports = {p: (d["direction"], len(d["bits"])) for p, d in mod["ports"].items()}
    unit = {p: ports.get(p) for p in unit_mod["ports"]}
    if None in unit.values():
        sys.exit(f"gates_est_miter: {path}: a port of the unit is missing after the eversion")
    regs = {p[:-2]: v[1] for p, v in ports.items() if p.endswith(".q")}
    bits = {p: d["bits"] for p, d in mod["ports"].items()}
    for r in regs:
        if ports.get(r + ".d", ("", 0))[0] != "output":
            sys.exit(f"gates_est_miter: {path}: register {r} has no next value port")
        if r + ".c" in bits and bits[r + ".c"] != bits["clk"]:
            sys.exit(f"gates_est_miter: {path}: register {r} is not clocked by clk")
    return name, unit, regs, ports


def flat(name):
    return name.replace(".", "_").replace("[", "_").replace("]", "")


def esc(port):
    return port if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", port) else "\\" + port + " "


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    name, out, inv, old_stem, new_stem = sys.argv[1:]
    old_top, old_unit, old_regs, old_ports = load(old_stem)
    new_top, new_unit, new_regs, new_ports = load(new_stem)
    # Ports of both copies
    # scan_en is allowed on the new side only, because its gates are written as enables.
    extra = sorted(p for p in new_unit if p not in old_unit)
    if any(p not in ALLOWED_EXTRA or new_unit[p][0] != "input" for p in extra) or \
            any(new_unit.get(p) != v for p, v in old_unit.items()):
        diff = sorted(set(old_unit.items()) ^ set(new_unit.items()))
        sys.exit(f"gates_est_miter: the unit's ports differ between the copies: {diff}")
    if old_regs != new_regs:
        only_old = sorted(r for r in old_regs if new_regs.get(r) != old_regs[r])
        only_new = sorted(r for r in new_regs if old_regs.get(r) != new_regs[r])
        sys.exit(f"gates_est_miter: the registers differ: release 1.1's {only_old}, rtl/'s {only_new}")
    inputs = [p for p, (d, w) in new_unit.items() if d == "input"]
    outputs = [p for p, (d, w) in old_unit.items() if d == "output"]
    regs = sorted(old_regs)
    names = inputs + [f"q_{flat(r)}" for r in regs] + [f"do_{flat(r)}" for r in regs] + \
        [f"dn_{flat(r)}" for r in regs] + [f"o_old_{p}" for p in outputs] + [f"o_new_{p}" for p in outputs]
    if len(set(names)) != len(names):
        sys.exit("gates_est_miter: two names clash in the miter")

    lines = [f"// Register-matched miter of {old_top} (release 1.1) and {new_top} (rtl/), written by",
             "// tests/proofs/gates_est_miter.py; each copy everted into its next-state and output function.",
             f"module {name} ("]
    decl = [f"    input wire [{new_unit[p][1] - 1}:0] {p}" for p in inputs]
    decl += [f"    input wire [{old_regs[r] - 1}:0] q_{flat(r)}" for r in regs]
    lines.append(",\n".join(decl))
    lines.append(");")
    lines.append("")
    for tag in ("old", "new"):
        for p in outputs:
            lines.append(f"    wire [{old_unit[p][1] - 1}:0] o_{tag}_{p};")
        for r in regs:
            lines.append(f"    wire [{old_regs[r] - 1}:0] d{tag[0]}_{flat(r)};")
    lines.append("")
    for tag, top in (("old", old_top), ("new", new_top)):
        conns = [f"        .{p} ({p})" for p in inputs if tag == "new" or p in old_unit]
        conns += [f"        .{p} (o_{tag}_{p})" for p in outputs]
        conns += [f"        .{esc(r + '.q')}(q_{flat(r)})" for r in regs]
        conns += [f"        .{esc(r + '.d')}(d{tag[0]}_{flat(r)})" for r in regs]
        lines.append(f"    {top} u_{tag} (")
        lines.append(",\n".join(conns))
        lines.append("    );")
        lines.append("")
    lines.append(f"`include \"{inv}\"")
    lines.append("")
    lines.append("    always @(*) begin")
    lines.append("        if (`GATES_EST_INV(q_)) begin")
    for p in outputs:
        lines.append(f"            assert (o_old_{p} == o_new_{p});")
    for r in regs:
        lines.append(f"            assert (do_{flat(r)} == dn_{flat(r)});")
    lines.append("            assert (`GATES_EST_INV(do_));")
    lines.append("        end")
    lines.append("        if (rst) begin")
    for r in regs:
        lines.append(f"            assert (do_{flat(r)} == dn_{flat(r)});")
    lines.append("            assert (`GATES_EST_INV(do_));")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    bits = sum(old_regs.values())
    print(f"gates_est_miter: {out}: {len(outputs)} outputs, {len(regs)} registers ({bits} bits) matched by name")


if __name__ == "__main__":
    main()
