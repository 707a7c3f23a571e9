#!/usr/bin/env python3
# Setup slack on both Liberty revisions

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's final timing on the kit's Liberty with "
                                                 "sign-off's on the platform's copy, on sign-off's parasitics.")
    parser.add_argument("kit_report", help="final_timing.tcl report with the kit's Liberty and sign-off's SPEF")
    parser.add_argument("signoff_report", help="sign-off's report.json")
    parser.add_argument("--min-kit", type=float, default=0.0, help="least setup slack on the kit's Liberty (ns)")
    args = parser.parse_args()

    # Read the summary line of the flow's report
    print("kit_timing: reading %s" % args.kit_report, flush=True)
    try:
        with open(args.kit_report) as handle:
            text = handle.read()
    except OSError as error:
        print("FAIL kit_timing: %s" % error)
        return 1
    match = re.search(r"^func\s+slow\s+setup\s+(-?[\d.]+) ns\s+tns\s+(-?[\d.]+) ns\s+hold\s+(-?[\d.]+) ns$", text,
                      flags=re.M)
    if not match:
        print("FAIL kit_timing: no func slow summary line in %s" % args.kit_report)
        return 1
    kit_setup = float(match.group(1))
    endpoint = re.search(r"^Endpoint: (\S+)", text, flags=re.M)

    # Read sign-off's figure
    print("kit_timing: reading %s" % args.signoff_report, flush=True)
    try:
        with open(args.signoff_report) as handle:
            figures = json.load(handle)["figures"]
        signoff_setup = float(figures["setup_slack_func_slow_1p08V_125C_ns"])
    except (OSError, KeyError, ValueError) as error:
        print("FAIL kit_timing: no slow functional setup slack in %s (%s)" % (args.signoff_report, error))
        return 1

    print("%-34s %10s" % ("setup slack, func, slow", "ns"))
    print("%-34s %10.3f  (first reported path ends at %s)" % ("kit Liberty, flow's timing", kit_setup,
                                                 endpoint.group(1) if endpoint else "not printed"))
    print("%-34s %10.3f" % ("platform Liberty, sign-off", signoff_setup))
    print("%-34s %10.3f" % ("difference", kit_setup - signoff_setup))
    if kit_setup < args.min_kit:
        print("FAIL kit_timing: setup slack %.3f ns on the kit's Liberty is below %.3f ns" % (kit_setup, args.min_kit))
        return 1
    print("PASS kit_timing: setup slack %.3f ns on the kit's Liberty, at least %.3f ns" % (kit_setup, args.min_kit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
