import sys


def net_entries(lines):
    """Entries of the NETS section by net name, as (start, end) line ranges."""
    entries = {}
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS\n", start)
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[name] = (first, index)
    return entries


def main():
    patched_path, routed_path, nets_path, output_path = sys.argv[1:5]
    with open(patched_path) as handle:
        patched = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    missing = [name for name in changed if name not in patched_entries or name not in routed_entries]
    if missing:
        sys.exit(f"ECO splice: {len(missing)} changed nets not in both DEFs, first {missing[0]}")

    replacements = {}
    for name in changed:
        first, last = routed_entries[name]
        wiring = routed[first:last]
        if not any("ROUTED" in line for line in wiring):
            sys.exit(f"ECO splice: net {name} has no routed wiring")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], wiring)

    spliced = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, wiring = replacements[index]
            spliced.extend(wiring)
            index = last
        else:
            spliced.append(patched[index])
            index += 1
    with open(output_path, "w") as handle:
        handle.writelines(spliced)
    print(f"ECO splice: {len(changed)} nets take their new wiring, {len(patched_entries) - len(changed)} keep theirs")


if __name__ == "__main__":
    main()
