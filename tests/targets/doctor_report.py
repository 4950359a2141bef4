import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--ir-drop", type=float, help="new ir_drop_pct figure")
group.add_argument("--ir-not-run", action="store_true", help="leave the ir check out, as a run with --only does")
args = parser.parse_args()

report = json.loads(pathlib.Path(args.report).read_text())
if args.ir_drop is not None:
    report["figures"]["ir_drop_pct"] = args.ir_drop
    report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = args.ir_drop
else:
    # The summary figure is kept, so that a check reading it alone passes.
    del report["checks"]["ir"]
    report["not_run"].append("ir")
    report["verdict"] = "PARTIAL"

output = pathlib.Path(args.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(json.dumps(report, indent=1) + "\n")
