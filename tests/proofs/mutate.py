#!/usr/bin/env python3
# =============================================================================
# mutate.py : mutated copies of RTL modules for the mutant proofs
# =============================================================================
"""Writes NAME_mutant.v for each mutant below into the folder given.

Each mutant is one that sign-off drew, written back into the RTL text: the
module is renamed with the suffix _mutant and each edit must match exactly
once, so a change in the RTL stops the script. With --apply the mutants of
BENCH_MUTANTS are written in place into a copy of rtl/ instead, for the
planted-fault bench (scripts/mutant_faults.sh), and with --four-state those
of FOUR_STATE_MUTANTS, for the record check (scripts/record_xcheck.sh).
"""
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")

NODE_COMPARE_MUTANT = """
    // Mutant: at level 16, index 1 (bits 3 and 2) the greater term is 0
    function [1:0] compare_mutant;
        input [20:0] x;
        input [20:0] y;
        reg   [31:0] greater;
        reg   [31:0] equal;
        integer      level;
        integer      index;
        begin
            greater = {11'd0, y & ~x};
            equal   = {11'h7FF, ~(x ^ y)};
            for (level = 16; level >= 1; level = level / 2) begin
                for (index = 0; index < level; index = index + 1) begin
                    greater[index] = (level == 16 && index == 1) ? 1'b0
                                   : greater[2 * index + 1] | (equal[2 * index + 1] & greater[2 * index]);
                    equal[index]   = equal[2 * index + 1] & equal[2 * index];
                end
            end
            compare_mutant = {greater[0], equal[0]};
        end
    endfunction

    function later_mutant;
        input [22:0] key;
        input [22:0] reference;
        reg   [1:0]  distance;
        reg   [1:0]  rest;
        begin
            distance     = key[22:21] - reference[22:21];
            rest         = compare_mutant(reference[20:0], key[20:0]);
            later_mutant = (distance == 2'd1) | (distance == 2'd2) | ((distance == 2'd0) & rest[1]);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Input queues
"""

MUTANTS = {
    # pep_chip 9: the root's compare for b_later_now, greater at bits 3:2 stuck at 0
    "node_compare": ("rtl/pep_node.v", "pep_node", [
        ("""
    // -------------------------------------------------------------------------
    // Input queues
""", NODE_COMPARE_MUTANT),
        ("    assign b_later_now = ~passed_valid | later(b_head[22:0], out_item[22:0]);\n",
         "    assign b_later_now = ~passed_valid | later_mutant(b_head[22:0], out_item[22:0]);\n"),
    ]),
    # pep_chip 98: leaf 1's word_marker, ~word_floor stuck at 1
    "leaf_marker": ("rtl/pep_leaf.v", "pep_leaf", [
        ("    assign word_marker   = capture_word[19] & ~word_floor;\n",
         "    assign word_marker   = capture_word[19] & 1'b1;\n"),
    ]),
    # pep_chip 31: access_address[2] stuck at 0 in the upper bound of select_out
    "hub_select": ("rtl/pep_reg_hub.v", "pep_reg_hub", [
        ("(access_address[3:0] >= 4'hA) && (access_address[3:0] <= 4'hC);\n",
         "(access_address[3:0] >= 4'hA) && ({access_address[3], 1'b0, access_address[1:0]} <= 4'hC);\n"),
    ]),
    # pep_beam 93: u_finder.list_done is never reset
    "finder_done": ("rtl/pep_finder.v", "pep_finder", [
        ("            list_done     <= 1'b0;\n", ""),
        ("            list_done     <= flush_delayed;\n", ""),
        ("    always @(posedge sequence_clk) begin\n        address_delayed",
         "    always @(posedge clk)\n        list_done <= flush_delayed;\n\n"
         "    always @(posedge sequence_clk) begin\n        address_delayed"),
    ]),
    # pep_chip 111: beam A's u_window.sub_bank inverted on its way to item_bank
    "window_bank": ("rtl/pep_window.v", "pep_window", [
        ("        item_bank <= sub_bank;\n", "        item_bank <= ~sub_bank;\n"),
    ]),
    # pep_chip 95: the root's b_later after a move, select_b stuck at 0 in ~select_b
    "node_later": ("rtl/pep_node.v", "pep_node", [
        ("            b_later <= move ? (~select_b & ~heads_tied) : (~b_change & b_later_now);\n",
         "            b_later <= move ? (~1'b0 & ~heads_tied) : (~b_change & b_later_now);\n"),
    ]),
    # pep_beam 1: u_window.frame_age[2] inverted at the register output
    "window_age": ("rtl/pep_window.v", "pep_window", [
        ("    reg  [12:0] frame_age;\n",
         "    reg  [12:0] frame_age_q;\n    wire [12:0] frame_age = frame_age_q ^ 13'd4;\n"),
        ("            frame_age <= 13'd0;\n        else if (complete)\n            frame_age <= 13'd0;\n",
         "            frame_age_q <= 13'd0;\n        else if (complete)\n            frame_age_q <= 13'd0;\n"),
        ("            frame_age <= frame_age + 13'd1;\n",
         "            frame_age_q <= frame_age + 13'd1;\n"),
    ]),
    # pep_chip 92: beam B's multiply gate enable with 'multiplier != 8'd0' inverted
    "finder_multiply": ("rtl/pep_finder.v", "pep_finder", [
        ("                      | (multiplier != 8'd0) | (multiplicand != 24'd0)),\n",
         "                      | (multiplier == 8'd0) | (multiplicand != 24'd0)),\n"),
    ]),
}


