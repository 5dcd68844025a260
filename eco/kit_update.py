#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_update.py : derive the updated ASAP7 views into build/kit_update
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import functools
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# ---------------------------------------------------------------------------
# The update
# ---------------------------------------------------------------------------
# LEF flavour suffix and Liberty flavour name of each threshold voltage
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_SUFFIX = "_ASAP7_75t_"
BANNED_SIZE = "xp33"
BANNED_BASES = ("XOR2xp5", "XNOR2xp5")

CAPACITANCE_SCALE = {
    "M1": 1.10,
    "M2": 1.10,
    "M3": 1.10,
    "M4": 1.10,
    "M5": 1.10,
    "M6": 1.05,
    "M7": 1.05,
}
CORNERS = ("SS", "TT", "FF")
THREADS = 2


class KitError(Exception):
    pass


def is_banned_base(base):
    return base.endswith(BANNED_SIZE) or base in BANNED_BASES


def split_name(name):
    base, _, flavour = name.rpartition(CELL_SUFFIX)
    return base, flavour


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# ---------------------------------------------------------------------------
# Installed cells
# ---------------------------------------------------------------------------
def liberty_files(platform, flavour, corner):
    library = FLAVOURS[flavour]
    pattern = f"asap7sc7p5t_*_{library}_{corner}_nldm_*.lib*"
    return sorted((platform / "lib" / "NLDM").glob(pattern))


