#!/usr/bin/env python3
"""Write bad copies of a level's DEF for the spare check, with one type gone from a cluster or a cluster lost."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402

CONNECTION = re.compile(r"\(\s+(\S+)\s+\S+\s+\)")


def write_without(source, target, removed, empty_nets):
    """Copy a DEF without some components, their net pins and the nets left with no pin."""
    section = None
    dropping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            key = tokens[0] if tokens else ""

            # Section counts
            if section is None and key in ("COMPONENTS", "NETS", "GROUPS"):
                section = key
                if key != "GROUPS":
                    count = int(tokens[1]) - len(removed if key == "COMPONENTS" else empty_nets)
                    line = f"{key} {count} ;\n"
                writer.write(line)
                continue
            if section and tokens[:2] == ["END", section]:
                section = None
                writer.write(line)
                continue

            # Dropped statements
            if key == "-" and len(tokens) > 1:
                name = check_spares.unescape(tokens[1])
                dropping = (section == "COMPONENTS" and name in removed) \
                    or (section == "NETS" and name in empty_nets)
            if dropping:
                dropping = not line.rstrip().endswith(";")
                continue

            # Pins and group members
            if section == "NETS" and "spare_" in line:
                edited = CONNECTION.sub(
                    lambda m: "" if check_spares.unescape(m.group(1)) in removed else m.group(0), line)
                if edited != line:
                    if not edited.strip():
                        continue
                    edited = line[:len(line) - len(line.lstrip())] + " ".join(edited.split()) + "\n"
                writer.write(edited)
                continue
            if section == "GROUPS" and "spare_" in line:
                kept = [t for t in tokens if check_spares.unescape(t) not in removed]
                if kept:
                    indent = line[:len(line) - len(line.lstrip())]
                    writer.write(indent + " ".join(kept) + "\n")
                continue
            writer.write(line)


def nets_left_empty(level, removed):
    return {net for net, connections in level.nets.items()
            if connections and all(owner in removed for owner, _ in connections)}


def reach_without(spares, nearest, cluster, removed):
    """Reach with one cluster out of the complete ones and some of its cells gone."""
    kept = [(cell, distance, near) for cell, (distance, near) in zip(spares.reach_cells, nearest)
            if cell[0] not in removed]
    after = max((distance for _, distance, near in kept if near != cluster), default=0)

    # Only the cells whose nearest cluster this was get a new distance.
    served = [cell for cell, _, near in kept if near == cluster]
    if served:
        remaining = {c: e for c, e in spares.extents().items() if c != cluster}
        distance, _, _ = check_spares.reach(served, remaining)
        if distance is None:
            return None
        after = max(after, distance)
    return after


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="a good, built DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--missing-type", metavar="DEF", help="write the copy with one type gone here")
    parser.add_argument("--lost-cluster", metavar="DEF", help="write the copy without one cluster here")
    parser.add_argument("--type", default="xor2", choices=sorted(check_spares.MASTER_PREFIX))
    parser.add_argument("--reach-limit", type=float, default=check_spares.REACH_LIMIT_UM, help="in um")
    args = parser.parse_args(argv)

    try:
        macros = check_spares.read_lefs(args.lef)
        level = check_spares.read_def(args.def_path)
    except (OSError, ValueError) as error:
        print(f"spares_bad: {error}")
        return 1
    spares = check_spares.Spares(level, macros)
    if spares.failures or not spares.members:
        print(f"spares_bad: {args.def_path} is not a good DEF: " + "; ".join(spares.failures or ["no spares"]))
        return 1
    um = float(level.units)

    complete = sorted(spares.complete())
    nearest = check_spares.nearest_clusters(spares.reach_cells, spares.extents())
    before = max((distance for distance, _ in nearest), default=None)
    if before is None:
        print(f"spares_bad: {args.def_path} has no complete cluster")
        return 1
    limit = args.reach_limit * um
    if before > limit:
        print(f"spares_bad: the reach of {args.def_path} is already {before / um:.2f} um, "
              f"over {args.reach_limit:g} um")

    # ONE TYPE GONE
    # The lowest-numbered cluster whose loss keeps the reach within the limit is taken, so
    # that the case fails on the missing type alone.
    if args.missing_type:
        choice = None
        for cluster in complete:
            removed = {name for name, (kind, _, _) in spares.members[cluster].items() if kind == args.type}
            after = reach_without(spares, nearest, cluster, removed)
            if choice is None or (after is not None and after <= limit < choice[2]):
                choice = (cluster, removed, after if after is not None else float("inf"))
        if choice is None:
            print("spares_bad: no complete cluster")
            return 1
        cluster, removed, after = choice
        write_without(args.def_path, args.missing_type, removed, nets_left_empty(level, removed))
        print(f"missing type: removed the {len(removed)} {args.type} cells of cluster {cluster} "
              f"({spares.clocks[cluster]}), reach {before / um:.2f} um before and {after / um:.2f} um after, "
              f"written to {args.missing_type}")
        if after > limit:
            print(f"missing type: no cluster can lose its {args.type} cells with the reach within "
                  f"{args.reach_limit:g} um, so this case fails on the reach too")

    # LOST CLUSTER
    if args.lost_cluster:
        best = None
        for cluster in complete:
            after = reach_without(spares, nearest, cluster, set(spares.members[cluster]))
            if after is not None and (best is None or after > best[1]):
                best = (cluster, after)
        if best is None or best[1] <= limit:
            worst = f"at most {best[1] / um:.2f} um, without cluster {best[0]}" if best else "no cluster to remove"
            print(f"spares_bad: no single cluster's loss raises the reach above {args.reach_limit:g} um ({worst})")
            return 1
        cluster, after = best
        removed = set(spares.members[cluster])
        write_without(args.def_path, args.lost_cluster, removed, nets_left_empty(level, removed))
        print(f"lost cluster: removed cluster {cluster} ({spares.clocks[cluster]}, {len(removed)} cells), "
              f"reach {before / um:.2f} um before and {after / um:.2f} um after, written to {args.lost_cluster}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
