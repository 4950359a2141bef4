import argparse
import hashlib
import json
import math
import pathlib
import sys
import tomllib

IR_DROP_SUM_MAX = 2.0
RAN = ("pass", "fail", "open")

parser = argparse.ArgumentParser()
parser.add_argument("--tile-report", default="build/signoff/ulc_tile/report.json")
parser.add_argument("--top-report", default="build/signoff/ulc_top/report.json")
args = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"TARGET {'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


# A configuration may tighten its included limit, never loosen it.
def level_settings(level):
    config = tomllib.loads(pathlib.Path(f"signoff/{level}.toml").read_text())
    limits = []
    pending = [config]
    while pending:
        table = pending.pop()
        if "ir_drop_pct" in table.get("limits", {}):
            limits.append(float(table["limits"]["ir_drop_pct"]))
        includes = table.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(tomllib.loads(pathlib.Path(include).read_text()))
    return config.get("files", {}).get("odb"), min(limits) if limits else None


def level_drop(level, path):
    check = f"ir_drop_{level}"
    path = pathlib.Path(path)
    if not path.is_file():
        verdict(check, False, f"{path} is missing, so the whole signoff run of {level} has not been made")
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        verdict(check, False, f"{path} can't be read ({error})")
        return None

    # VERDICT LINES
    name = report.get("name")
    print(f"{path}: SIGNOFF {report.get('verdict')} {name}" + (", early run" if report.get("early") else ""))
    ir = report.get("checks", {}).get("ir")
    if ir is not None:
        items = "; ".join(f"{item.get('name')} {item.get('text')}" for item in ir.get("items", []))
        print(f"{path}: ir {ir.get('status')}: {items}")
    if name != level:
        verdict(check, False, f"{path} is the report of {name}, not of {level}")
        return None
    if report.get("early") or "ir" in report.get("not_run", []) or ir is None or ir.get("status") not in RAN:
        status = "not run" if ir is None else ir.get("status")
        verdict(check, False, f"the ir check did not run in {path} ({status})")
        return None

    # RUN AGAINST THE CURRENT DATABASE
    try:
        database, limit = level_settings(level)
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdict(check, False, f"signoff configuration of {level} can't be read ({error})")
        return None
    if database is None or limit is None:
        verdict(check, False, f"signoff/{level}.toml gives no final database or no ir_drop_pct limit")
        return None
    if not pathlib.Path(database).is_file():
        verdict(check, False, f"{database} is missing")
        return None
    recorded = report.get("inputs", {}).get(database)
    if recorded != hashlib.sha256(pathlib.Path(database).read_bytes()).hexdigest():
        verdict(check, False, f"{path} was not made on the current {database}")
        return None

    # FIGURE
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool) or not math.isfinite(figure) or figure < 0:
        verdict(check, False, f"no usable ir_drop_pct figure in {path} ({figure!r})")
        return None
    verdict(check, figure <= limit, f"{figure:.3f}% on the worse rail ({limit}% at most)")
    return figure


# The sum adds each level's worse rail, which may be VDD at one level and
# VSS at the other, so it is never below the drop of either rail.
tile = level_drop("ulc_tile", args.tile_report)
top = level_drop("ulc_top", args.top_report)
if tile is None or top is None:
    missing = " and ".join(level for level, figure in (("ulc_tile", tile), ("ulc_top", top)) if figure is None)
    verdict("ir_drop_sum", False, f"no sum without the figure of {missing}")
else:
    total = tile + top
    verdict("ir_drop_sum", total <= IR_DROP_SUM_MAX,
            f"tile {tile:.3f}% + top {top:.3f}% = {total:.3f}% ({IR_DROP_SUM_MAX}% at most)")

print(f"TARGETS {'PASS' if failures == 0 else 'FAIL'} ir_drop: {failures} failed")
sys.exit(0 if failures == 0 else 1)
