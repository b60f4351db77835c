#!/usr/bin/env python3
"""Register bank load counters"""
import json
import sys


def bit_names(module, deep):
    """Verilog names of net bits"""
    names = {}
    def key(kv):
        dots = kv[0].count(".")
        return (kv[1].get("hide_name", 0), -dots if deep else dots, kv[0])
    for name, net in sorted(module["netnames"].items(), key=key):
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for i, b in enumerate(net["bits"]):
            if isinstance(b, str) or b in names:
                continue
            index = (offset + width - 1 - i) if upto else (offset + i)
            ref = "\\" + name + " "
            names[b] = ref if width == 1 and offset == 0 and not upto else ref + "[%d]" % index
    return names


def bank_name(names, cell, cname):
    """RTL register name"""
    raw = names.get(cell["connections"]["Q"][0], cname).strip()
    raw = raw.lstrip("\\").replace("\\", "").replace(" ", "")
    raw = raw.lstrip("$")
    # Memory words mapped to registers keep the memory and word.
    raw = raw.split("$")[0] if not raw.startswith("$") else raw
    return raw.replace('"', "") or cname


def expr(names, bits):
    if len(bits) != 1:
        raise SystemExit("duty_probe: a control of width %d" % len(bits))
    b = bits[0]
    if b in ("0", "1"):
        return "1'b" + b
    if b not in names:
        raise SystemExit("duty_probe: net bit %s has no name" % b)
    return names[b]


def active(names, cell, port, pol_param):
    e = expr(names, cell["connections"][port])
    pol = int(str(cell["parameters"][pol_param]), 2) if isinstance(cell["parameters"][pol_param], str) else cell["parameters"][pol_param]
    return "(%s)" % e if pol else "(!%s)" % e


def main():
    js, vin, vout = sys.argv[1:4]
    # Extra nets to count
    nets = sys.argv[4:]
    module = json.load(open(js))["modules"]["eis_top"]
    names = bit_names(module, False)
    own = bit_names(module, True)
    lines = []
    clocks = {}
    count = 0
    for cname, cell in sorted(module["cells"].items()):
        t = cell["type"]
        if t not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"):
            continue
        width = len(cell["connections"]["Q"])
        clk = expr(names, cell["connections"]["CLK"])
        # Bank name
        qname = bank_name(own, cell, cname)
        if t in ("$dff", "$sdff", "$adff"):
            load = "1'b1"
        elif t == "$sdffe":
            load = "%s | %s" % (active(names, cell, "EN", "EN_POLARITY"), active(names, cell, "SRST", "SRST_POLARITY"))
        else:
            load = active(names, cell, "EN", "EN_POLARITY")
        ck = clocks.setdefault(clk, "duty_edges_%d" % len(clocks))
        lines.append("  longint duty_n%d = 0;" % count)
        lines.append("  always @(posedge %s) if (%s) duty_n%d <= duty_n%d + 1;" % (clk, load, count, count))
        lines.append('  final $display("DUTY %s %s %d %s %%0d %%0d", duty_n%d, %s);' % (qname.replace('"', ''), t, width, clk.strip().lstrip("\\"), count, ck))
        count += 1
    for net in nets:
        bits = [b for n, v in module["netnames"].items() if n == net for b in v["bits"]]
        if len(bits) != 1:
            raise SystemExit("duty_probe: net %s: %d bits (one is counted)" % (net, len(bits)))
        # Count at core_clk, whatever clock the banks met first.
        core = [k for k in clocks if k.strip().lstrip("\\") == "core_clk"]
        if not core:
            raise SystemExit("duty_probe: no bank on core_clk")
        clk = core[0]
        lines.append("  longint duty_n%d = 0;" % count)
        lines.append("  always @(posedge %s) if (%s) duty_n%d <= duty_n%d + 1;" % (clk, names[bits[0]], count, count))
        lines.append('  final $display("DUTY %s net 1 %s %%0d %%0d", duty_n%d, %s);' % (net, clk.strip().lstrip("\\"), count, clocks[clk]))
        count += 1
    # Gated clock sources
    for cname, cell in sorted(module["cells"].items()):
        if cell["type"] == "eis_clk_gate":
            g = expr(names, cell["connections"]["gclk"]).strip().lstrip("\\")
            c = expr(names, cell["connections"]["clk"]).strip().lstrip("\\")
            lines.append('  initial $display("GATE %s %s");' % (g, c))
    head = []
    for clk, ck in clocks.items():
        head.append("  longint %s = 0;" % ck)
        head.append("  always @(posedge %s) %s <= %s + 1;" % (clk, ck, ck))
    text = open(vin).read()
    start = text.index("module eis_top")
    end = text.index("endmodule", start)
    text = text[:end] + "\n".join(head + lines) + "\n" + text[end:]
    open(vout, "w").write(text)
    print("duty_probe: %d banks, %d clocks" % (count, len(clocks)))


if __name__ == "__main__":
    main()
