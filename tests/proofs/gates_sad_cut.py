#!/usr/bin/env python3
"""usage: gates_sad_cut.py IN.v OUT.v MODULE [--cut INST=CHILD.v ...] [--cut-gen LABEL=WIRE,...] [--state NAME ...]"""
import re
import sys


def fail(text):
    print("gates_sad_cut: " + text)
    sys.exit(1)


def module_text(text, name):
    m = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(name), text, re.M | re.S)
    if not m:
        fail("no module %s" % name)
    return m.group(0)


def width_of(rng):
    if not rng:
        return "1"
    hi, lo = rng.strip()[1:-1].split(":")
    return "((%s)-(%s)+1)" % (hi.strip(), lo.strip())


def declared(mod, name):
    pat = re.compile(r"^\s*(?:input|output)?\s*(?:wire|reg)\s*(\[[^\]]*\])?\s*%s\s*[;,=]" % re.escape(name), re.M)
    m = pat.search(mod)
    if not m:
        # The last header port has no comma.
        m = re.search(r"^\s*(?:input|output)\s+(?:wire|reg)\s*(\[[^\]]*\])?\s*%s\s*$" % re.escape(name), mod, re.M)
    if not m:
        fail("no declaration of %s" % name)
    return m.group(1)


def ports_of(child_text):
    head = re.search(r"^module\s+\w+\s*(#\s*\(.*?\))?\s*\((.*?)\n\);", child_text, re.M | re.S)
    if not head:
        fail("no port list in the child")
    ports = []
    for line in head.group(2).split("\n"):
        line = re.sub(r"//.*", "", line).strip().rstrip(",")
        m = re.match(r"(input|output)\s+(?:wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", line)
        if m:
            ports.append((m.group(1), m.group(2), m.group(3)))
    return ports


def add_ports(mod, decls):
    end = re.compile(r"\n\);\n").search(mod)
    if not end:
        fail("no end of the port list")
    return mod[:end.start()] + "".join(",\n    " + d for d in decls) + mod[end.start():]


def main():
    args = sys.argv[1:]
    if len(args) < 3:
        fail(__doc__)
    src, out, name = args[:3]
    cuts, gens, state = [], [], []
    mode = None
    for a in args[3:]:
        if a in ("--cut", "--cut-gen", "--state"):
            mode = a
        elif mode == "--cut":
            cuts.append(a.split("=", 1))
        elif mode == "--cut-gen":
            lab, wires = a.split("=", 1)
            gens.append((lab, wires.split(",")))
        elif mode == "--state":
            state.append(a)
        else:
            fail("argument %s" % a)
    mod = module_text(open(src).read(), name)
    lines = mod.split("\n")
    kept = [ln for ln in lines if not re.match(r"^\s*always @\(posedge clk\) assert \(.*;\s*$", ln)]
    dropped = len(lines) - len(kept)
    if any(re.search(r"\bassert\b", ln) and not ln.lstrip().startswith("//") for ln in kept):
        fail("%s: an assertion that is not a one-line statement" % name)
    mod = "\n".join(kept)
    decls, body = [], []
    for inst, child in cuts:
        m = re.search(r"^\s*\w+\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*%s\s*\((.*?)\);\n" % re.escape(inst), mod, re.M | re.S)
        if not m:
            fail("no instance %s" % inst)
        conns = dict((k, v.strip()) for k, v in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", m.group(2)))
        ins = []
        for d, rng, p in ports_of(open(child).read()):
            if p in ("clk", "scan_en"):
                continue
            if p not in conns:
                fail("instance %s: port %s unconnected" % (inst, p))
            if d == "output":
                decls.append("input wire %s cut_%s_%s" % (rng or "", inst, p))
                body.append("    assign %s = cut_%s_%s;" % (conns[p], inst, p))
            else:
                ins.append((conns[p], rng))
        if ins:
            w = "+".join(width_of(r) for _, r in ins)
            decls.append("output wire [%s-1:0] cin_%s" % (w, inst))
            body.append("    assign cin_%s = {%s};" % (inst, ", ".join(c for c, _ in ins)))
        mod = mod[:m.start()] + "\n    // %s cut for the proof\n" % inst + mod[m.end():]
    for lab, wires in gens:
        m = re.search(r"^\s*generate\s*\n(?:(?!endgenerate).)*?begin\s*:\s*%s\b.*?^\s*endgenerate\s*\n" % re.escape(lab), mod, re.M | re.S)
        if not m:
            fail("no generate block %s" % lab)
        for w in wires:
            decls.append("input wire %s cut_%s" % (declared(mod, w) or "", w))
            body.append("    assign %s = cut_%s;" % (w, w))
        mod = mod[:m.start()] + "\n    // generate block %s cut for the proof\n" % lab + mod[m.end():]
    if state:
        w = "+".join(width_of(declared(mod, s)) for s in state)
        decls.append("output wire [%s-1:0] pstate" % w)
        body.append("    assign pstate = {%s};" % ", ".join(state))
    mod = add_ports(mod, decls)
    tail = mod.rfind("\nendmodule")
    mod = mod[:tail] + "\n" + "\n".join(body) + "\n" + mod[tail:]
    with open(out, "w") as f:
        f.write("// %s of %s by tests/proofs/gates_sad_cut.py\n%s\n" % (name, src, mod))
    print("gates_sad_cut: %s: %s, %d assertions left out, cut %s, state %s" % (
        out, name, dropped, " ".join([c for c, _ in cuts] + [g for g, _ in gens]) or "none", " ".join(state) or "none"))


if __name__ == "__main__":
    main()
