#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a gate netlist in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
PERIOD_PS = 10000
EXTRA_CYCLES = 300
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODEL = "tb/models/fakeregfile_128x64.sv"
THRESHOLDS = ["R", "L", "SL"]

# The kit's sequential models are tables that Verilator does not take, so
# the cells used here are modelled anew from their Liberty functions.
SEQUENTIAL = """
module SDFHx{n}_ASAP7_75t_{vt} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
OTHER_SEQUENTIAL = """
module DFFHQNx{n}_ASAP7_75t_{vt} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
"""
RESET_FLOP = """
module DFFASRHQNx1_ASAP7_75t_{vt} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
"""
CLOCK_GATE = """
module ICGx{n}_ASAP7_75t_{vt} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"fail {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the text span of each."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: " ".join(net.split()) for pin, net in pin_pattern.findall(body)}
        instances.append((cell, name, pins, match.span(3)))
    if not instances:
        fail(f"no instances in {path}")
    return text, instances


def trace_chains(instances):
    """Length, inversion and flops of each chain, from scan_in to scan_out."""
    loads = {}
    for index, (cell, name, pins, _) in enumerate(instances):
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((index, pin))
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = 0
        flops = []
        end = f"scan_out[{chain}]"
        for _ in range(100000):
            if net == end:
                break
            # through buffers and inverters to the next scan input or the port
            frontier = [(net, 0)]
            found = None
            for _depth in range(16):
                following = []
                for current, parity in frontier:
                    if current == end:
                        found = ("port", current, parity)
                        break
                    for index, pin in loads.get(current, []):
                        cell, name, pins, _ = instances[index]
                        if pin == "SI" and cell.startswith("SDFH"):
                            found = ("flop", index, parity)
                            break
                        if pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", cell):
                            following.append((pins["Y"], parity ^ cell.startswith(("INV", "CKINV"))))
                    if found:
                        break
                if found or not following:
                    break
                frontier = following
            if not found:
                fail(f"chain {chain} ends after {len(flops)} flops at net {net}")
            kind, where, parity = found
            inverted ^= parity
            if kind == "port":
                net = end
                break
            cell, name, pins, _ = instances[where]
            flops.append(where)
            inverted ^= 1
            net = pins["QN"]
        if net != end:
            fail(f"chain {chain} does not reach {end}")
        chains.append({"length": len(flops), "inverted": inverted, "flops": flops})
    return chains


def write_models(folder):
    text = "".join(open(os.path.join(MODEL_DIR, name)).read() for name in MODEL_FILES)
    text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
    modules = re.findall(r"(module\s+(\w+)_ASAP7_75t_R\b.*?endmodule)", text, flags=re.S)
    kept = []
    for body, base in modules:
        if re.search(r"\baltos_\w+", body):
            continue
        kept.append((body, base))
    with open(os.path.join(folder, "cells.v"), "w") as out:
        out.write("`timescale 1ps/1ps\n")
        for vt in THRESHOLDS:
            for body, base in kept:
                out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n")
            for size in (1, 2, 3, 4):
                out.write(SEQUENTIAL.format(n=size, vt=vt))
                out.write(OTHER_SEQUENTIAL.format(n=size, vt=vt))
            out.write(RESET_FLOP.format(vt=vt))
            for size in ("1", "5p33DC"):
                out.write(CLOCK_GATE.format(n=size, vt=vt))


