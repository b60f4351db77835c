#!/usr/bin/env python3
"""Revelstoke-EIS scan chain flush test: shifts a pseudo-random pattern through every scan chain of
the stitched gate-level netlist in shift mode and compares it at scan_out (scan_flush_tb.sv).

Steps, all in the output folder (nothing is written into the repository):
 1. the netlist of the saved stage (place and route, tests/scan_flush/write_netlist.tcl), optionally with one
    chain broken on purpose (--break K:I joins SI of flop I of chain K to the SI net of flop I-1);
 2. cell models: the kit's combinational models (written for its RVT cells) copied under the
    names of the LVT and SLVT cells that the netlist uses; the sequential cells (DFFHQN, SDFH, ICG)
    from the small models below, whose flops update with non-blocking assignments, so that clock
    buffers in zero-delay simulation cannot race the data; the SRAMs as empty shells (the chains
    do not pass through them);
 3. chains.svh with the chains' lengths from the stitch's chain list;
 4. the bench in the four-state simulator, which exits 1 on a failed chain.

Every cell of the netlist must have a model, or the test fails. Exit 0 only if the simulator ran,
printed its closing line 'N passed, M failed' with M = 0 and N equal to the number of chains.
The commands come from the environment: EIS_PNR (place and route, followed by the script) and
EIS_SIM (the simulator, with {files}, {top}, {include} and {seed} filled in here), which make
scan-flush sets from tools/tools.mk.

Usage: run_flush.py --odb STAGE.odb --chains scan_chains.txt --out DIR [--break K:I] [--seed N]
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog")
KIT_CELLS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]

SEQ_TEMPLATES = {
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg en;
  always @(CLK or ENA or SE) if (!CLK) en = ENA | SE;
  assign GCLK = CLK & en;
endmodule
""",
}


class FlushError(Exception):
    pass


def tool_command(name):
    """The command in environment variable NAME (set by make scan-flush from tools/tools.mk)."""
    text = os.environ.get(name, "").strip()
    if not text:
        raise FlushError(f"the environment variable {name} is not set: run make scan-flush")
    return text


def run(cmd, log, env=None):
    with open(log, "w") as fh:
        proc = subprocess.run(cmd, cwd=ROOT, stdout=fh, stderr=subprocess.STDOUT, env=env)
    return proc.returncode


def write_netlist(odb, chains, out, brk):
    netlist = os.path.join(out, "netlist.v")
    env = dict(os.environ, EIS_IN=odb, EIS_NETLIST=netlist, EIS_CHAINS=chains, EIS_BREAK=brk or "")
    pnr = shlex.split(tool_command("EIS_PNR"))
    rc = run(pnr + ["tests/scan_flush/write_netlist.tcl"], os.path.join(out, "write_netlist.log"), env)
    if rc != 0 or not os.path.isfile(netlist):
        raise FlushError(f"place and route could not write the netlist (exit {rc}); see {out}/write_netlist.log")
    return netlist


def netlist_masters(netlist):
    masters = set()
    pattern = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as fh:
        for line in fh:
            m = pattern.match(line)
            if m and m.group(1) not in ("module", "input", "output", "wire"):
                masters.add(m.group(1))
    if not masters:
        raise FlushError(f"no cell instance found in {netlist}")
    return masters


def kit_modules():
    """{module name: text} of the kit's combinational models."""
    modules = {}
    for name in KIT_CELLS:
        path = os.path.join(KIT_VERILOG, "stdcell", name)
        if not os.path.isfile(path):
            raise FlushError(f"missing kit model file {path}")
        with open(path) as fh:
            text = fh.read()
        for m in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[m.group(1)] = m.group(0)
    return modules


