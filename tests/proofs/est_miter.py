"""usage: est_miter.py NAME OUT.sv INVARIANT.vh R10 CUR [--except WIRE ...] [--cut WIRE ...] [--operands WIRE ...]"""
import json
import re
import sys


def top(path):
    mods = json.load(open(path))["modules"]
    if len(mods) != 1:
        sys.exit(f"est_miter: {path}: not one module")
    return list(mods.items())[0]


def load(stem):
    path = stem + ".json"
    name, mod = top(path)
    unit_name, unit_mod = top(stem + ".unit.json")
    if unit_name != name:
        sys.exit(f"est_miter: {stem}.unit.json: module {unit_name}, not {name}")
    unit = list(unit_mod["ports"])
    ports = {p: (d["direction"], len(d["bits"])) for p, d in mod["ports"].items()}
    for p in unit:
        if p not in ports:
            sys.exit(f"est_miter: {path}: unit port {p} not found")
    return name, unit, ports


def local(prefix, wire):
    return prefix + "_" + wire.replace(".", "_").replace("[", "_").replace("]", "")


def escaped(wire):
    return wire if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", wire) else "\\" + wire + " "


def main():
    args = sys.argv[1:]
    if len(args) < 5:
        sys.exit(__doc__)
    name, out, inv, r10_stem, cur_stem = args[:5]
    excepts, cuts, operands, mode = [], [], [], None
    for a in args[5:]:
        if a in ("--except", "--cut", "--operands"):
            mode = a
        elif mode == "--except":
            excepts.append(a)
        elif mode == "--cut":
            cuts.append(a)
        elif mode == "--operands":
            operands.append(a)
        else:
            sys.exit(__doc__)
    r10_top, r10_unit, r10_ports = load(r10_stem)
    cur_top, cur_unit, cur_ports = load(cur_stem)
    if [(p, r10_ports[p]) for p in r10_unit] != [(p, cur_ports[p]) for p in cur_unit]:
        sys.exit("est_miter: the unit's ports differ between the copies")
    inputs = [p for p in r10_unit if r10_ports[p][0] == "input"]
    outputs = [p for p in r10_unit if r10_ports[p][0] == "output"]
    r10_exp = [p for p in r10_ports if p not in r10_unit]
    cur_exp = [p for p in cur_ports if p not in cur_unit and p not in cuts and not (p.endswith(".i") and p[:-2] in cuts)]
    for w in excepts:
        if w not in r10_exp and w not in cur_exp:
            sys.exit(f"est_miter: --except {w}: no such exposed wire")
    # A cut is sound only when its operands are asserted equal, so every --operands wire is checked.
    for w in cuts:
        if w not in r10_exp or w + ".i" not in cur_ports or cur_ports[w + ".i"][0] != "input":
            sys.exit(f"est_miter: --cut {w}: not exposed in release 1.0's copy or not cut in the current one")
    for p in r10_exp:
        if p in cur_exp and r10_ports[p][1] != cur_ports[p][1] and p not in excepts:
            sys.exit(f"est_miter: {p} is {r10_ports[p][1]} bits wide in release 1.0's copy and "
                     f"{cur_ports[p][1]} in the current one; give it with --except")
    both = [p for p in r10_exp if p in cur_exp and p not in excepts]
    for w in operands:
        if w not in both and w not in inputs:
            sys.exit(f"est_miter: --operands {w}: neither an input of the unit nor a wire asserted equal")
    names = [local("r10", p) for p in r10_unit + r10_exp] + [local("cur", p) for p in cur_unit + cur_exp]
    if len(set(names)) != len(names):
        sys.exit("est_miter: two wires have the same name in the miter")

    lines = [f"// Miter of {r10_top} (release 1.0) and {cur_top} (current), written by est_miter.py.",
             f"module {name} ("]
    lines.append(",\n".join(f"    input wire [{r10_ports[p][1] - 1}:0] {p}" for p in inputs))
    lines.append(");")
    lines.append("")
    for prefix, ports, exp in (("r10", r10_ports, r10_exp), ("cur", cur_ports, cur_exp)):
        for p in outputs + exp:
            lines.append(f"    wire [{ports[p][1] - 1}:0] {local(prefix, p)};")
    lines.append("")
    for prefix, top, exp in (("r10", r10_top, r10_exp), ("cur", cur_top, cur_exp)):
        conns = [f"        .{p} ({p})" for p in inputs]
        conns += [f"        .{escaped(p)}({local(prefix, p)})" for p in outputs + exp]
        if prefix == "cur":
            conns += [f"        .{escaped(w + '.i')}({local('r10', w)})" for w in cuts]
        lines.append(f"    {top} u_{prefix} (")
        lines.append(",\n".join(conns))
        lines.append("    );")
        lines.append("")
    lines.append("    // the claim: equal outputs; and the registers (and named wires) that both copies have")
    lines.append("    always @(*) begin")
    for p in outputs:
        lines.append(f"        assert ({local('r10', p)} == {local('cur', p)});")
    for p in both:
        lines.append(f"        assert ({local('r10', p)} == {local('cur', p)});")
    lines.append("    end")
    lines.append("")
    lines.append(f"`include \"{inv}\"")
    lines.append("")
    lines.append("endmodule")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    only = [p for p in r10_exp if p not in cur_exp] + [p for p in cur_exp if p not in r10_exp]
    print(f"est_miter: {out}: {len(outputs)} outputs compared, {len(both)} wires asserted equal, "
          f"{len(excepts)} left to the invariant ({' '.join(excepts)}), {len(only)} in one copy only, "
          f"{len(cuts)} cut ({' '.join(cuts)})")


if __name__ == "__main__":
    main()