def write_bench(folder, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = "".join(str(chain["inverted"]) for chain in reversed(chains))
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench = f"""`timescale 1ps/1ps
module scan_flush;
  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inversions};

  logic line_clk = 0, ring_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] lfsr = 32'h1;
  int errors [CHAINS];
  int checked [CHAINS];

  demapper dut (
    .line_clk(line_clk), .line_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .rx_valid('0), .rx_data0('0), .rx_data1('0), .rx_data2('0), .rx_data3('0),
    .pcs_valid(), .pcs_block(), .pcs_lane(), .pcs_marker(),
    .ring_in_valid(1'b0), .ring_in_header(1'b0), .ring_in_data('0),
    .ring_out_valid(), .ring_out_header(), .ring_out_data(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  always #({PERIOD_PS // 2}) line_clk = ~line_clk;
  always #({PERIOD_PS // 2}) ring_clk = ~ring_clk;

  // Inputs change and outputs are read at the falling edge: the bit read
  // before rising edge t entered before rising edge t - LENGTH.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge line_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d came out as %b", chain, cycle - LENGTH[chain], scan_out[chain]);
            errors[chain]++;
          end
        end
      end
      lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
      scan_in = lfsr[CHAINS-1:0] ^ lfsr[CHAINS+7:8];
      sent[cycle] = scan_in;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%s chain %0d: %0d flops, %0d bits checked, %0d wrong",
        (errors[chain] == 0 && checked[chain] > 0) ? "pass" : "fail",
        chain, LENGTH[chain], checked[chain], errors[chain]);
    $finish;
  end
endmodule
"""
    with open(os.path.join(folder, "scan_flush.sv"), "w") as out:
        out.write(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-chain", type=int, help="tie the scan input of this chain's middle flop low")
    parser.add_argument("--spare-in-chain", type=int, help="put a spare scan flop into this chain, ahead of its middle flop")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    text, instances = read_netlist(args.netlist)
    chains = trace_chains(instances)
    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}")

    folder = os.path.abspath(args.work)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # a copy of the netlist, with one chain cut after tracing if asked
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        cell, name, pins, (start, end) = instances[flops[len(flops) // 2]]
        body = re.sub(r"\.SI\s*\(.*?\)", ".SI(1'b0)", text[start:end], flags=re.S)
        text = text[:start] + body + text[end:]
        print(f"chain {args.break_chain}: scan input of {name} tied low")
    # A spare scan flop has its clock tied low, so a chain through it stops.
    if args.spare_in_chain is not None:
        spares = [index for index, (cell, name, _, _) in enumerate(instances)
                  if name.startswith("spare_") and cell.startswith("SDFH")]
        if not spares:
            fail("no spare scan flop in the netlist")
        flops = chains[args.spare_in_chain]["flops"]
        middle = flops[len(flops) // 2]
        link = "spare_chain_link"
        edits = []
        cell, name, pins, span = instances[middle]
        edits.append((span, re.sub(r"\.SI\s*\(.*?\)", lambda _: f".SI({link})", text[span[0]:span[1]], flags=re.S)))
        spare_cell, spare_name, spare_pins, spare_span = instances[spares[0]]
        # an escaped name ends at white space
        source = pins["SI"] + (" " if pins["SI"].startswith("\\") else "")
        body = re.sub(r"\.SI\s*\(.*?\)", lambda _: f".SI({source})", text[spare_span[0]:spare_span[1]], flags=re.S)
        body = re.sub(r",?\s*\.QN\s*\(\s*\)", "", body)
        edits.append((spare_span, body + f",\n    .QN({link})"))
        for (start, end), replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        declaration = text.rfind("\n", 0, min(instances[0][3][0], spare_span[0], span[0]))
        text = text[:declaration] + f"\n wire {link};" + text[declaration:]
        print(f"chain {args.spare_in_chain}: {spare_name} put ahead of {name}")
    with open(os.path.join(folder, "netlist.v"), "w") as out:
        out.write("`timescale 1ps/1ps\n" + text)
    write_models(folder)
    write_bench(folder, chains)

    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_flush",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-Mdir", os.path.join(folder, "obj"),
               os.path.join(folder, "cells.v"), os.path.abspath(MACRO_MODEL),
               os.path.join(folder, "netlist.v"), os.path.join(folder, "scan_flush.sv")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the simulation did not build, see {folder}/build.log")
    result = subprocess.run([os.path.join(folder, "obj", "Vscan_flush"), "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    lines = [line for line in result.stdout.splitlines() if re.match(r"(pass|fail) chain", line)]
    if result.returncode != 0 or len(lines) != CHAINS:
        fail(f"the simulation ended with code {result.returncode} after {len(lines)} chain results")
    failed = [line for line in lines if line.startswith("fail")]
    print(f"scan flush: {CHAINS - len(failed)} of {CHAINS} chains pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
