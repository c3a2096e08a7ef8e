#!/usr/bin/env python3
"""Compare two SPEF files of one layout per net, and the delays of its worst setup paths under each."""

import argparse
import statistics
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# Below these floors a difference is judged against the floor, so that a net of a few
# tenths of a femtofarad or a few ohms cannot fail on rounding (1 fF, one via of 20 ohm).
CAP_FLOOR_FF = 1.0
RES_FLOOR_OHM = 20.0
LIMIT = 0.05


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net, by its real name."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise ValueError(f"{path}: *D_NET before the units")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = [float(words[2]) * cap_scale, 0.0]
                nets[name] = net
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END"):
                section = None
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif section == "res":
                net[1] += float(words[3]) * res_scale
    if not nets:
        raise ValueError(f"{path}: no *D_NET found")
    return nets


def difference(candidate, reference, floor):
    return (candidate - reference) / max(abs(reference), floor)


def percentiles(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return "min {:+.1%}  p5 {:+.1%}  median {:+.1%}  p95 {:+.1%}  max {:+.1%}".format(
        ordered[0], pick(0.05), statistics.median(ordered), pick(0.95), ordered[-1])


def read_paths(path):
    """Start, end and delay (ps) of each path, in the order written."""
    paths = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            start, end, delay, slack = fields
            paths.append((start, end, float(delay), float(slack)))
    if not paths:
        raise ValueError(f"{path}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="sign-off's extraction")
    parser.add_argument("candidate", help="the extraction to judge")
    parser.add_argument("--reference-paths", help="worst setup paths timed on the reference")
    parser.add_argument("--candidate-paths", help="the same paths timed on the candidate")
    parser.add_argument("--worst", type=int, default=10, help="nets and paths to list")
    options = parser.parse_args()

    failed = False
    reference = read_spef(options.reference)
    candidate = read_spef(options.candidate)

    # nets
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    print(f"nets: {len(reference)} in the reference, {len(candidate)} in the candidate, "
          f"{len(missing)} missing, {len(extra)} extra")
    for name in missing[:options.worst]:
        print(f"missing net: {name}")
    if missing:
        failed = True

    # A net that only one side lists passes if it carries less than the floor, such as an unread input port that
    # one extractor writes with its pin alone and the other leaves out.
    for name in extra:
        cap, res = candidate[name]
        small = cap < CAP_FLOOR_FF and res < RES_FLOOR_OHM
        print(f"extra net: {name}, {cap:.3f} fF, {res:.1f} ohm{', under the floor' if small else ''}")
        if not small:
            failed = True

    shared = sorted(set(reference) & set(candidate))
    rows = []
    for name in shared:
        ref_cap, ref_res = reference[name]
        cand_cap, cand_res = candidate[name]
        rows.append((name, ref_cap, cand_cap, difference(cand_cap, ref_cap, CAP_FLOOR_FF),
                     ref_res, cand_res, difference(cand_res, ref_res, RES_FLOOR_OHM)))
    print(f"capacitance: {percentiles([row[3] for row in rows])} (floor {CAP_FLOOR_FF:g} fF)")
    print(f"resistance:  {percentiles([row[6] for row in rows])} (floor {RES_FLOOR_OHM:g} ohm)")

    for label, column, unit, count_column in (("capacitance", 3, "fF", 1), ("resistance", 6, "ohm", 4)):
        over = [row for row in rows if abs(row[column]) > LIMIT]
        print(f"{label}: {len(over)} of {len(rows)} nets differ by more than {LIMIT:.0%}")
        if over:
            failed = True
        for row in sorted(over, key=lambda row: -abs(row[column]))[:options.worst]:
            print(f"  {row[0]}: {row[count_column]:.3f} {unit} reference, {row[count_column + 1]:.3f} {unit} candidate, "
                  f"{row[column]:+.1%}")

    # paths
    if options.reference_paths or options.candidate_paths:
        ref_paths = read_paths(options.reference_paths)
        cand_paths = {(start, end): (delay, slack) for start, end, delay, slack in read_paths(options.candidate_paths)}
        changes = []
        for start, end, delay, slack in ref_paths:
            if (start, end) not in cand_paths:
                print(f"path not timed on the candidate: {start} -> {end}")
                failed = True
                continue
            cand_delay, cand_slack = cand_paths[(start, end)]
            changes.append(((cand_delay - delay) / delay, start, end, delay, cand_delay, slack, cand_slack))
        print(f"paths: {len(changes)} of the worst {len(ref_paths)} setup paths, data path delay "
              f"{percentiles([change[0] for change in changes])}")
        over = [change for change in changes if abs(change[0]) > LIMIT]
        print(f"paths: {len(over)} differ by more than {LIMIT:.0%}")
        if over:
            failed = True
        for change in sorted(changes, key=lambda change: -abs(change[0]))[:options.worst]:
            print(f"  {change[1]} -> {change[2]}: {change[3]:.1f} ps reference, {change[4]:.1f} ps candidate "
                  f"({change[0]:+.1%}), slack {change[5]:.1f} and {change[6]:.1f} ps")

    print(f"parasitics: {'FAIL' if failed else 'PASS'} {options.candidate} against {options.reference}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"parasitics: FAIL {error}")
        sys.exit(1)
