import argparse
import hashlib
import json
import os
import shutil
import sys

FALLBACK = ("run the whole sign-off on this layout first (make signoff), or build the views on the "
            "router's extraction with make handoff HANDOFF_PARASITICS=own")


def fail(message):
    sys.exit(f"signoff_parasitics: {message}; {FALLBACK}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def same_content(first, second):
    if not os.path.exists(second) or os.path.getsize(first) != os.path.getsize(second):
        return False
    with open(first, "rb") as a, open(second, "rb") as b:
        while True:
            block = a.read(1 << 20)
            if block != b.read(1 << 20):
                return False
            if not block:
                return True


def header(path):
    fields = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                fields["nets"] = True
                break
            if line.startswith(("*DESIGN ", "*C_UNIT ")):
                key, value = line.split(None, 1)
                fields[key] = value.strip()
    return fields


parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off's output folder of the design")
parser.add_argument("--def", dest="def_file", required=True, help="the layout the views are built from")
parser.add_argument("--design", required=True)
parser.add_argument("views", nargs="+", metavar="CORNER=SPEF", help="hand-off SPEF to write for each corner")
args = parser.parse_args()

# SIGN-OFF'S RUN
report_path = os.path.join(args.run, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing, so no sign-off run is left to take the parasitics from")
try:
    report = json.load(open(report_path))
    inputs = report["inputs"]
    parasitics = report["checks"]["parasitics"]
except (ValueError, KeyError, TypeError) as error:
    fail(f"{report_path} cannot be read ({error!r})")

# Every sign-off run empties its folder first, and a partial one may leave a report without
# extraction or from another layout, so the run must name this DEF and have passed the check.
layout = sha256(args.def_file)
if layout not in inputs.values():
    fail(f"{report_path} is of another layout: none of its inputs has the hash of {args.def_file}")
if parasitics.get("status") != "pass":
    fail(f"{report_path}: the parasitics check of that run is '{parasitics.get('status')}', not pass")
extracted = [item["name"] for item in parasitics.get("items", [])]

# ONE FILE A CORNER
for view in args.views:
    corner, _, target = view.partition("=")
    names = [name for name in extracted if name.split("_")[0] == corner]
    if len(names) != 1:
        fail(f"sign-off extracted {extracted}, so no single corner of it is '{corner}'")
    source = os.path.join(args.run, "parasitics", names[0] + ".spef")
    if not os.path.isfile(source):
        fail(f"{source} is missing")
    fields = header(source)
    if fields.get("*DESIGN") != f'"{args.design}"' or "*C_UNIT" not in fields or not fields.get("nets"):
        fail(f"{source} is no SPEF of {args.design} with a capacitance unit and nets")

    if same_content(source, target):
        state = f"{target} holds it already"
    else:
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copyfile(source, target + ".part")
        os.replace(target + ".part", target)
        state = f"copied to {target}"
    print(f"HANDOFF parasitics {corner}: {source} (C_UNIT {fields['*C_UNIT']}), {state}")