# Edits that change what the module shows, one per proof, to see each proof
# fail: run.sh --bad writes these in place of the mutants
BAD = {
    "window_age":   [(old, new.replace("13'd4", "13'd1")) for old, new in MUTANTS["window_age"][2]],
    "node_compare": [("            b_credit  <= b_pop;\n", "            b_credit  <= 1'b0;\n")],
    "node_later":   [("            b_credit  <= b_pop;\n", "            b_credit  <= 1'b0;\n")],
    "leaf_marker":  [("    assign word_marker   = capture_word[19] & ~word_floor;\n",
                      "    assign word_marker   = capture_word[19] | word_floor;\n")],
    "hub_select":   [("(access_address[3:0] >= 4'hA) && (access_address[3:0] <= 4'hC);\n",
                      "(access_address[3:0] >= 4'h9) && (access_address[3:0] <= 4'hC);\n")],
    "finder_done":  [("            list_done     <= flush_delayed;\n", "            list_done     <= flush;\n")],
    "window_bank":  [("        item_bank <= sub_bank;\n", "        item_bank <= 1'b0;\n")],
    "finder_multiply": [("            if (multiply_step == 4'd1)\n", "            if (multiply_step == 4'd2)\n")],
}


# Release 1.2's self-test mutants that only a planted memory fault shows.
# Each is run through the planted-fault bench at the level given, with its
# edits by file.
BENCH_MUTANTS = {
    # pep_beam 20: fault_pass stuck at 0 where the first fault is recorded
    "mbist_fault_pass": ("beam", [("rtl/pep_mbist.v", [
        ("                fault_pass       <= record_code[4];\n",
         "                fault_pass       <= 1'b0;\n"),
    ])]),
    # pep_beam 31: bit 15 of first_bits stuck at 1 in the pass-1 branch
    "mbist_first_bits": ("beam", [("rtl/pep_mbist.v", [
        ("                    first_bits  = read_data_a[memory*WIDTH +: WIDTH] ^ check_expected;\n",
         "                    first_bits  = (read_data_a[memory*WIDTH +: WIDTH] ^ check_expected) | (1 << 15);\n"),
    ])]),
    # pep_beam 105: pass inverted where an element other than 5 ends, so
    # the pass bit toggles after every element
    "mbist_pass": ("beam", [("rtl/pep_mbist.v", [
        ("                        element <= element + 3'd1;\n",
         "                        element <= element + 3'd1;\n                        pass    <= ~pass;\n"),
    ])]),
    # pep_chip 98: FIFO 7's capture_frozen input stuck at 1. Sign-off drew
    # it in that one instance, so a parameter carries it down from
    # u_port_b to channel 3 and the other seven FIFOs stay as written.
    "fifo_frozen": ("chip", [
        ("rtl/pep_fifo.v", [
            ("module pep_fifo (\n",
             "module pep_fifo #(\n    parameter MUTANT = 0\n) (\n"),
            ("            capture_frozen <= bist_select_data & (capture_frozen | mismatch_now);\n",
             "            capture_frozen <= MUTANT ? 1'b1 : bist_select_data & (capture_frozen | mismatch_now);\n"),
        ]),
        ("rtl/pep_port.v", [
            ("module pep_port (\n",
             "module pep_port #(\n    parameter MUTANT_CHANNEL = 4\n) (\n"),
            ("            pep_fifo u_fifo (\n",
             "            pep_fifo #(\n                .MUTANT (channel == MUTANT_CHANNEL)\n            ) u_fifo (\n"),
        ]),
        ("rtl/pep_core.v", [
            ("    pep_port u_port_b (\n",
             "    pep_port #(\n        .MUTANT_CHANNEL (3)\n    ) u_port_b (\n"),
        ]),
    ]),
}


