import hashlib
import json
import os
import sys
from pathlib import Path


def stop(message):
    print(f"FLAT FAIL {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_design(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                return line.split('"')[1]
    return None


level, corner = sys.argv[1], sys.argv[2]
build = Path("build")
flow_database = build / level / "6_final.odb"
signoff = build / "signoff" / level
source = os.environ.get("FLAT_SOURCE", "signoff")

# SIGN-OFF LAYOUT
# Sign-off renames some instances of the layout before it extracts, so its
# netlist is only ever paired with its own SPEF.
if source == "signoff" and (signoff / "layout" / "final.v").exists():
    netlist = signoff / "layout" / "final.v"
    spef = signoff / "parasitics" / f"{corner.upper()}.spef"
    report = signoff / "report.json"
    if not spef.exists():
        stop(f"{level} {corner}: {spef} is missing beside {netlist}")
    if not report.exists():
        stop(f"{level} {corner}: {report} is missing, so the age of the sign-off layout is unknown")
    recorded = json.loads(report.read_text()).get("inputs", {}).get(str(flow_database))
    if recorded is None:
        stop(f"{level} {corner}: {report} records no {flow_database}")
    if flow_database.exists() and digest(flow_database) != recorded:
        stop(f"{level} {corner}: {flow_database} changed after sign-off ran; run sign-off again or set FLAT_SOURCE=flow")

# FLOW RESULT
else:
    netlist = build / level / "6_final.v"
    spef = build / level / "6_final.spef"
    for path in (netlist, spef):
        if not path.exists():
            stop(f"{level} {corner}: {path} is missing, the level has no routed result")

if spef_design(spef) != level:
    stop(f"{level} {corner}: {spef} holds design {spef_design(spef)}")
print(netlist, spef)
