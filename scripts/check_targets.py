#!/usr/bin/env python3
"""Hold a level's layout to the targets that the sign-off does not measure."""

import argparse
import glob
import os
import re
import sys
import tomllib

from check_floorplan import (CHANNEL_LIMIT, FILL, PROJECT_DIR, TARGETS, UTILIZATION_TOLERANCE, Report,
                             area_figures, kit_lefs, macro_names, read_def, read_lef_sizes, top_channels)

SLVT_LIMIT = 25.0
TAPS = ("TAPCELL",)
CORNERS = ("ss", "tt", "ff")


def level_modes(level):
    """Mode names and the SDCs that the level's sign-off configuration gives them."""
    with open(os.path.join(PROJECT_DIR, "signoff", f"{level}.toml"), "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    return [mode["name"] for mode in modes], {project_path(sdc) for mode in modes for sdc in mode.get("sdc", [])}


def project_path(path):
    return path if os.path.isabs(path) else os.path.join(PROJECT_DIR, path)


def shown(path):
    return os.path.relpath(path, PROJECT_DIR) if path.startswith(PROJECT_DIR + os.sep) else path


def clock_path_limits(sdc_files):
    """Files read, each set_max_transition -clock_path as (SDC, file, ps, clocks or None for all), and faults."""
    pending = [(project_path(path), project_path(path)) for path in sdc_files]
    read, limits, faults = [], [], []
    while pending:
        path, root = pending.pop(0)
        if path in read:
            continue
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            faults.append(f"{shown(path)} can't be read ({error.strerror})")
            continue
        read.append(path)
        numbers = dict(re.findall(r"^\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", text, re.M))
        commands = []
        for number, line in enumerate(text.splitlines(), 1):
            if commands and commands[-1][1].endswith("\\"):
                commands[-1] = (commands[-1][0], commands[-1][1][:-1] + " " + line)
            else:
                commands.append((number, line))

        for number, line in commands:
            code = re.split(r";\s*#", line)[0]
            if code.lstrip().startswith("#"):
                continue

            sourced = re.match(r"\s*source\s+(\S+)", code)
            if sourced:
                target = sourced.group(1).strip("{}\"")
                if re.search(r"[$\[]", target):
                    faults.append(f"{shown(path)}:{number} sources {target}, which can't be resolved")
                else:
                    pending.append((project_path(target), root))

            for command in re.finditer(r"\bset_max_transition\b([^;]*)", code):
                words = re.findall(r"\[[^\]]*\]|\{[^}]*\}|\S+", command.group(1))
                if "-clock_path" not in words:
                    continue
                operands = [word for word in words if word not in ("-clock_path", "-data_path", "-rise", "-fall")]
                value = operands[0] if operands else ""
                if value.startswith("$"):
                    value = numbers.get(value[1:], value)
                try:
                    limit = float(value)
                except ValueError:
                    faults.append(f"{shown(path)}:{number} sets a clock-path slew limit of '{value}', "
                                  "which is not a number")
                    continue
                named = re.match(r"\[\s*get_clocks\s+(.*)\]$", operands[1]) if len(operands) > 1 else None
                clocks = named.group(1).strip("{} ").split() if named else None
                limits.append((root, path, limit, clocks))
    return read, limits, faults


def read_clock_slews(path):
    """Rows of 'corner mode clock pin slew_ps'; lines starting with # are comments."""
    rows, faults = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                corner, mode, clock, pin, slew = words
                rows.append((corner, mode, clock, pin, float(slew)))
            except ValueError:
                faults.append(f"{shown(path)}:{number} is not 'corner mode clock pin slew_ps'")
    return rows, faults


def check_clock_slew(report, arguments):
    modes, level_sdcs = level_modes(arguments.level)
    sdc_files = arguments.sdc or sorted(glob.glob(os.path.join(PROJECT_DIR, "constraints", "*.sdc")))
    if not sdc_files:
        report.check(False, "clock-path slew: no SDC found to read", "clock_slew")
        return
    read, limits, faults = clock_path_limits(sdc_files)
    if faults:
        report.check(False, "clock-path slew: " + "; ".join(faults), "clock_slew")
        return
    listed = ", ".join(shown(path) for path in read)
    if not limits:
        report.check(True, "clock-path slew: no SDC sets set_max_transition -clock_path, so there is no limit "
                     f"to measure (read {listed})", "clock_slew")
        return

    # every SDC is read, but only this level's own SDCs, or those given, bind it
    limits = [limit[1:] for limit in limits if arguments.sdc or limit[0] in level_sdcs]
    if not limits:
        report.check(True, "clock-path slew: no SDC of this level sets set_max_transition -clock_path, so there is "
                     f"no limit to measure (read {listed})", "clock_slew")
        return
    stated = "; ".join(f"limit {limit:g} ps on {'every clock' if clocks is None else ' '.join(clocks)} "
                       f"from {shown(source)}" for source, limit, clocks in limits)
    if not arguments.clock_slews or not os.path.exists(arguments.clock_slews):
        given = f"{arguments.clock_slews} does not exist" if arguments.clock_slews else "no clock slew report was given"
        report.check(False, f"clock-path slew: {stated}, and {given}", "clock_slew")
        return
    rows, faults = read_clock_slews(arguments.clock_slews)
    if faults:
        report.check(False, f"clock-path slew: {stated}, but " + "; ".join(faults[:3]), "clock_slew")
        return

    # limits are not told apart by mode, because the SDC's own mode switches are not evaluated
    judged, missing = [], []
    for row in rows:
        applying = [limit for _, limit, clocks in limits if clocks is None or row[2] in clocks]
        if applying:
            judged.append(row + (min(applying),))
    for _, _, clocks in limits:
        for corner in arguments.corners:
            for mode in modes:
                if not any(row[0] == corner and row[1] == mode and (clocks is None or row[2] in clocks)
                           for row in judged):
                    missing.append(f"{corner} {mode}" + ("" if clocks is None else f" {' '.join(clocks)}"))
    if not judged:
        report.check(False, f"clock-path slew: {stated}, and the report holds no pin of those clocks", "clock_slew")
        return
    over = [row for row in judged if row[4] > row[5]]
    worst = max(judged, key=lambda row: row[4] - row[5])
    text = (f"clock-path slew worst {worst[4]:.1f} ps at {worst[3]} ({worst[0]} {worst[1]}, limit {worst[5]:g} ps), "
            f"{len(over)} of {len(judged)} pins over, {stated}")
    if missing:
        text += f", no pins at {', '.join(dict.fromkeys(missing))}"
    report.check(not over and not missing, text, "clock_slew")


def stop(report, text, item):
    report.check(False, text, item)
    print(f"{report.misses} misses")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted({level for level, _ in TARGETS}))
    parser.add_argument("--variant", default="base", choices=["base", "strip"])
    parser.add_argument("--design", help="name in the report and in signoff/pending (default: level-variant)")
    parser.add_argument("--lef", action="append", default=[],
                        help="partition abstract for the top (default: those under build/)")
    parser.add_argument("--sdc", action="append", default=[], help="SDC to read (default: constraints/*.sdc)")
    parser.add_argument("--clock-slews", help="clock pin slews from static timing, as 'corner mode clock pin slew_ps'")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners that the slews must cover")
    parser.add_argument("--no-pending", action="store_true",
                        help="judge a test case without the project's rows in signoff/pending")
    parser.add_argument("--placed", required=True,
                        help="the level's placed layout (6_place.def), on which utilization is judged")
    parser.add_argument("def_file", help="the level's final layout (final.def)")
    arguments = parser.parse_args()

    variant = "base" if arguments.level == "bin_partition" else arguments.variant
    target = TARGETS[(arguments.level, variant)]
    design_name = arguments.design or (
        arguments.level if arguments.level == "bin_partition" else f"{arguments.level}-{variant}")
    report = Report(design_name, script="check_targets", use_pending=not arguments.no_pending)
    print(f"{arguments.placed} and {arguments.def_file}: {design_name}")

    lefs = arguments.lef
    if arguments.level == "binner" and not lefs:
        lefs = [os.path.join(PROJECT_DIR, "build", "bin_partition", "abstract", "bin_partition.lef"),
                os.path.join(PROJECT_DIR, "build", f"setup_partition-{variant}", "abstract", "setup_partition.lef")]
    absent = [path for path in lefs if not os.path.exists(path)]
    if absent:
        return stop(report, f"no LEF at {', '.join(absent)}", "lef")
    sizes, lef_pins = read_lef_sizes(kit_lefs(lefs))
    layouts = {}
    for stage, path in (("placed", arguments.placed), ("routed", arguments.def_file)):
        try:
            layouts[stage] = read_def(path, with_nets=False)
        except (OSError, AttributeError):
            return stop(report, f"{path} can't be read as a DEF with units and a die area", "def")
        unknown = sorted({master for master, _ in layouts[stage]["components"].values() if master not in sizes})
        if unknown:
            return stop(report, f"no LEF for {', '.join(unknown[:5])} in {path}", "lef")
    design = layouts["routed"]
    macros = macro_names(design, lef_pins)

    # utilization
    # judged on the placed layout, where the outlines were sized, since clock and hold buffers come later
    placed = layouts["placed"]
    placed_macros = macro_names(placed, lef_pins)
    cells, blocks, core = area_figures(placed, sizes, placed_macros)
    utilization = 100.0 * (cells + blocks) / core
    routed_cells, routed_blocks, routed_core = area_figures(design, sizes, macros)
    routed = 100.0 * (routed_cells + routed_blocks) / routed_core
    figures = (f"utilization {utilization:.2f}% placed ({cells:.1f} um2 of cells and taps and {blocks:.1f} um2 of "
               f"macros over {core:.1f} um2, fill and decaps excluded)")
    beside = f"{routed:.2f}% routed, not judged"
    if target["utilization"] is None:
        partitions = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in placed["components"].items()
                         if name in placed_macros and master in ("bin_partition", "setup_partition"))
        own = 100.0 * (cells + blocks - partitions) / (core - partitions)
        report.check(True, f"{figures}, {own:.1f}% outside the partitions, no target at this level; {beside}",
                     "utilization")
    else:
        report.check(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"{figures}, target {target['utilization']:g}% within {UTILIZATION_TOLERANCE:g} points; {beside}",
                     "utilization")

    # threshold voltage mix
    standard = [master for name, (master, _) in design["components"].items()
                if name not in macros and not master.startswith(FILL + TAPS)]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = 100.0 * slvt / len(standard) if standard else 0.0
    report.check(bool(standard) and share <= SLVT_LIMIT,
                 f"SLVT {share:.1f}% ({slvt} of {len(standard)} standard cells, taps, fill and decaps excluded), "
                 f"at most {SLVT_LIMIT:g}%", "slvt")

    # top channels
    if arguments.level == "binner":
        unplaced = [name for name in macros if design["components"][name][1] is None]
        channels = None if unplaced else top_channels(design, sizes, macros)
        if channels is None:
            report.check(False, "channels: one setup and four placed bin partitions not found", "channels")
        else:
            widest = max(channels, key=channels.get)
            listed = ", ".join(f"{name} {gap:.3f}" for name, gap in channels.items())
            report.check(all(0.0 < gap <= CHANNEL_LIMIT + 1e-6 for gap in channels.values()),
                         f"channel widest {channels[widest]:.3f} um ({listed} um), at most {CHANNEL_LIMIT:g} um",
                         "channels")

    check_clock_slew(report, arguments)

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
