"""Strict antenna check of a GDS with the kit's antenna deck, changed so that
a driver or diode protects a gate only from the metal that joins it.

usage: antenna_check.py GDS TOPCELL OUTDIR

The run-time copy of the deck goes to OUTDIR with the report and a summary.
A cumulative ratio up to 1.1 times its limit stands (220 against 200 for
metal); any item above that, a report that can't be read or a run that fails
or times out fails the check."""
import os
import re
import subprocess
import sys

import klayout.db  # noqa: F401, binds the geometry types that rdb returns
import klayout.rdb as rdb

STANDING = 1.1
TIMEOUT = 3 * 3600
THREADS = os.environ.get("ANTENNA_THREADS", "4")

gds, topcell, out = sys.argv[1:4]
gds = os.path.abspath(gds)
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)
summary_path = os.path.join(out, "summary.txt")
if os.path.exists(summary_path):
    os.remove(summary_path)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(gds):
    fail(f"{gds} not found")

# deck
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
deck = os.path.join(out, "strict.drc")
with open(deck, "w") as handle:
    subprocess.run(["sed", "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
                    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
                    "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|",
                    os.path.join(decks, "antenna.drc")], stdout=handle, check=True)
text = open(deck).read()
edits = {
    "diode flag cleared": "put('has_diode', 0)" in text and "area(d) > 0.16 ? 1 : 0" not in text,
    "diode joined per layer": '{ "d" => diode, var =>' in text,
    "ratio zero where joined": "area(d) > 0.16 ? 0 : area(#{var})" in text,
    "rule values found": f"script_dir = '{decks}'" in text,
}
for name, done in edits.items():
    if not done:
        fail(f"deck edit not made: {name}")

# run
report = os.path.join(out, "antenna.lyrdb")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
           "-rd", f"report={report}", "-rd", f"threads={THREADS}"]
with open(os.path.join(out, "klayout.log"), "w") as log:
    try:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish in {TIMEOUT} s")
if result.returncode != 0:
    fail(f"klayout exited with {result.returncode} (see {out}/klayout.log)")
if not os.path.isfile(report):
    fail("no report written")

# items, each judged by the cumulative ratio of its own step
STEP_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
              "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
database = rdb.ReportDatabase("antenna")
database.load(report)
lines = []
over = 0
standing = 0
for item in database.each_item():
    category = database.category_by_id(item.category_id())
    name = category.name()
    found = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.description)
    limit = float(found.group(1)) if found else None
    step = name.split("_", 1)[1] if "_" in name else None
    ratio = None
    place = ""
    for value in item.each_value():
        if value.is_polygon():
            place = str(value.polygon().bbox().center())
        elif value.tag_id and database.tag_name(value.tag_id) == STEP_RATIO.get(step):
            ratio = value.float()
    if limit is None or ratio is None or ratio > STANDING * limit:
        over += 1
    else:
        standing += 1
    shown = "no ratio" if ratio is None else f"ratio {ratio:.1f}"
    against = "no limit" if limit is None else f"{limit:g}"
    cell = database.cell_by_id(item.cell_id()).name()
    lines.append(f"{name} in {cell} at {place or 'no place'}: {shown} against {against}")

with open(summary_path, "w") as handle:
    handle.write(f"{gds} ({topcell}): {over} items over {STANDING} times their limit, {standing} standing\n")
    handle.writelines(line + "\n" for line in lines)
print(open(summary_path).read(), end="")
if over:
    fail(f"{over} antenna items over {STANDING} times their limit")
print("PASS")
