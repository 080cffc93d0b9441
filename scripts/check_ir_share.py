#!/usr/bin/env python3
"""Block share of the static IR drop"""

import argparse
import json
import sys

# The block's share of the 3% limit, from the integration notes (section Power)
BLOCK_SHARE_PCT = 2.0


def main():
    parser = argparse.ArgumentParser(description="hold sign-off's IR drop to the block's share")
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--share", type=float, default=BLOCK_SHARE_PCT)
    args = parser.parse_args()

    # Read the figure; a missing report or figure is a failure
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        drop = float(figures["ir_drop_pct"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_ir_share: cannot read ir_drop_pct from {args.report}: {error}")
        print("check_ir_share: FAIL")
        return 2

    # Compare with the share
    verdict = "PASS" if drop <= args.share else "FAIL"
    print(f"check_ir_share: static drop {drop:.3f}% against the block's share of {args.share:.1f}%")
    print(f"check_ir_share: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
