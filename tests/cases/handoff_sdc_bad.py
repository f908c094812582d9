#!/usr/bin/env python3
"""Copy of a stand-alone SDC with a source line, a misspelt port and a changed budget."""

import re
import sys


def main():
    sdc, output = sys.argv[1:3]
    with open(sdc) as file:
        text = file.read()

    # cmd_valid's budget of 4.8 ns becomes 5.8 ns.
    budget = re.compile(r"^(set_input_delay )4\.8000( .* -max .*\[get_ports \{cmd_valid\}\])$", re.M)
    if not budget.search(text):
        sys.exit(f"handoff_sdc_bad.py: {sdc} has no 4.8 ns budget on cmd_valid")
    text = budget.sub(r"\g<1>5.8000\2", text, count=1)

    text = "source /opt/signoff/sdc.tcl\n" + text
    text += "set_output_delay 3.5 -clock [get_clocks {core_clk}] -max [get_ports {ecc_dec_dat[0]}]\n"

    with open(output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
