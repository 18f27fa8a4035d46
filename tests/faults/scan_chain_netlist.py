#!/usr/bin/env python3
# Small stitched netlist with the block's ports

import argparse
import os

parser = argparse.ArgumentParser(description="Write a small netlist of 16 scan chains and its chain summary.")
parser.add_argument("out_dir")
parser.add_argument("--break-chain", type=int, help="chain whose middle flip-flop is skipped, so it is one shorter than listed")
args = parser.parse_args()

ports = """  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input hit_valid;
  input [47:0] hit_data;
  output hit_ready;
  output cand_valid;
  output [63:0] cand_data;
  input ahb_hsel;
  input [15:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [2:0] ahb_hburst;
  input [3:0] ahb_hprot;
  input ahb_hmastlock;
  input ahb_hready;
  input [31:0] ahb_hwdata;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""
names = ("clk, rst_n, hclk, hresetn, hit_valid, hit_data, hit_ready, cand_valid, cand_data, ahb_hsel, ahb_haddr, "
         "ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hready, ahb_hwdata, ahb_hrdata, "
         "ahb_hreadyout, ahb_hresp, test_mode, scan_en, scan_in, scan_out")

lines = [f"module merbabu_tf({names});", ports, "  wire low;", "  sg13g2_tielo u_tie (.L_LO(low));"]
lines += ["  assign hit_ready = low;", "  assign cand_valid = low;", "  assign cand_data = 64'd0;",
          "  assign ahb_hrdata = 32'd0;", "  assign ahb_hreadyout = low;", "  assign ahb_hresp = low;"]
summary = ["chain\tclock\tlength\tfirst\tlast"]

# Build each chain behind a clock buffer, with a clock gate on chain 1
for chain in range(16):
    length = 5 + 3 * chain
    clock = "hclk" if chain == 15 else "clk"
    reset = "hresetn" if chain == 15 else "rst_n"
    clock_net = f"chain{chain}_clock"
    lines.append(f"  wire {clock_net};")
    if chain == 1:
        lines.append(f"  wire chain1_free_clock;")
        lines.append(f"  sg13g2_buf_2 u_clock_buffer_{chain} (.A({clock}), .X(chain1_free_clock));")
        lines.append(f"  sg13g2_slgcp_1 u_clock_gate_{chain} (.GATE(low), .SCE(scan_en), .CLK(chain1_free_clock), .GCLK({clock_net}));")
    else:
        lines.append(f"  sg13g2_buf_2 u_clock_buffer_{chain} (.A({clock}), .X({clock_net}));")
    previous = f"scan_in[{chain}]"
    flops = [f"chain{chain}_flop{position}" for position in range(length)]
    for position, flop in enumerate(flops):
        lines.append(f"  wire {flop}_q;")
        source = previous
        if args.break_chain == chain and position == length // 2 + 1:
            source = f"chain{chain}_flop{position - 2}_q"
        lines.append(f"  sg13g2_sdfrbp_1 {flop} (.CLK({clock_net}), .D(low), .SCD({source}), .SCE(scan_en), .RESET_B({reset}), .Q({flop}_q));")
        previous = f"{flop}_q"
    lines.append(f"  sg13g2_buf_2 scan_out_buffer_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    summary.append(f"{chain}\t{clock}\t{length}\t{flops[0]}\t{flops[-1]}")
lines.append("endmodule")

os.makedirs(args.out_dir, exist_ok=True)
with open(os.path.join(args.out_dir, "merbabu_tf.v"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(os.path.join(args.out_dir, "scan_chains.txt"), "w") as handle:
    handle.write("\n".join(summary) + "\n")
print(f"scan_chain_netlist: wrote {args.out_dir}{' with chain %d broken' % args.break_chain if args.break_chain is not None else ''}")
