#!/usr/bin/env python3
"""Write the miter of a clock-gate proof of the control and front units (release 1.2 against 1.1).

Usage: gates_regs_miter.py NAME OUT.sv NEW OLD [--free REG[:VALID] ...] [--qualify OUT:VALID[:READY] ...]
       [--clock CLK]

Used by tests/proofs/gates_regs.mk, gates_frame.mk, gates_axi.mk and gates_blkx.mk. NEW.json and
OLD.json are Yosys netlists (write_json) of one unit, rtl/'s copy (module NAME_new, its clock
gates written as enables by gates_as_enables.py) and release 1.1's (module NAME_old), each
flattened into one module with every register made an output port by 'expose -dff';
NEW.unit.json and OLD.unit.json are the same before 'expose', whose ports are the unit's own.
The ports must be the same in both, but for inputs that only rtl/'s copy has (scan_en, which the
copy no longer reads once its gates are enables): the miter feeds them to that copy alone.

The miter NAME has the unit's inputs as its inputs, feeds both copies with them, and asserts in
every cycle:

- every output of the unit equal in both copies, but an output OUT given with --qualify OUT:VALID
  only in the cycles where the output VALID (of the unit, compared in every cycle) is high: the
  data ports that the interface leaves free while their valid is low; with OUT:VALID:READY also
  in the cycle after a hand-shake (VALID and the input READY high), for data that the interface
  holds for one cycle after it (a register of the miter, clocked by the input CLK of --clock,
  holds the hand-shake);
- every register equal in both copies, but those given with --free (the data registers of a
  free-running pipeline behind a step-2 gate, which hold old data while the gate is closed); one
  given as REG:VALID is asserted equal in the cycles where the register VALID (equal in both) is
  high: the part of the invariant that says that the data held under a valid bit are the same.

For a step-1 proof (no --free, no --qualify) this is the register-matched proof: both copies
must have the same registers with the same widths, or the script fails. Exits 1 when a JSON does
not hold one module, the unit's ports differ, a register is in one copy only or has two widths,
or a name given is not found.

The output is a generated file: the proof targets write it again in the build folder and fail
when it differs from the committed tests/proofs/NAME.sv.
"""
import json
import re
import sys


def top(path):
    mods = json.load(open(path))["modules"]
    if len(mods) != 1:
        sys.exit(f"gates_miter: {path}: not one module")
    return list(mods.items())[0]


def load(stem):
    name, mod = top(stem + ".json")
    unit_name, unit_mod = top(stem + ".unit.json")
    if unit_name != name:
        sys.exit(f"gates_miter: {stem}.unit.json: module {unit_name}, not {name}")
    ports = {p: (d["direction"], len(d["bits"])) for p, d in mod["ports"].items()}
    unit = list(unit_mod["ports"])
    for p in unit:
        if p not in ports:
            sys.exit(f"gates_miter: {stem}.json: unit port {p} not found")
    regs = [p for p in ports if p not in unit]
    return name, unit, ports, regs


def local(prefix, wire):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", wire)


def escaped(wire):
    return wire if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", wire) else "\\" + wire + " "


