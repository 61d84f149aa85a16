#!/usr/bin/env python3
import argparse
import sys


def read_table(path):
    """Chain index to (flops, clock domains), from the chain check's table."""
    chains = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) >= 2:
                chains[int(fields[0])] = (int(fields[1]), fields[2] if len(fields) > 2 else "")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="chain table of the reference database")
    parser.add_argument("table", help="chain table of the checked database")
    parser.add_argument("--domain", required=True, help="clock of the chains that take the added flops")
    parser.add_argument("--added", type=int, required=True, help="flops added to those chains in all")
    args = parser.parse_args()

    reference = read_table(args.reference)
    chains = read_table(args.table)
    failures = []
    if not reference:
        failures.append(f"no chains in {args.reference}")
    if sorted(chains) != sorted(reference):
        failures.append(f"chains {len(chains)} against {len(reference)} in the reference")

    added = 0
    changed = []
    for index in sorted(set(chains) & set(reference)):
        length, domains = chains[index]
        reference_length, reference_domains = reference[index]
        if domains != reference_domains:
            failures.append(f"chain {index} is clocked by {domains}, not {reference_domains}")
        if reference_domains == args.domain:
            print(f"chain_{index}_length {reference_length} {length}")
            added += length - reference_length
            if length < reference_length:
                failures.append(f"chain {index} lost {reference_length - length} flops")
        elif length != reference_length:
            changed.append(index)
            print(f"chain_{index}_length {reference_length} {length}")
    if not any(domains == args.domain for _, domains in reference.values()):
        failures.append(f"no {args.domain} chain in the reference")

    print(f"chains_compared {len(set(chains) & set(reference))}")
    print(f"added_flops_{args.domain} {added}")
    print(f"expected_added_flops_{args.domain} {args.added}")
    print(f"other_chains_changed {len(changed)}")
    if added != args.added:
        failures.append(f"added_flops_{args.domain} {added}, not {args.added}")
    if changed:
        failures.append(f"other_chains_changed {' '.join(str(index) for index in changed)}")

    for line in failures:
        print(f"failed {line}")
    if failures:
        sys.exit(1)
    print("chain_lengths pass")


if __name__ == "__main__":
    main()
