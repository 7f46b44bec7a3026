#!/usr/bin/env python3
"""Writes a copy of the RTL with one of sign-off's surviving mutants, or one edit of the
register port or the residue filter for a bad input, applied as a text edit of the source.

Each mutant is a text edit of one module, which is renamed, and the instance that
sign-off's mutant hits is switched to the renamed copy. With --module only the
renamed module is written, for the formal checks, and --parent adds a renamed copy of
the parent that instantiates it.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent

# number: (module file, module, parent file, instance, text, mutated text)
MUTANTS = {
    # lane 0's valid_s12_q loses its reset
    7: ("fhtx_clip_lane.sv", "fhtx_clip_lane", "fhtx.sv", "u_lane0",
        "    if (rst) begin\n      valid_s12_q <= 1'b0;\n",
        "    if (1'b0) begin\n      valid_s12_q <= 1'b0;\n"),
    # grid macro G3's wrapper captures the macro output in every cycle
    17: ("fhtx_sram_2048x39.sv", "fhtx_sram_2048x39", "fhtx_grid_store.sv", "u_g3",
         "    if (read_q) begin\n      read_data_q <= macro_read_data;\n",
         "    if (1'b1) begin\n      read_data_q <= macro_read_data;\n"),
    # host_link_q stuck at 0 in the branch conditions of host_up_q alone, so the
    # hclk half never takes its up flag down when the clk half drops
    21: ("fhtx_domain_link.sv", "fhtx_domain_link", "fhtx.sv", "u_link",
         "    end else if (!engine_up_sync) begin\n      host_up_q <= 1'b0;\n",
         "    end else if (!engine_up_sync) begin\n"),
    # the configuration hand-off sends whenever the link is up and no transfer is in flight
    24: ("fhtx_cfg_handoff.sv", "fhtx_cfg_handoff", "fhtx.sv", "u_cfg_handoff",
         "assign send = host_linked && dirty_q && (request_q == acknowledge_sync);",
         "assign send = host_linked && 1'b1 && (request_q == acknowledge_sync);"),
    # correction macro C3's capture flag ignores a write
    105: ("fhtx_sram_2048x39.sv", "fhtx_sram_2048x39", "fhtx_corr_store.sv", "u_c3",
          "read_q <= read & ~write;",
          "read_q <= read & 1'b1;"),
    # lane 0's clock gate is not opened by the port reset
    108: ("fhtx_clock_gate.sv", "fhtx_clock_gate", "fhtx.sv", "u_lane0_gate",
          "assign gate_enable = enable | reset;",
          "assign gate_enable = enable | 1'b0;"),

    # A residue filter that keeps an empty slot's residue as it moves left of the center,
    # the bad input of m17.sby's datapath proof
    "filter_left_kept": ("fhtx_residue_filter.sv", "fhtx_residue_filter", "fhtx.sv", "u_filter",
                         "keep_left[p] = slot_valid[p+1];",
                         "keep_left[p] = 1'b1;"),

    # Register ports that decode AHB-Lite otherwise, for the run ahb_edges
    "seq_ignored": ("fhtx_regs.sv", "fhtx_regs", "fhtx.sv", "u_regs",
                    "access_q <= hsel && hready && htrans[1];",
                    "access_q <= hsel && hready && htrans == 2'b10;"),
    "busy_taken": ("fhtx_regs.sv", "fhtx_regs", "fhtx.sv", "u_regs",
                   "access_q <= hsel && hready && htrans[1];",
                   "access_q <= hsel && hready && htrans != 2'b00;"),
    "low_address_bits": ("fhtx_regs.sv", "fhtx_regs", "fhtx.sv", "u_regs",
                         "index_q <= haddr[11:2];",
                         "index_q <= (haddr[1:0] == 2'b00) ? haddr[11:2] : 10'h3FF;"),
    "hrdata_ungated": ("fhtx_regs.sv", "fhtx_regs", "fhtx.sv", "u_regs",
                       "if (access_q && !write_q) begin",
                       "if (!write_q) begin"),
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutants.py: expected one match in {where}, found {count}: {old!r}")
    return text.replace(old, new)


def mutated_module(number, rtl):
    file, module, _, _, old, new = MUTANTS[number]
    text = (rtl / file).read_text()
    text = replace_once(text, old, new, file)
    text = re.sub(rf"^module {module}\b", f"module {module}_m{number}", text, count=1, flags=re.M)
    return f"{module}_m{number}.sv", text


def mutated_parent(number, rtl, rename=False):
    _, module, parent, instance, _, _ = MUTANTS[number]
    text = (rtl / parent).read_text()
    parent_module = pathlib.Path(parent).stem
    # The module name of the instance, with or without a parameter list before its name
    pattern = re.compile(rf"^(\s*){module}(\s+(?:#\s*\([^;]*?\)\s*)?{instance}\s*\()", re.M | re.S)
    text, count = pattern.subn(rf"\g<1>{module}_m{number}\g<2>", text)
    if count != 1:
        sys.exit(f"mutants.py: expected one instance {instance} of {module} in {parent}, found {count}")
    if rename:
        text, count = re.subn(rf"^module {parent_module}\b", f"module {parent_module}_m{number}",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"mutants.py: module {parent_module} not found in {parent}")
        return f"{parent_module}_m{number}.sv", text
    return parent, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("number", choices=[str(key) for key in MUTANTS])
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--module", action="store_true", help="write only the mutated module")
    parser.add_argument("--parent", action="store_true",
                        help="with --module, also write the parent renamed, with the mutated instance")
    args = parser.parse_args()
    args.number = int(args.number) if args.number.isdigit() else args.number

    args.out.mkdir(parents=True, exist_ok=True)
    name, text = mutated_module(args.number, args.rtl)
    (args.out / name).write_text(text)
    if args.module:
        if args.parent:
            parent, parent_text = mutated_parent(args.number, args.rtl, rename=True)
            (args.out / parent).write_text(parent_text)
        return
    parent, parent_text = mutated_parent(args.number, args.rtl)
    for source in sorted(args.rtl.glob("*.sv")):
        if source.name != parent:
            (args.out / source.name).write_text(source.read_text())
    (args.out / parent).write_text(parent_text)


if __name__ == "__main__":
    main()
