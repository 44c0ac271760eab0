#!/usr/bin/env python3
# Scan chains of a netlist and their shift testbench

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from layout_db import ChainError, trace_chain  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

BLOCK_MASTER = "drx_tile"
EXTRA_CYCLES = 128


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def trace(netlist, port, blocks):
    """Length, polarity, middle flop and members in order of the chain from
    one scan input port. A member is a flop, or a block's chain with its
    length."""
    net = netlist.pins[port]["net"]
    length = inversions = 0
    middle = "-"
    members = []
    while True:
        flops, wire, flop_inversions, end = trace_chain(netlist, None, net, BLOCK_MASTER)
        if flops and middle == "-":
            middle = flops[len(flops) // 2]
        length += len(flops)
        inversions += wire + flop_inversions
        members += [("flop", flop, 1) for flop in flops]
        kind, target = end
        if kind == "port":
            return target, length, inversions % 2, middle, members
        inst, pin = target
        if blocks is None:
            raise ChainError(f"enters {inst} at {pin}, and no block netlist was given")
        inner = blocks[bit_of(pin)]
        length += inner["length"]
        inversions += inner["inverts"]
        members.append(("block", f"{inst}/{pin}", inner["length"]))
        net = netlist.inst_pins[inst].get(f"scan_out[{bit_of(inner['output'])}]")
        if net is None:
            raise ChainError(f"leaves {inst} at no scan output")


def table(netlist, blocks=None):
    inputs = sorted((port for port in netlist.pins if port.startswith("scan_in[")), key=bit_of)
    if not inputs:
        raise ChainError(f"{netlist.name} has no scan input")
    rows = []
    for port in inputs:
        output, length, inverts, middle, members = trace(netlist, port, blocks)
        rows.append({"input": port, "output": output, "length": length, "inverts": inverts, "middle": middle,
                     "members": members})
    return rows


def write_table(rows, path):
    lines = ["input\toutput\tlength\tinverts\tmiddle"]
    lines += [f"{row['input']}\t{row['output']}\t{row['length']}\t{row['inverts']}\t{row['middle']}" for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def write_order(rows, path):
    """Each chain's members in shift order from its input, one a line."""
    lines = ["input\tposition\tkind\tname\tflops"]
    for row in rows:
        for position, (kind, name, flops) in enumerate(row["members"]):
            lines.append(f"{row['input']}\t{position}\t{kind}\t{name}\t{flops}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = []
    for line in Path(path).read_text().splitlines()[1:]:
        source, output, length, inverts, middle = line.split("\t")
        rows.append({"input": source, "output": output, "length": int(length), "inverts": int(inverts),
                     "middle": middle})
    return rows


def held_value(port):
    if port in ("scan_en", "test_mode"):
        return "1'b1"
    if port.endswith("_n"):
        return "1'b1"
    return "'0"


def bench(netlist, rows, path):
    width = 1 + max(bit_of(row["input"]) for row in rows)
    longest = max(row["length"] for row in rows)
    cycles = longest + EXTRA_CYCLES
    declarations = []
    connections = []
    for port in netlist.ports:
        if port in ("scan_in", "scan_out"):
            continue
        range_text = ""
        if netlist.widths.get(port):
            high, low = netlist.widths[port]
            range_text = f" [{high}:{low}]"
        direction = netlist.pins[port if range_text == "" else f"{port}[{low}]"]["direction"]
        if port == "clk":
            pass
        elif direction == "INPUT":
            declarations.append(f"  logic{range_text} {port} = {held_value(port)};")
        else:
            declarations.append(f"  wire{range_text} {port};")
        connections.append(f"    .{port}({port})")
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    text = f"""// Scan shift of {netlist.name}
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {len(rows)};
  localparam int CYCLES = {cycles};

  // chains of the netlist, in input port order
  int inputs [CHAINS] = '{{{", ".join(str(bit_of(row["input"])) for row in rows)}}};
  int outputs [CHAINS] = '{{{", ".join(str(bit_of(row["output"])) for row in rows)}}};
  int lengths [CHAINS] = '{{{", ".join(str(row["length"]) for row in rows)}}};
  bit inverts [CHAINS] = '{{{", ".join(str(row["inverts"]) for row in rows)}}};

  logic clk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
{chr(10).join(declarations)}

  {netlist.name} dut (
{("," + chr(10)).join(connections)}
  );

  // shift at 100 MHz
  always #5 clk = ~clk;

  bit driven [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int passed = 0;
  int failed = 0;
  int wrong;
  int fit;
  string polarity;
  string verdict;

  // the length that explains what a chain gave, or -1
  function automatic int fitting_length(int chain);
    for (int length = 0; length < CYCLES - 16; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = length; cycle < CYCLES && fits; cycle++)
          fits = seen[chain][cycle] == (driven[chain][cycle - length] ^ inverted[0]);
        if (fits)
          return inverted ? -length - 2 : length;
      end
    end
    return -1;
  endfunction

  initial begin
    $display("scan_shift: %0d chains, shifting %0d cycles with scan_en and test_mode high", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[outputs[chain]];
        driven[chain][cycle] = 1'($urandom);
        scan_in[inputs[chain]] = driven[chain][cycle];
      end
    end

    // compare each chain with its length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      polarity = inverts[chain] ? "inverting" : "not inverting";
      for (int cycle = lengths[chain]; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] != (driven[chain][cycle - lengths[chain]] ^ inverts[chain]))
          wrong++;
      if (wrong == 0) begin
        passed++;
        $display("PASS  scan_in[%0d] to scan_out[%0d]: %0d flops, %s", inputs[chain], outputs[chain],
                 lengths[chain], polarity);
      end else begin
        fit = fitting_length(chain);
        failed++;
        if (fit == -1)
          verdict = "and no length fits";
        else if (fit >= 0)
          verdict = $sformatf("its output fits %0d flops, not inverting", fit);
        else
          verdict = $sformatf("its output fits %0d flops, inverting", -fit - 2);
        $display("FAIL  scan_in[%0d] to scan_out[%0d]: %0d of %0d bits wrong for %0d flops, %s, %s",
                 inputs[chain], outputs[chain], wrong, CYCLES - lengths[chain], lengths[chain],
                 polarity, verdict);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan chains broken or miscounted");
    $finish;
  end

endmodule
"""
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write their shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--module", help="module to read (default: the first)")
    parser.add_argument("--block", help="table of the chains of the hardened tile, for a top netlist")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--order", help="table of each chain's flops in shift order to write")
    options = parser.parse_args()
    try:
        netlist = Netlist(options.netlist, options.module)
        blocks = None
        if options.block:
            blocks = {bit_of(row["input"]): row for row in read_table(options.block)}
        rows = table(netlist, blocks)
    except (NetlistError, ChainError, OSError, ValueError) as error:
        print(f"FAIL  scan chains of {options.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1
    write_table(rows, options.table)
    if options.order:
        write_order(rows, options.order)
        print(f"order of the chains' flops in {options.order}")
    lengths = [row["length"] for row in rows]
    print(f"{netlist.name}: {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row['inverts'] for row in rows)} inverting, table in {options.table}")
    if options.bench:
        bench(netlist, rows, options.bench)
        print(f"testbench in {options.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
