#!/usr/bin/env python3
# =============================================================================
# eco_bad_hub.py : register hubs with a wrong status mask
# =============================================================================
"""Edits pep_reg_hub.v of a patched rtl/ copy in place with one wrong mask.

make hub-proof-fault runs the status mask proof on each of these hubs, and
the proof must fail on every one. Each edit must match exactly once, so a
change of the hub's status mask stops the script rather than leaving a hub as
it is.
"""
import argparse
import os
import sys

PIN_BITS = ("    assign status_pin_bits = {status_bits[10], status_bits[9:8] & ~{2{marker_mask}},"
            " status_bits[7:0]};\n")
BIST_BIT = "            status_bits[10]  <= bist_failed;\n"
LOW_BITS = "                status_bits[5:0] <= status_bits[5:0] | status_set[5:0];\n"

BAD_HUBS = {
    # STATUS[10], the failed self-test, also taken off the pin
    "pin_bist": (PIN_BITS, PIN_BITS.replace("{status_bits[10],", "{status_bits[10] & ~marker_mask,")),
    # STATUS[2], the parity error, also taken off the pin
    "pin_parity": (PIN_BITS, PIN_BITS.replace(
        "status_bits[7:0]}", "status_bits[7:3], status_bits[2] & ~marker_mask, status_bits[1:0]}")),
    # CONTROL[4] written and read, but every bit still drives the pin
    "pin_none": (PIN_BITS, PIN_BITS.replace(" & ~{2{marker_mask}}", "")),
    # STATUS[10] kept clear while CONTROL[4] is set, so the pin never sees it
    "store_bist": (BIST_BIT, BIST_BIT.replace("bist_failed;", "bist_failed & ~marker_mask;")),
    # A parity error not recorded while CONTROL[4] is set
    "store_parity": (LOW_BITS, LOW_BITS.replace(
        "status_set[5:0];", "(status_set[5:0] & ~{3'd0, marker_mask, 2'd0});")),
}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", choices=sorted(BAD_HUBS))
    parser.add_argument("rtl", nargs="?")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        print(" ".join(sorted(BAD_HUBS)))
        sys.exit(0)
    if not args.name or not args.rtl:
        parser.error("a hub name and an rtl folder are needed")

    old, new = BAD_HUBS[args.name]
    if old == new:
        sys.exit("%s: the edit leaves the hub as it is" % args.name)
    path = os.path.join(args.rtl, "pep_reg_hub.v")
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit("%s: the edited line does not match exactly once in %s:\n%s" % (args.name, path, old))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
