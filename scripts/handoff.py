#!/usr/bin/env python3
"""Hand-off views of one level from its final database, and their manifest."""
import hashlib
import os
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path


def results(level):
    return Path(f"build/{level}/results/ihp-sg13g2/{level}/base")


def configuration(level):
    with open(f"signoff/{level}.toml", "rb") as file:
        return tomllib.load(file)


def modes(level):
    return [(mode["name"], mode["sdc"]) for mode in configuration(level)["mode"]]


# timing views of the hardened blocks inside the level, which its own
# timing views are computed with
def block_views(level):
    settings = configuration(level)
    found = []
    for macro in settings.get("macro", []):
        for path in macro.get("lib", {}).values():
            for name, value in settings.get("vars", {}).items():
                path = path.replace(f"${name}", value)
            found.append(path)
    return found


CORNERS = ("slow", "typ", "fast")

# capacitance of the nominal extraction at each corner, as sign-off scales it
SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def platform(path):
    return str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2" / path)


# the technology LEF gives the cut resistance, the rules the extraction
def extraction():
    return [platform("lef/sg13g2_tech.lef"), platform("rcx_patterns.rules")]


# whether another level builds this one in as a hardened block
def is_block(level):
    for path in Path("signoff").glob("*.toml"):
        if path.name.endswith(".limits.toml"):
            continue
        with open(path, "rb") as file:
            if any(macro.get("name") == level for macro in tomllib.load(file).get("macro", [])):
                return True
    return False


# file name, the files it is made from, and what it holds
def views(level):
    base = results(level)
    database = str(base / "6_final.odb")
    parasitics = str(base / "6_final.spef")
    level_sdc = f"constraints/{level}.sdc"
    made = [database, *extraction(), "flow/write_view.tcl"]
    merged = "merged modes (test_mode and scan_en free" + (", read by the top's flow and sign-off)" if is_block(level) else ")")
    table = {
        f"{level}.gds": ([str(base / "6_final.gds")], "layout"),
        f"{level}.lef": ([database, "flow/write_view.tcl"], "abstract"),
    }
    for corner in CORNERS:
        extracted = f"sign-off's extraction with capacitance x{SCALE[corner]:g}"
        table[f"{level}_func_{corner}.lib"] = (
            made + ["constraints/modes/func.sdc", level_sdc] + block_views(level),
            f"Liberty, {corner} corner, functional mode (test_mode and scan_en at 0), {extracted}")
        table[f"{level}_{corner}.lib"] = (
            made + [level_sdc] + block_views(level),
            f"Liberty, {corner} corner, {merged}, {extracted}")
    table[f"{level}.v"] = ([str(base / "6_final.v")], "netlist")
    table[f"{level}.spef"] = ([parasitics], "the flow's nominal extraction")
    for mode, files in modes(level):
        table[f"{level}_{mode}.sdc"] = (files, f"constraints of mode {mode}")
    return table


def inputs(level):
    base = results(level)
    files = [str(base / f"6_final.{kind}") for kind in ("odb", "gds", "v", "spef")]
    files += ["flow/write_view.tcl", f"flow/{level}/config.mk", f"signoff/{level}.toml", "scripts/handoff.py"]
    files += extraction()
    for mode, sdc in modes(level):
        files += sdc
    files += block_views(level)
    return list(dict.fromkeys(files))


# GDS records whose payload is the date of writing (BGNLIB, BGNSTR)
GDS_DATED = (0x01, 0x05)


def gds_checksum(path):
    """The checksum of a GDS file without the dates of its library and cells,
    which every merge writes anew: the flow's final step streams the GDS again
    on each run, and new dates alone would rewrite the views."""
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        data = file.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"handoff: {path}: truncated GDS record at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            if data[at:].strip(b"\0"):
                sys.exit(f"handoff: {path}: GDS record of length {length} at byte {at}")
            break
        kind = data[at + 2]
        digest.update(data[at:at + 4] if kind in GDS_DATED else data[at:at + length])
        at += length
    return digest.hexdigest()


def checksum(path):
    if str(path).endswith(".gds"):
        return gds_checksum(path)
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(1 << 20):
            digest.update(block)
    return digest.hexdigest()


def commit(files):
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True, check=True)
        changed = subprocess.run(["git", "status", "--porcelain", "--", *files], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head.stdout.strip() + ("+modified" if changed.stdout.strip() else "")


def stamp(level, out):
    files = inputs(level)
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        sys.exit(f"handoff: {level}: missing {' '.join(missing)} (make {level}-final builds the level)")
    lines = [f"{checksum(path)}  {path}" for path in files]

    stamp_file = out / "inputs.sha256"
    old = stamp_file.read_text().splitlines() if stamp_file.is_file() else []
    absent = [name for name in [*views(level), "manifest.tsv"] if not (out / name).is_file()]
    if lines == old and not absent:
        print(f"handoff: {level}: inputs unchanged, views kept")
        return

    if not old:
        print(f"handoff: {level}: no earlier views")
    for line in lines:
        if old and line not in old:
            print(f"handoff: {level}: changed {line.split('  ', 1)[1]}")
    if old and absent:
        print(f"handoff: {level}: missing {' '.join(absent)}")
    out.mkdir(parents=True, exist_ok=True)
    stamp_file.write_text("\n".join(lines) + "\n")


def write(level, out):
    base = results(level)
    out.mkdir(parents=True, exist_ok=True)
    copies = {
        f"{level}.gds": base / "6_final.gds",
        f"{level}.lef": base / f"{level}.lef",
        f"{level}.v": base / "6_final.v",
        f"{level}.spef": base / "6_final.spef",
    }
    for corner in CORNERS:
        for name in (f"{level}_{corner}.lib", f"{level}_func_{corner}.lib"):
            copies[name] = base / name
    for name, source in copies.items():
        shutil.copyfile(source, out / name)

    # The level's SDC picks its mode from SIGNOFF_MODE, as sign-off sets it,
    # so each file sets it ahead of the two files that sign-off reads.
    for mode, files in modes(level):
        text = [f"# mode {mode} of {level}: {', then '.join(files)}, as sign-off reads them\n",
                f"set ::env(SIGNOFF_MODE) {mode}\n"]
        for path in files:
            text += ["\n", Path(path).read_text()]
        (out / f"{level}_{mode}.sdc").write_text("".join(text))

    table = views(level)
    lines = (out / "inputs.sha256").read_text().splitlines()
    known = {path: digest for digest, path in (line.split("  ", 1) for line in lines)}
    revision = commit([path for path in inputs(level) if not os.path.isabs(path)])
    rows = ["file\tsha256\tsource\tcommit\tcontent"]
    for name, (paths, content) in table.items():
        rows.append(f"{name}\t{checksum(out / name)}\t{' '.join(paths)}\t{revision}\t{content}")
    for path, digest in known.items():
        rows.append(f"{path}\t{digest}\tinput\t{revision}\t")
    (out / "manifest.tsv").write_text("\n".join(rows) + "\n")
    print(f"handoff: {level}: {len(table)} views in {out}")


# stamp: rewrite DIR/inputs.sha256 when an input or a view has changed
# write: copy the views into DIR, with each mode's SDC and the manifest
def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("stamp", "write"):
        sys.exit("usage: handoff.py stamp|write LEVEL DIR")
    command, level, out = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    if command == "stamp":
        stamp(level, out)
    else:
        write(level, out)


if __name__ == "__main__":
    main()
