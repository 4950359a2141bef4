import argparse
import pathlib
import re
import sys

SLVT_SHARE_MAX = 25.0
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)

# Fillers, decaps and taps carry no logic and outnumber the logic cells
# three to one after routing, so they are left out of the share. Tie cells
# are logic cells with a flavour of their own and are counted.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\w+|TAPCELL\w*)_ASAP7_75t_")


def fail(message):
    print(f"TARGET FAIL slvt_share: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
parser.add_argument("--block", action="append", default=[], help="a hardened block or macro, not a cell of the level")
args = parser.parse_args()

# NETLIST
path = pathlib.Path(args.netlist)
if not path.is_file():
    fail(f"{path} is missing")
text = path.read_text()

# Escaped names may hold any character, and only the masters are needed.
text = re.sub(r"\\\S+", "escaped_name", text)
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
modules = {found.group(1): found.group(2) for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)}
if args.module not in modules:
    fail(f"module {args.module} not found in {path}")

# MASTERS
counts = {"L": 0, "SL": 0, "R": 0, "SRAM": 0}
physical = 0
blocks = 0
problems = []
statements = modules[args.module].split(";")[1:]
for statement in statements:
    statement = statement.strip()
    if not statement or statement.split()[0] in DECLARATIONS:
        continue
    found = INSTANCE.match(statement)
    if not found:
        problems.append(f"unparsed statement '{statement[:60]}'")
        continue
    master = found.group(1)
    flavour = FLAVOUR.search(master)
    if master in args.block:
        blocks += 1
    elif master in modules:
        problems.append(f"submodule {master} is not counted")
    elif PHYSICAL_ONLY.match(master):
        physical += 1
    elif flavour:
        counts[flavour.group(1)] += 1
    else:
        problems.append(f"master {master} has no threshold flavour")

# VERDICT
cells = sum(counts.values())
print(f"{path}: module {args.module}, {cells:,} cells (L {counts['L']:,}, SL {counts['SL']:,}, R {counts['R']:,}, "
      f"SRAM {counts['SRAM']:,}); left out {physical:,} fillers, decaps and taps and {blocks} blocks")
if problems:
    fail(f"can't count every instance ({len(problems)} left), first: {'; '.join(problems[:3])}")
if cells == 0:
    fail(f"no standard cells in module {args.module}")
share = 100.0 * counts["SL"] / cells
verdict = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
print(f"TARGET {verdict} slvt_share: {counts['SL']:,} of {cells:,} cells SLVT ({share:.1f}%, {SLVT_SHARE_MAX:.0f}% at most)")
sys.exit(0 if verdict == "PASS" else 1)