def main():
    args = sys.argv[1:]
    if len(args) < 4:
        sys.exit(__doc__)
    name, out, new_stem, old_stem = args[:4]
    free, qualify, held, clock, mode = [], {}, {}, None, None
    for a in args[4:]:
        if a in ("--free", "--qualify", "--clock"):
            mode = a
        elif mode == "--free" and len(a.split(":")) <= 2:
            free.append(a)
        elif mode == "--qualify" and 2 <= len(a.split(":")) <= 3:
            f = a.split(":")
            qualify[f[0]] = f[1]
            if len(f) == 3:
                held[f[0]] = f[2]
        elif mode == "--clock" and clock is None:
            clock = a
        else:
            sys.exit(__doc__)
    new_top, new_unit, new_ports, new_regs = load(new_stem)
    old_top, old_unit, old_ports, old_regs = load(old_stem)
    # an input that only rtl/'s copy has (scan_en, the gates' test enable, which the copy no longer
    # reads) is an input of the miter that feeds that copy alone
    added = [p for p in new_unit if p not in old_unit and new_ports[p][0] == "input"]
    if [(p, new_ports[p]) for p in new_unit if p not in added] != [(p, old_ports[p]) for p in old_unit]:
        sys.exit("gates_miter: the unit's ports differ between the copies (but inputs added in rtl/'s)")
    inputs = [p for p in new_unit if new_ports[p][0] == "input"]
    outputs = [p for p in new_unit if new_ports[p][0] == "output"]
    for r in sorted(set(new_regs) ^ set(old_regs)):
        sys.exit(f"gates_miter: register {r} is in one copy only")
    for r in new_regs:
        if new_ports[r][1] != old_ports[r][1]:
            sys.exit(f"gates_miter: register {r} has two widths")
    under = dict(f.split(":") for f in free if ":" in f)
    free = [f.split(":")[0] for f in free]
    for r in free:
        if r not in new_regs:
            sys.exit(f"gates_miter: --free {r}: no such register")
    for r, v in under.items():
        if v not in new_regs or v in free:
            sys.exit(f"gates_miter: --free {r}:{v}: {v} is not a register asserted equal")
    for o, v in qualify.items():
        if o not in outputs or v not in outputs or v in qualify:
            sys.exit(f"gates_miter: --qualify {o}:{v}: not two outputs, or the valid is qualified itself")
    for o, r in held.items():
        if r not in inputs or clock not in inputs:
            sys.exit(f"gates_miter: --qualify {o}:{qualify[o]}:{r}: {r} or the --clock is not an input")
    pairs = sorted(set((qualify[o], r) for o, r in held.items()))
    names = [local("new", p) for p in outputs + new_regs] + [local("old", p) for p in outputs + old_regs]
    if len(set(names)) != len(names):
        sys.exit("gates_miter: two wires have the same name in the miter")

    lines = [f"// Generated by tests/proofs/gates_regs_miter.py (make {name.replace('_equiv', '').replace('_', '-')}-proof"
             " writes it again and compares); do not edit.",
             f"// Miter of {new_top} (rtl/, clock gates as enables) and {old_top} (release 1.1).",
             f"module {name} ("]
    lines.append(",\n".join(f"    input wire [{new_ports[p][1] - 1}:0] {p}" for p in inputs))
    lines.append(");")
    lines.append("")
    for prefix, ports in (("new", new_ports), ("old", old_ports)):
        for p in outputs + new_regs:
            lines.append(f"    wire [{ports[p][1] - 1}:0] {local(prefix, p)};")
    lines.append("")
    for prefix, top_name in (("new", new_top), ("old", old_top)):
        conns = [f"        .{p} ({p})" for p in inputs if prefix == "new" or p not in added]
        conns += [f"        .{escaped(p)}({local(prefix, p)})" for p in outputs + new_regs]
        lines.append(f"    {top_name} u_{prefix} (")
        lines.append(",\n".join(conns))
        lines.append("    );")
        lines.append("")
    for v, r in pairs:
        lines.append(f"    // a hand-shake ({v} and {r}) in the cycle before")
        lines.append(f"    reg {local('shake', v)} = 1'b0;")
        lines.append(f"    always @(posedge {clock}) {local('shake', v)} <= {local('new', v)} & {r};")
        lines.append("")
    lines.append("    always @(*) begin")
    lines.append("        // the claim: the unit's outputs (data outputs under their valid)")
    for p in outputs:
        if p in held:
            lines.append(f"        if ({local('new', qualify[p])} | {local('shake', qualify[p])}) "
                         f"assert ({local('new', p)} == {local('old', p)});")
        elif p in qualify:
            lines.append(f"        if ({local('new', qualify[p])}) assert ({local('new', p)} == {local('old', p)});")
        else:
            lines.append(f"        assert ({local('new', p)} == {local('old', p)});")
    lines.append("        // the registers that both copies load alike")
    for r in new_regs:
        if r not in free:
            lines.append(f"        assert ({local('new', r)} == {local('old', r)});")
    for r in free:
        if r in under:
            lines.append(f"        if ({local('new', under[r])}) assert ({local('new', r)} == {local('old', r)});")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"gates_miter: {out}: {len(outputs)} outputs compared ({len(qualify)} under their valid, "
          f"{len(held)} of them also in the cycle after a hand-shake), "
          f"{len(added)} inputs of rtl/'s copy only ({' '.join(added)}), "
          f"{len(new_regs) - len(free)} registers asserted equal, {len(free)} free ({' '.join(free)}), "
          f"{len(under)} of them equal under a valid")


if __name__ == "__main__":
    main()
