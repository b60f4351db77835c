"""Write the miter of a proof of tests/proofs/: two flattened copies of one unit, compared.

Usage: est_miter.py NAME OUT.sv INVARIANT.vh R10 CUR [--except WIRE ...] [--cut WIRE ...]
       [--operands WIRE ...]

R10.json and CUR.json are Yosys netlists (write_json) of the two copies, release 1.0's and the
current one, each flattened into one module with its registers (and the wires that the proof
names) made output ports by 'expose'; R10.unit.json and CUR.unit.json are the same before
'expose', whose ports are the unit's own. The miter NAME has the unit's
inputs as its inputs, feeds both copies with them, and asserts in every cycle:

- every output of the unit equal in both copies (the claim);
- every other exposed wire that both copies have equal (the part of the invariant that says
  'most registers are equal'), but the wires given with --except (a wire of both copies with
  two widths must be one of them);
- the lines of INVARIANT.vh, included as they are (the rest of the invariant: relations of the
  wires that only one copy has, and of those given with --except).

A wire W given with --cut was cut in the current copy by 'expose -cut' (its driver on the output
W, its loads on the input W.i): the miter feeds W.i with release 1.0's W and leaves W open, so that an operator
that both copies hold is computed once. This is sound only when its operands are among the
wires asserted equal: each wire given with --operands must be an input of the unit or a wire
asserted equal, or the script fails.

In the miter, a wire of a copy is named r10_ or cur_ and the wire's name with '.' and '['
made '_' and ']' left out (u_seq.pc is r10_u_seq_pc and cur_u_seq_pc). Exits 1 when a JSON
does not hold its module, the unit's ports differ, a name given is not found, a wire has two
widths and is not given with --except, an operand is not asserted equal, or two names clash.
"""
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
