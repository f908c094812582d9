#!/usr/bin/env python3
"""Copy of release 1.5's patched nce_regs.v with one fault in the sticky error bits."""

import sys

# Each fault: the line that it changes, and what the line becomes
FAULTS = {
    # the refused write is taken from the held answer in the request cycle too
    "request-cycle": ("wire refused_seen = reg_answer_error & reg_write & die_listed & ~reg_req;",
                      "wire refused_seen = reg_answer_error & reg_write & die_listed;"),
    # ADDR_ERROR from the error answer alone, which a refused die map write also raises
    "error-answer": ("            if (address_unlisted) begin",
                     "            if (reg_error) begin"),
    # a read of STATUS clears the bits that its write data has set
    "read-clear": ("wire status_write = write & (word_addr == ADDR_STATUS);",
                   "wire status_write = reg_req & (word_addr == ADDR_STATUS);"),
    # a die map read while ENABLE is set counts as refused
    "read-refused": ("wire refused_seen = reg_answer_error & reg_write & die_listed & ~reg_req;",
                     "wire refused_seen = reg_req & map_refused;"),
    # read-back on a write of STATUS too
    "write-readback": ("                    reg_rdata = {28'd0, status_map_refused, status_addr_error, ~phy_up_core, init_done};",
                       "                    reg_rdata = {28'd0, status_map_refused, status_addr_error, ~phy_up_core, init_done};\n"
                       "                    reg_error = reg_write & status_addr_error;"),
}

source, target, fault = sys.argv[1:4]
old, new = FAULTS[fault]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"eco2_sticky_mutant.py: the line for {fault} is not in {source} once")
open(target, "w").write(text.replace(old, new))