def macro_shell(name):
    """An SRAM with the kit model's ports and outputs at 0."""
    path = os.path.join(KIT_VERILOG, name + ".v")
    if not os.path.isfile(path):
        raise FlushError(f"missing kit model {path}")
    with open(path) as fh:
        text = fh.read()
    head = re.search(r"module\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if not head:
        raise FlushError(f"no module {name} in {path}")
    lines = [f"module {name} ({head.group(1).strip()});"]
    for m in re.finditer(r"^\s*(parameter\s+\w+\s*=\s*[^;]+;)", text, re.M):
        lines.append("  " + m.group(1))
    for m in re.finditer(r"^\s*(input|output)\s+(?:reg\s+)?(\[[^\]]+\])?\s*(\w+)\s*;", text, re.M):
        direction, width, port = m.groups()
        lines.append(f"  {direction} {width or ''} {port};")
        if direction == "output":
            lines.append(f"  assign {port} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(masters, out):
    kit = kit_modules()
    parts = ["// Cell models for the scan flush test (generated by tests/scan_flush/run_flush.py).\n"]
    missing = []
    for master in sorted(masters):
        if master in MACROS:
            parts.append(macro_shell(master))
            continue
        m = re.match(r"^(\w+?)_ASAP7_75t_(L|SL|R)$", master)
        if not m:
            missing.append(master)
            continue
        base = m.group(1)
        seq = next((k for k in SEQ_TEMPLATES if base.startswith(k)), None)
        if seq:
            parts.append(SEQ_TEMPLATES[seq].format(name=master))
            continue
        rvt = base + "_ASAP7_75t_R"
        if rvt not in kit:
            missing.append(master)
            continue
        parts.append(re.sub(r"^module\s+" + rvt + r"\b", "module " + master, kit[rvt], flags=re.M))
    if missing:
        raise FlushError(f"no model for the cells {', '.join(missing)}")
    # The kit's sequential primitives are not used; its combinational models need none.
    path = os.path.join(out, "cells.v")
    with open(path, "w") as fh:
        fh.write("`timescale 1ns/1ps\n")
        fh.write("\n".join(parts))
    return path


def read_chains(path):
    """Lengths of chains 0 to 8 from a chain list: 'chain K CLOCK LENGTH' headers with 'K INDEX NAME'
    lines (flow/scan_stitch.tcl), or 'K NAME' lines alone, in chain order."""
    lengths = {}
    listed = {}
    if not os.path.isfile(path):
        raise FlushError(f"missing chain list {path}")
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            m = re.match(r"^chain (\d+) (\S+) (\d+)$", text)
            if m:
                lengths[int(m.group(1))] = int(m.group(3))
                continue
            m = re.match(r"^(\d+) (?:\d+ )?(\S+)$", text)
            if m:
                listed[int(m.group(1))] = listed.get(int(m.group(1)), 0) + 1
                continue
            raise FlushError(f"{path}:{number}: unparsed line: {text}")
    if not lengths:
        lengths = dict(listed)
    if sorted(lengths) != list(range(9)):
        raise FlushError(f"{path}: chains {sorted(lengths)}, expected 0 to 8")
    for k, n in lengths.items():
        if listed.get(k, 0) != n:
            raise FlushError(f"{path}: chain {k} says {n} flops and lists {listed.get(k, 0)}")
    return [lengths[k] for k in range(9)]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--odb", required=True, help="saved stage with the stitched chains")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--out", required=True, help="folder for the netlist, models and log")
    parser.add_argument("--break", dest="brk", help="K:I, break chain K at flop I (the test of the test)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    try:
        lengths = read_chains(args.chains)
        brk = None
        if args.brk:
            k, i = args.brk.split(":")
            brk = f"{int(k)} {int(i)}"
        netlist = write_netlist(os.path.abspath(args.odb), os.path.abspath(args.chains), os.path.abspath(args.out), brk)
        models = write_models(netlist_masters(netlist), args.out)
        with open(os.path.join(args.out, "chains.svh"), "w") as fh:
            fh.write("// Chain lengths for the scan flush bench (generated by tests/scan_flush/run_flush.py).\n")
            fh.write(f"localparam int CHAINS = {len(lengths)};\n")
            fh.write("localparam int LEN [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
            fh.write(f"localparam int unsigned SEED = 32'd{0x9E3779B9 ^ args.seed};\n")
        files = os.path.join(args.out, "files.f")
        with open(files, "w") as fh:
            fh.write("\n".join([os.path.abspath(models), os.path.abspath(netlist),
                                os.path.join(HERE, "scan_flush_tb.sv")]) + "\n")
        log = os.path.join(args.out, "sim.log")
        sim = [word.format(files=files, top="scan_flush_tb", include=os.path.abspath(args.out), seed=args.seed)
               for word in shlex.split(tool_command("EIS_SIM"))]
        rc = run(sim, log)
        with open(log) as fh:
            text = fh.read()
    except FlushError as err:
        print(f"scan_flush: FAIL: {err}", file=sys.stderr)
        return 1
    for line in text.splitlines():
        if line.startswith("scan_flush:"):
            print(line)
    m = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not m:
        print(f"scan_flush: FAIL: the bench printed no closing line (simulator exit {rc}); see {log}", file=sys.stderr)
        return 1
    passed, failed = int(m.group(1)), int(m.group(2))
    print(f"{passed} passed, {failed} failed")
    if rc != 0 or failed != 0 or passed != len(lengths):
        print(f"scan_flush: FAIL (simulator exit {rc}); see {log}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