def lef_file(platform, flavour):
    files = sorted((platform / "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
    if len(files) != 1:
        raise KitError(f"expected one cell LEF of flavour {flavour}, found {len(files)}")
    return files[0]


@functools.cache
def liberty_cells(path):
    # zcat and grep in a pipe read the 120 MB of Liberty several times faster than Python's gzip. The pipe runs
    # with pipefail, so that a truncated file fails instead of giving fewer names.
    command = f"set -o pipefail; zcat -f '{path}' | grep -E '^[[:space:]]*cell[[:space:]]*\\('"
    result = subprocess.run(["bash", "-c", command], capture_output=True, text=True)
    if result.returncode != 0:
        raise KitError(f"{path}: unreadable ({result.stderr.strip() or 'no cell group'})")
    return set(re.findall(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", result.stdout))


def read_liberty_names(paths, threads):
    with ThreadPoolExecutor(threads) as pool:
        list(pool.map(liberty_cells, paths))


def lef_cells(path):
    return set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))


def installed_cells(platform, corners, threads):
    """Cell names of each flavour, from the Liberty of each corner and from the LEF."""
    files = {(flavour, corner): liberty_files(platform, flavour, corner) for flavour in FLAVOURS for corner in corners}
    for (flavour, corner), paths in files.items():
        if not paths:
            raise KitError(f"no {FLAVOURS[flavour]} {corner} Liberty in {platform}/lib/NLDM")
    read_liberty_names([path for paths in files.values() for path in paths], threads)
    found = {}
    for flavour in FLAVOURS:
        views = {corner: set().union(*(liberty_cells(path) for path in files[flavour, corner])) for corner in corners}
        views["LEF"] = lef_cells(lef_file(platform, flavour))
        found[flavour] = views
    return found


def all_installed_names(platform, threads=THREADS):
    paths = sorted((platform / "lib" / "NLDM").glob("*.lib*"))
    read_liberty_names(paths, threads)
    names = set()
    for path in paths:
        names |= liberty_cells(path)
    for path in (platform / "lef").glob("*.lef"):
        names |= lef_cells(path)
    return names


def banned_cells(platform, report=print, corners=CORNERS, threads=THREADS):
    """Exact names of the banned cells, checked for every flavour, each corner and the LEF."""
    found = installed_cells(platform, corners, threads)
    banned = set()
    bases_of_flavour = {}
    for flavour, views in found.items():
        per_view = {}
        for view, names in views.items():
            per_view[view] = {name for name in names
                              if name.endswith(CELL_SUFFIX + flavour) and is_banned_base(split_name(name)[0])}
        reference = per_view["LEF"]
        for view, names in per_view.items():
            if names != reference:
                only_lef = sorted(reference - names)
                only_view = sorted(names - reference)
                raise KitError(f"flavour {flavour}: banned cells of {view} differ from the LEF "
                               f"(LEF only {only_lef}, {view} only {only_view})")
        bases = {split_name(name)[0] for name in reference}
        if not any(base.endswith(BANNED_SIZE) for base in bases):
            raise KitError(f"flavour {flavour}: no {BANNED_SIZE} cell installed")
        for base in BANNED_BASES:
            if base not in bases:
                raise KitError(f"flavour {flavour}: {base} not installed")
        bases_of_flavour[flavour] = bases
        banned |= reference
        report(f"  {flavour:<3} {len(reference):3d} cells "
               f"({sum(base.endswith(BANNED_SIZE) for base in bases)} {BANNED_SIZE}, "
               f"{len(bases & set(BANNED_BASES))} XOR2/XNOR2), alike in the LEF and the {', '.join(corners)} Liberty")
    first = bases_of_flavour["R"]
    for flavour, bases in bases_of_flavour.items():
        if bases != first:
            raise KitError(f"flavour {flavour} bans other functions than flavour R: {sorted(bases ^ first)}")
    return sorted(banned)


def dont_use_patterns():
    patterns = []
    for flavour in FLAVOURS:
        patterns.append(f"*{BANNED_SIZE}{CELL_SUFFIX}{flavour}")
        patterns.extend(f"{base}{CELL_SUFFIX}{flavour}" for base in BANNED_BASES)
    return patterns


# ---------------------------------------------------------------------------
# Layer RC
# ---------------------------------------------------------------------------
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\b.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+(-signal|-clock)\b.*-capacitance\s+)(\S+)(.*)$")


def scale_layer_rc(source, target, changes):
    # The -signal and -clock averages belong to no single layer. They take the larger factor, so that placement
    # estimates err on the slow side.
    average_scale = max(CAPACITANCE_SCALE.values())
    seen = set()
    lines = [f"# generated by eco/kit_update.py from {source}; do not edit"]
    for line in source.read_text().splitlines():
        layer_match = LAYER_RC.match(line)
        wire_match = WIRE_RC.match(line)
        if layer_match and layer_match.group(2) in CAPACITANCE_SCALE:
            layer = layer_match.group(2)
            if layer in seen:
                raise KitError(f"{source}: layer {layer} set twice")
            seen.add(layer)
            old = float(layer_match.group(3))
            new = old * CAPACITANCE_SCALE[layer]
            changes[layer]["layer_rc"] = (old, new)
            line = f"{layer_match.group(1)}{new:.6g}{layer_match.group(4)}"
        elif wire_match:
            kind = wire_match.group(2)
            old = float(wire_match.group(3))
            new = old * average_scale
            changes[f"wire {kind}"] = {"layer_rc": (old, new)}
            line = f"{wire_match.group(1)}{new:.6g}{wire_match.group(4)}"
        lines.append(line)
    missing = sorted(set(CAPACITANCE_SCALE) - seen)
    if missing:
        raise KitError(f"{source}: no set_layer_rc capacitance for {missing}")
    for kind in ("-signal", "-clock"):
        if f"wire {kind}" not in changes:
            raise KitError(f"{source}: no set_wire_rc {kind} capacitance")
    target.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Extraction rules
# ---------------------------------------------------------------------------
def routing_layers(platform):
    """Routing layer names in stack order, with their default width, from the technology LEF."""
    files = sorted((platform / "lef").glob("asap7_tech_*.lef"))
    if len(files) != 1:
        raise KitError(f"expected one technology LEF, found {len(files)}")
    layers = []
    width = {}
    layer = None
    for line in files[0].read_text().splitlines():
        words = line.partition("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and layer not in layers:
            layers.append(layer)
        elif words[:1] == ["WIDTH"] and len(words) == 3 and layer not in width:
            width[layer] = float(words[1])
    return layers, width


TABLE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b\s*(\S*)")
DIST_HEADER = re.compile(r"^DIST\s+count\s+\d+\s+width\s+(\S+)")


def scale_rules(source, target, platform, changes):
    layers, lef_width = routing_layers(platform)
    lines = source.read_text().splitlines()
    count = next((int(line.split()[1]) for line in lines if line.startswith("LayerCount")), None)
    if count != len(layers):
        raise KitError(f"{source}: LayerCount {count} against {len(layers)} routing layers in the technology LEF")
    level = {name: index + 1 for index, name in enumerate(layers)}
    scale_of_level = {level[name]: factor for name, factor in CAPACITANCE_SCALE.items()}

    output = []
    metal = None
    kind = None
    over_substrate = False
    in_table = False
    for line in lines:
        header = TABLE_HEADER.match(line)
        dist = DIST_HEADER.match(line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
            over_substrate = kind == "OVER" and header.group(3) == "0"
        elif dist:
            in_table = True
            name = layers[metal - 1]
            if name in CAPACITANCE_SCALE and abs(float(dist.group(1)) - lef_width[name]) > 1e-6:
                raise KitError(f"{source}: Metal {metal} table width {dist.group(1)} is not {name}'s "
                               f"{lef_width[name]}, so the layer order is not the LEF's")
            if kind != "RESOVER" and metal in scale_of_level:
                changes[name]["tables"] += 1
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and kind != "RESOVER" and metal in scale_of_level:
            # Columns: spacing, coupling capacitance, fringe capacitance, resistance
            fields = line.split()
            factor = scale_of_level[metal]
            name = layers[metal - 1]
            old = float(fields[1]) + float(fields[2])
            for column in (1, 2):
                value = float(fields[column])
                if value != 0.0:
                    changes[name]["values"] += 1
                fields[column] = f"{value * factor:.6g}"
            # The first row over the substrate (minimum spacing) stands for the layer in the printout.
            if over_substrate and "rules" not in changes[name]:
                changes[name]["rules"] = (old, float(fields[1]) + float(fields[2]))
            line = " ".join(fields)
        output.append(line)

    for name in CAPACITANCE_SCALE:
        if changes[name]["tables"] == 0 or changes[name]["values"] == 0:
            raise KitError(f"{source}: no capacitance table for {name} (Metal {level[name]})")
        if "rules" not in changes[name]:
            raise KitError(f"{source}: no table of {name} over the substrate (Metal {level[name]} OVER 0)")
    target.write_text("\n".join(output) + "\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
OUTPUTS = ("banned_cells.txt", "dont_use.txt", "setRC.tcl", "rcx_patterns.rules")


def update(platform, out, report):
    report("Banned cells")
    banned = banned_cells(platform, report)
    patterns = dont_use_patterns()
    matched = {name for name in all_installed_names(platform)
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    if matched != set(banned):
        raise KitError(f"dont-use patterns match {sorted(matched ^ set(banned))} beyond the banned list")
    (out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    (out / "dont_use.txt").write_text(" ".join(patterns) + "\n")
    report(f"  total {len(banned)} cells, {len(patterns)} dont-use patterns")

    changes = {layer: {"tables": 0, "values": 0} for layer in CAPACITANCE_SCALE}
    scale_layer_rc(platform / "setRC.tcl", out / "setRC.tcl", changes)
    scale_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules", platform, changes)

    report("Wire capacitance (rules: coupling plus fringe at minimum spacing over the substrate)")
    report(f"  {'layer':<12} {'factor':>6} {'layer RC before':>16} {'after':>12} {'rules before':>13} {'after':>12} "
           f"{'rule tables':>12} {'rule values':>12}")
    for layer, change in changes.items():
        old, new = change["layer_rc"]
        factor = CAPACITANCE_SCALE.get(layer, new / old if old else 1.0)
        rules_old, rules_new = (f"{value:.6g}" for value in change["rules"]) if "rules" in change else ("-", "-")
        tables = change.get("tables", "-")
        values = change.get("values", "-")
        report(f"  {layer:<12} {factor:6.2f} {old:16.6g} {new:12.6g} {rules_old:>13} {rules_new:>12} "
               f"{tables!s:>12} {values!s:>12}")
    report(f"Written to {out}: {' '.join(OUTPUTS)} kit_update.log")


def main():
    parser = argparse.ArgumentParser(description="Derive the kit update's views from the installed ASAP7 platform.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    lines = []

    def report(text):
        print(text)
        lines.append(text)

    status = 0
    try:
        update(args.platform, args.out, report)
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL, {error}", file=sys.stderr)
        lines.append(f"kit_update: FAIL, {error}")
        # Views of an earlier run are removed, so that no stale view is taken for this kit.
        for name in OUTPUTS:
            (args.out / name).unlink(missing_ok=True)
        status = 1
    (args.out / "kit_update.log").write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