# Mutants that Verilator cannot show, because it folds an out-of-range select
# back into range. Each is applied to a copy of rtl/ for a four-state check in
# Icarus, named here with its level.
FOUR_STATE_MUTANTS = {
    # pep_beam 28 of release 1.1: bit 1 of the record's candidate step
    # inverted, so candidate 0 is followed by 3, outside CANDIDATES = 2
    "record_candidate": ("beam", [("rtl/pep_record.v", [
        ("                        candidate <= candidate + 3'd1;\n",
         "                        candidate <= (candidate + 3'd1) ^ 3'd2;\n"),
    ])]),
}


def apply(name, rtl, table=BENCH_MUTANTS):
    _, files = table[name]
    texts = {}
    for path, edits in files:
        target = os.path.join(rtl, os.path.basename(path))
        with open(target) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit("%s: edit does not match exactly once in %s:\n%s" % (name, path, old))
            text = text.replace(old, new)
        texts[target] = text

    # Written only once every file has matched
    for target, text in texts.items():
        with open(target, "w") as handle:
            handle.write(text)


def write(name, out, bad=False, rtl=os.path.join(ROOT, "rtl")):
    path, module, edits = MUTANTS[name]
    if bad:
        edits = BAD[name]
    with open(os.path.join(rtl, os.path.basename(path))) as handle:
        text = handle.read()
    edits = [("module %s " % module, "module %s_mutant " % module)] + edits
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit("%s: edit does not match exactly once in %s:\n%s" % (name, path, old))
        text = text.replace(old, new)
    with open(os.path.join(out, name + "_mutant.v"), "w") as handle:
        handle.write("// mutant %s of %s, written by tests/proofs/mutate.py\n" % (name, path))
        handle.write(text)


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("out", nargs="?")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--apply", metavar="NAME", choices=sorted(BENCH_MUTANTS))
    parser.add_argument("--bench-list", action="store_true")
    parser.add_argument("--four-state", metavar="NAME", choices=sorted(FOUR_STATE_MUTANTS))
    args = parser.parse_args()

    if args.bench_list:
        for each in sorted(BENCH_MUTANTS):
            print(each, BENCH_MUTANTS[each][0])
        sys.exit(0)
    if args.apply:
        apply(args.apply, args.rtl)
        sys.exit(0)
    if args.four_state:
        apply(args.four_state, args.rtl, FOUR_STATE_MUTANTS)
        sys.exit(0)

    if not args.out:
        parser.error("an output folder is needed")
    os.makedirs(args.out, exist_ok=True)
    for each in args.names or sorted(MUTANTS):
        write(each, args.out, args.bad, args.rtl)
