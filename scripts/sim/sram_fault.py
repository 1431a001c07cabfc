#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Each model gets the same controls, set by hierarchical reference from the testbench. A cell fault holds one bit of
# one word at a value on every write, and an output fault holds one bit of one read port.
CONTROLS = """
// STUCK-BIT CONTROLS
reg                    fault_cell = 1'b0;
reg                    fault_out_a = 1'b0;
reg                    fault_out_b = 1'b0;
reg [P_ADDR_WIDTH-1:0] fault_addr = {P_ADDR_WIDTH{1'b0}};
integer                fault_bit = 0;
reg                    fault_value = 1'b0;

function [P_DATA_WIDTH-1:0] stuck_cell(input [P_DATA_WIDTH-1:0] word, input [P_ADDR_WIDTH-1:0] address);
    begin
        stuck_cell = word;
        if (fault_cell && address == fault_addr)
            stuck_cell[fault_bit] = fault_value;
    end
endfunction

function [P_DATA_WIDTH-1:0] stuck_out(input [P_DATA_WIDTH-1:0] word, input enable, input integer bit_index,
                                      input value);
    begin
        stuck_out = word;
        if (enable)
            stuck_out[bit_index] = value;
    end
endfunction
"""

MODELS = {
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v": {
        "anchor": r"reg \[P_DATA_WIDTH-1:0\]\s+memory \[[^\n]*\n",
        "writes": [("memory", "ADDR_MUX")],
        "outputs": {"A_DOUT": ("dr_r", "fault_out_a")},
    },
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": {
        "anchor": r"reg \[P_DATA_WIDTH-1:0\]\s+mem_arr \[[^\n]*\n",
        "writes": [("mem_arr", "A_ADDR_MUX"), ("mem_arr", "B_ADDR_MUX")],
        "outputs": {"A_DOUT": ("dr_a_r", "fault_out_a"), "B_DOUT": ("dr_b_r", "fault_out_b")},
    },
}


def edit(text, model):
    text, count = re.subn(model["anchor"], lambda match: match.group(0) + CONTROLS, text, count=1)
    if count != 1:
        raise ValueError("no memory array declaration")

    for array, address in model["writes"]:
        pattern = re.compile(re.escape(f"{array}[{address}]") + r"\s*<=\s*([^;]+);")
        text, count = pattern.subn(lambda match: f"{array}[{address}] <= stuck_cell({match.group(1).strip()}, {address});",
                                   text)
        if count != 1:
            raise ValueError(f"{count} writes of {array}[{address}], one expected")

    for port, (register, enable) in model["outputs"].items():
        pattern = re.compile(r"assign\s+" + port + r"\s*=\s*" + register + r"\s*;")
        text, count = pattern.subn(f"assign {port} = stuck_out({register}, {enable}, fault_bit, fault_value);", text)
        if count != 1:
            raise ValueError(f"{count} drivers of {port}, one expected")
    return text


def main():
    parser = argparse.ArgumentParser(description="copies of the SRAM core models with a stuck bit per instance")
    parser.add_argument("--models", required=True, type=pathlib.Path, help="the kit's SRAM Verilog folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name, model in MODELS.items():
        source = args.models / name
        try:
            text = edit(source.read_text(), model)
        except (OSError, ValueError) as error:
            print(f"sram_fault: FAIL {name}: {error}")
            return 1
        (args.out / name).write_text(text)
        print(f"sram_fault: {args.out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
