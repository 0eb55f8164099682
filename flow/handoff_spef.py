#!/usr/bin/env python3
"""Corner parasitics from one nominal extraction, with every capacitance scaled."""

import argparse
import re
import sys


def count_models(rules):
    with open(rules) as handle:
        return sum(1 for line in handle if re.match(r"DensityModel\s+\d+\s*$", line))


def scale_spef(source, target, factor, note):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
            if line.startswith("*L_UNIT"):
                out.write(f"\n// {note}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SPEF of the nominal extraction")
    parser.add_argument("target", help="SPEF to write")
    parser.add_argument("--factor", type=float, required=True, help="factor on every capacitance")
    parser.add_argument("--rules", required=True, help="extraction rules that the source was made with")
    parser.add_argument("--corner", required=True, help="corner name, for the note in the file")
    args = parser.parse_args()

    # Scaling stands in for a corner extraction only while the rules hold
    # a single, nominal model; with more, each corner must be extracted.
    models = count_models(args.rules)
    if models != 1:
        sys.exit(f"{args.rules} holds {models} models; extract each corner with its own model instead")

    note = (f"{args.corner} corner: nominal extraction ({args.rules}, its only model) "
            f"with every capacitance times {args.factor:g}; resistance as extracted")
    scale_spef(args.source, args.target, args.factor, note)


if __name__ == "__main__":
    main()
