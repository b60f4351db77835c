#!/usr/bin/env python3
"""Clock gates rewritten as enables"""
import re
import sys

GATE = re.compile(r"\beis_clk_gate\s+(\w+)\s*\((.*?)\)\s*;", re.S)
CONN = re.compile(r"\.(\w+)\s*\(\s*([^()]*(?:\([^()]*\)[^()]*)*)\s*\)")


def fail(text):
    print("gates_as_enables: " + text)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)


def convert(text, name):
    code = strip_comments(text)
    gates = []
    for m in GATE.finditer(code):
        conns = dict((k, v.strip()) for k, v in CONN.findall(m.group(2)))
        if set(conns) != {"clk", "en", "test_en", "gclk"}:
            fail("%s: gate %s: connections %s, not clk, en, test_en and gclk" % (name, m.group(1), sorted(conns)))
        if not re.fullmatch(r"\w+", conns["gclk"]) or not re.fullmatch(r"\w+", conns["clk"]):
            fail("%s: gate %s: clk and gclk must be nets" % (name, m.group(1)))
        gates.append((m.start(), m.end(), m.group(1), conns))
    # In func mode the gate's latch holds the enable while the clock is low, so a register behind it
    # loads exactly when a register with that load enable would. Gates go from the end, to keep the
    # offsets valid.
    for start, end, gname, conns in reversed(gates):
        text = text[:start] + "// %s written as the enable (%s)" % (gname, conns["en"]) + text[end:]
    for start, end, gname, conns in gates:
        k = conns["gclk"]
        proc = re.compile(r"always\s*@\s*\(\s*posedge\s+%s\s*\)" % re.escape(k))
        text, n = proc.subn("always @(posedge %s) if (%s)" % (conns["clk"], conns["en"]), text)
        if n == 0:
            fail("%s: gate %s: no process on %s" % (name, gname, k))
        rest = strip_comments(text)
        rest = re.sub(r"^\s*(wire|reg|logic)\b[^;]*;", "", rest, flags=re.M)
        if re.search(r"\b%s\b" % re.escape(k), rest):
            fail("%s: gate %s: %s is used elsewhere than in its processes" % (name, gname, k))
    return text, len(gates)


def main():
    if len(sys.argv) < 4:
        fail("usage: gates_as_enables.py OUT.v SUFFIX FILE.v [FILE.v ...]")
    out, suffix, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    texts = [open(f).read() for f in files]
    modules = set()
    for f, t in zip(files, texts):
        found = re.findall(r"^\s*module\s+(\w+)", strip_comments(t), re.M)
        if not found:
            fail("%s: no module" % f)
        modules.update(found)
    result = []
    total = 0
    for f, t in zip(files, texts):
        t, n = convert(t, f)
        total += n
        for m in sorted(modules, key=len, reverse=True):
            t = re.sub(r"\b%s\b(?=\s*(#|\w+\s*\(|\())" % re.escape(m), m + suffix, t)
        result.append("// from %s by tests/proofs/gates_as_enables.py\n%s" % (f, t))
    open(out, "w").write("\n".join(result))
    print("gates_as_enables: %s: %d modules, %d clock gates written as enables" % (out, len(modules), total))


if __name__ == "__main__":
    main()
