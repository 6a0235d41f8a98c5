#!/usr/bin/env python3
# Scan flush cases

import argparse
import os
import sys

CHAINS = 16

PORTS = """module erinite (clk_in, rst_in_n, pix_valid, pix_header, pix_data, clk_core, rst_core_n, code_valid,
    code_ready, code_data, code_tag, code_header, code_last, code_bits, clk_scan, test_mode, scan_en,
    test_capture_sel, scan_in, scan_out);
  input clk_in;
  input rst_in_n;
  input pix_valid;
  input [15:0] pix_header;
  input [63:0] pix_data;
  input clk_core;
  input rst_core_n;
  output code_valid;
  input code_ready;
  output [127:0] code_data;
  output [6:0] code_tag;
  output code_header;
  output code_last;
  output [6:0] code_bits;
  input clk_scan;
  input test_mode;
  input scan_en;
  input test_capture_sel;
  input [15:0] scan_in;
  output [15:0] scan_out;
"""


def chain_length(chain):
    return chain + 2


def chain_flavor(chain):
    return ["R", "L", "SL"][chain % 3]


def write_netlist(path, bypass_chain=None):
    lines = [f"// Small stitched netlist for the scan flush{', chain %d bypassed' % bypass_chain if bypass_chain is not None else ''}", "",
             PORTS]

    # Tie the functional outputs low
    for port in ["code_valid", "code_data", "code_tag", "code_header", "code_last", "code_bits"]:
        lines.append(f"  assign {port} = 0;")
    lines.append("  wire tie_low;")
    lines.append("  wire scan_mode;")
    lines.append("  wire functional_mode;")
    lines.append("  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));")
    lines.append("  AND2x2_ASAP7_75t_R u_scan_mode (.A(test_mode), .B(scan_en), .Y(scan_mode));")
    lines.append("  INVx1_ASAP7_75t_R u_functional_mode (.A(test_mode), .Y(functional_mode));")

    # Build one controller per domain
    for domain, fast in [("in", "clk_in"), ("core", "clk_core")]:
        lines.append(f"  wire {domain}_fast_gated;")
        lines.append(f"  wire {domain}_scan_gated;")
        lines.append(f"  wire clk_{domain}_gated;")
        lines.append(f"  ICGx1_ASAP7_75t_R u_{domain}_fast_gate (.CLK({fast}), .ENA(functional_mode), .SE(tie_low), "
                     f".GCLK({domain}_fast_gated));")
        lines.append(f"  ICGx1_ASAP7_75t_R u_{domain}_scan_gate (.CLK(clk_scan), .ENA(scan_mode), .SE(tie_low), "
                     f".GCLK({domain}_scan_gated));")
        lines.append(f"  OR2x2_ASAP7_75t_R u_{domain}_merge (.A({domain}_fast_gated), .B({domain}_scan_gated), "
                     f".Y(clk_{domain}_gated));")

    # Stitch the chains, with a buffer inside chain 3
    for chain in range(CHAINS):
        clock = "clk_in_gated" if chain == 0 else "clk_core_gated"
        previous = f"scan_in[{chain}]"
        for flop in range(chain_length(chain)):
            output = f"chain{chain}_q{flop}"
            lines.append(f"  wire {output};")
            scan_input = previous
            if bypass_chain == chain and flop == 1:
                scan_input = f"scan_in[{chain}]"
            lines.append(f"  SDFHx1_ASAP7_75t_{chain_flavor(chain)} chain{chain}_flop{flop} (.CLK({clock}), .D(tie_low), "
                         f".SE(scan_en), .SI({scan_input}), .QN({output}));")
            previous = output
            if chain == 3 and flop == 0:
                lines.append(f"  wire chain{chain}_buffered;")
                lines.append(f"  BUFx2_ASAP7_75t_R chain{chain}_buffer (.A({output}), .Y(chain{chain}_buffered));")
                previous = f"chain{chain}_buffered"
        lines.append(f"  AND2x2_ASAP7_75t_R scan_out_gate_{chain} (.A({previous}), .B(scan_en), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_chains(path, short_chain=None):
    lines = ["# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"]
    for chain in range(CHAINS):
        flops = [f"chain{chain}_flop{flop}" for flop in range(chain_length(chain))]
        if chain == short_chain:
            flops.pop(len(flops) // 2)
        domain = "clk_in" if chain == 0 else "clk_core"
        lines.append(f"chain {chain} {domain} {len(flops)} scan_in[{chain}] scan_out[{chain}]")
        lines += [f"  {name}" for name in flops]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def damage_chain_file(source, path, chain):
    # Drop the middle flop of one chain and correct its length, as a stitching report that
    # lost a flop would read
    lines = open(source).read().splitlines()
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain)]), None)
    if header is None:
        sys.exit(f"make_scan_cases: {source} has no chain {chain}")
    words = lines[header].split()
    length = int(words[3])
    if length < 2:
        sys.exit(f"make_scan_cases: chain {chain} of {source} is too short to damage")
    words[3] = str(length - 1)
    lines[header] = " ".join(words)
    del lines[header + 1 + length // 2]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan flush cases")
    parser.add_argument("--out", default="build/checks/scan_cases", help="output folder")
    parser.add_argument("--damage", metavar="CHAINS_FILE", help="also write a copy of this chain file with a flop lost")
    parser.add_argument("--chain", type=int, default=7, help="chain to damage")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Write the small netlist and its damaged forms
    write_netlist(os.path.join(arguments.out, "small.v"))
    write_chains(os.path.join(arguments.out, "small.chains"))
    write_netlist(os.path.join(arguments.out, "small_bypassed.v"), bypass_chain=4)
    write_chains(os.path.join(arguments.out, "small_short.chains"), short_chain=arguments.chain)
    print(f"make_scan_cases: wrote the small cases to {arguments.out}")

    # Damage a real chain file
    if arguments.damage:
        path = os.path.join(arguments.out, "damaged.chains")
        damage_chain_file(arguments.damage, path, arguments.chain)
        print(f"make_scan_cases: wrote {path}, chain {arguments.chain} one flop short")
    return 0


if __name__ == "__main__":
    sys.exit(main())
