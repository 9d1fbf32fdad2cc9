#!/usr/bin/env python3
"""IR drop results of nhr, as reStructuredText, from a sign-off run and its database."""

import argparse
import csv
import glob
import os
import re
import sys
import textwrap

import numpy

import clock_drop
import drop_map
from drop_map import InputError

# The specification's access power, mW for each access
ACCESS_MW = {"fakeram7_2048x39": 5.0, "fakeram7_256x256": 8.0, "fakeram_256x64": 3.0}
MARGIN_SCALE = clock_drop.MARGIN_SCALE
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
GROUPS = (
    ("macro_power_mw", "SRAM macros"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Registers"),
    ("combinational_power_mw", "Logic"),
    ("pad_power_mw", "Pads"),
)
RATE = re.compile(r"^(?:FIGURE\s+|[^,\s]*,)(?:bench_)?sram_access_rate_(\w+)[\s,]+([-+0-9.eE]+)\s*$")
STATUS = {"pass": "passed", "fail": "failed", "n/a": "had nothing to judge"}


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"report.json has no figure {name}")
    return float(value)


def check_item(report, check, item):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    raise InputError(f"report.json has no item {item} under the check {check}")


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    instances = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns instance, cell and total_w")
        for line, row in enumerate(reader, start=2):
            try:
                instances[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
            except (TypeError, ValueError):
                raise InputError(f"{path} line {line} has no power figure") from None
    if not instances:
        raise InputError(f"{path} has no rows")
    return instances


def parse_rates(path):
    rates = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            match = RATE.match(line.strip())
            if match:
                rates[match[1]] = float(match[2])
    return rates


# The run's own figures come first, then the bench logs of the run, and a
# file named on the command line only when the run has neither.
# The power run's rates carry its name (bench_virus_sram_access_rate_...),
# except for the workload run, whose lines have no prefix.
def access_rates(report, folder, rates_file, bench_run):
    prefix = f"bench_{bench_run}_sram_access_rate_"
    if bench_run == "workload":
        prefix = "bench_sram_access_rate_"
    found = {name.removeprefix(prefix): float(value) for name, value in report.get("figures", {}).items()
             if name.startswith(prefix)}
    if found:
        return found, f"the figures {prefix}* of the run's report.json"

    logs = {}
    for log in sorted(glob.glob(os.path.join(folder, "bench", "**", "*.log"), recursive=True)):
        rates = parse_rates(log)
        if rates:
            logs[log] = rates
    if logs:
        chosen = [log for log in logs if "workload" in os.path.basename(log)] or list(logs)
        if len(chosen) > 1:
            raise InputError(f"{len(chosen)} bench logs print access rates ({', '.join(chosen)}), "
                             "and none is the workload's alone")
        return logs[chosen[0]], f"``{chosen[0]}``"

    if rates_file:
        if not os.path.isfile(rates_file):
            raise InputError(f"{rates_file} is missing")
        rates = parse_rates(rates_file)
        if not rates:
            raise InputError(f"{rates_file} has no sram_access_rate figures")
        return rates, f"``{rates_file}``, since the run itself did not include the testbench"

    raise InputError(f"{folder} has no SRAM access rates (no bench_sram_access_rate figures in report.json and no "
                     "bench log that prints them), and no --rates file was given")


def table(headers, rows, right=()):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers, *cells]) for column in range(len(headers))]

    def line(row):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(headers), rule, *(line(row) for row in cells), rule, ""]


# Lines of about 100 characters, never broken inside a literal
def paragraph(text, indent="", first=None):
    literals = re.split(r"(``.*?``)", text)
    joined = "".join(part.replace(" ", "\0") if part.startswith("``") else part for part in literals)
    wrapped = textwrap.fill(joined, width=100, initial_indent=indent if first is None else first,
                            subsequent_indent=indent,
                            break_long_words=False, break_on_hyphens=False)
    return [wrapped.replace("\0", " "), ""]


def literal(name):
    return f"``{name}``"


def listing(words):
    words = list(words)
    if not words:
        return ""
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/nhr", help="sign-off run folder")
    parser.add_argument("--odb", default="build/nhr/final/nhr_final.odb", help="database of that run")
    parser.add_argument("--config", default="signoff/nhr.toml", help="sign-off configuration of that run")
    parser.add_argument("--commit", required=True, help="commit that the run was made on")
    parser.add_argument("--label", default="", help="name of the run, such as 'run 9'")
    parser.add_argument("--map", default="runs/drop_map.png", help="drop map of the same run (drop_map.py)")
    parser.add_argument("--rates", default="", help="file with the workload's sram_access_rate figures")
    parser.add_argument("--vdd", type=float, default=drop_map.SUPPLY_V, help="supply of the IR corner in volts")
    parser.add_argument("--worst", type=int, default=20, help="instances listed for each rail and for the clock")
    parser.add_argument("--out", default="doc/ir.rst", help="document to write")
    arguments = parser.parse_args()

    try:
        lines = results(arguments)
    except InputError as error:
        print(f"ir-results: {error}", file=sys.stderr)
        sys.exit(1)

    folder = os.path.dirname(arguments.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"ir-results: {arguments.out}, from {arguments.run}")


def results(arguments):
    run = os.path.normpath(arguments.run)
    label = arguments.label or run
    report = drop_map.read_report(run)
    settings = drop_map.read_configuration(arguments.config)
    power = settings.get("power")
    if not power or "workload" not in power:
        raise InputError(f"{arguments.config} has no [power] workload")
    limits = settings.get("limits", {})
    if "ir_drop_pct" not in limits:
        raise InputError(f"{arguments.config} and its includes have no [limits] ir_drop_pct")

    # Inputs, and their agreement with the run
    bench_run = power["workload"].removeprefix("test=")
    rates, rate_source = access_rates(report, run, arguments.rates, bench_run)
    instances = read_instances(run)
    rails = drop_map.read_rails(run, arguments.vdd)
    drop_map.check_database(report, arguments.odb)
    remarks = drop_map.read_png_text(arguments.map)
    if f"report={report['sha256']}" not in remarks.get("Source", ""):
        raise InputError(f"{arguments.map} was not drawn from {run}/report.json; draw it again with drop_map.py")
    missing = [name for name in rails["VDD"].names if name not in instances]
    missing += [name for name in instances if name not in rails["VDD"].index]
    if missing:
        raise InputError(f"{len(missing)} instances are in only one of power/instances.tsv and the voltage files "
                         f"(first {missing[0]})")
    layout = drop_map.read_layout(arguments.odb)
    sources = drop_map.read_sources(arguments.config)
    bumps = drop_map.bumps_of(layout["die"])

    total_mw = figure(report, "power_mw")
    added = power.get("macro_mw", {})
    charged_mw = 1e3 * sum(watts for _, watts in instances.values())
    charged_mw += sum(float(added.get(master, 0.0)) for _, master, *_ in layout["macros"])
    if abs(charged_mw - total_mw) > 1e-3 * total_mw:
        raise InputError(f"power/instances.tsv and power.macro_mw of {arguments.config} add up to {charged_mw:.2f} mW, "
                         f"not the run's {total_mw:.2f} mW, so the configuration is not the run's")
    groups = [(name, text, figure(report, name)) for name, text in GROUPS]
    if abs(sum(value for _, _, value in groups) - total_mw) > 1e-3 * total_mw:
        raise InputError("the power groups of report.json do not add up to power_mw")

    supply = rails["VDD"].drops_mv(arguments.vdd)
    ground = rails["VSS"].drops_mv(arguments.vdd)
    worst_mv = max(supply.max(), ground.max())
    if abs(worst_mv - figure(report, "ir_drop_mv")) > 0.01:
        raise InputError(f"the voltage files give {worst_mv:.3f} mV, and report.json ir_drop_mv "
                         f"{figure(report, 'ir_drop_mv'):.3f} mV, so they are not from one run")
    ir_notes = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
    for net in drop_map.RAILS:
        fed = re.search(rf"\b{net} at the (\d+) points of power\.sources", ir_notes)
        if not fed or int(fed[1]) != len(sources[net]):
            raise InputError(f"report.json does not say that {net} was fed at the {len(sources[net])} points "
                             f"of power.sources in {arguments.config}")

    macros = []
    for name, master, *_ in sorted(layout["macros"]):
        if master not in ACCESS_MW:
            raise InputError(f"the specification gives no access power for {master} ({name})")
        keys = [key for key in rates if f"u_{key}." in name]
        if len(keys) != 1:
            raise InputError(f"{len(keys)} access rates match the macro {name}")
        macros.append((name, master, keys[0]))
    unused = sorted(set(rates) - {key for *_, key in macros})
    if unused:
        raise InputError(f"the access rate {unused[0]} matches no macro")

    # Document
    lines = [f".. Generated by scripts/ir_results.py from {run}; edit the generator, not this file.", ""]
    lines += heading("IR drop results", "=")
    ran = list(report.get("checks", {}))
    verdict = report.get("verdict")
    if not verdict:
        raise InputError("report.json has no verdict")
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise InputError(f"report.json has no {check} check")
    text = ("The block nhr takes its supply from bumps on a 50 um pitch over the whole block, VDD and VSS "
            "alternating, and sign-off solves the static drop of each rail from the bumps to the supply pin of "
            "every instance. "
            f"These results are those of the sign-off run in ``{run}``"
            + (f" ({label})" if arguments.label else "")
            + f", made on commit ``{arguments.commit}``. ")
    if report.get("not_run"):
        text += f"The run was limited to {listing(ran)}, so its verdict is SIGNOFF {verdict}. "
    else:
        text += f"Its verdict is SIGNOFF {verdict}. "
    power_status, ir_status = (report["checks"][check].get("status") for check in ("power", "ir"))
    if power_status == ir_status:
        text += f"Both the power and the ir check {STATUS.get(power_status, 'ended ' + str(power_status))}."
    else:
        text += (f"The power check {STATUS.get(power_status, 'ended ' + str(power_status))} "
                 f"and the ir check {STATUS.get(ir_status, 'ended ' + str(ir_status))}.")
    lines += paragraph(text)
    notes = report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", [])
    if notes:
        lines += ["Sign-off notes on these two checks:", ""]
        for note in notes:
            lines += paragraph(f"{note[0].upper()}{note[1:]}.", "  ", "- ")[:-1]
        lines += [""]

    # Workload and power
    lines += heading("Workload and power", "-")
    total = check_item(report, "power", "total")
    lines += paragraph(f"The activity comes from the testbench run ``{power['workload']}`` (the power virus, "
                       f"``[power] workload`` in ``{arguments.config}``), over "
                       f"{figure(report, 'workload_ns'):,.0f} ns. "
                       f"Sign-off reports {total.get('text', '').rstrip('.')}.")
    rows = [(text, f"{value:.2f}", f"{100 * value / total_mw:.1f}") for name, text, value in groups
            if value > 0 or name != "pad_power_mw"]
    rows.append(("Total", f"{total_mw:.2f}", "100.0"))
    lines += table(("Group", "Power (mW)", "Share (%)"), rows, right=(1, 2))
    leakage = figure(report, "leakage_power_mw")
    lines += paragraph(f"Leakage is part of every group, {leakage:.2f} mW in all ({100 * leakage / total_mw:.1f}%).")

    # SRAM power
    lines += heading("SRAM power", "-")
    lines += paragraph("Sign-off charges each macro the power of its Liberty view at this workload, plus what "
                       "``[power] macro_mw`` adds to every instance of that macro. The specification takes each "
                       f"access as {listing(f'{value:g} mW for {master}' for master, value in ACCESS_MW.items())}, "
                       "spread over the macro, so a macro's own figure is that power times its access rate. "
                       f"The rates are the testbench's counts in the run {bench_run}, taken from {rate_source}.")
    rows = []
    sums = numpy.zeros(4)
    for name, master, key in macros:
        specification = ACCESS_MW[master] * rates[key]
        liberty = 1e3 * instances[name][1]
        extra = float(added.get(master, 0.0))
        sums += (specification, liberty, extra, liberty + extra)
        rows.append((literal(name), master, f"{rates[key]:.3f}", f"{specification:.2f}", f"{liberty:.2f}",
                     f"{extra:.2f}", f"{liberty + extra:.2f}"))
    rows.append(("Total", "", "", *(f"{value:.2f}" for value in sums)))
    lines += table(("Macro", "Cell", "Rate", "Specification (mW)", "Liberty (mW)", "Added (mW)", "Charged (mW)"),
                   rows, right=(2, 3, 4, 5, 6))
    under = [literal(name) for name, master, key in macros
             if 1e3 * instances[name][1] + float(added.get(master, 0.0)) < ACCESS_MW[master] * rates[key] - 5e-3]
    text = f"Sign-off charges {sums[3]:.2f} mW for the macros against the specification's {sums[0]:.2f} mW. "
    if under:
        text += (f"The charge is below the specification's figure for {listing(under)}, so the drop near "
                 f"{'that macro' if len(under) == 1 else 'those macros'} is understated.")
    else:
        text += "Every macro is charged at least its own figure, so the drop near the macros is overstated."
    lines += paragraph(text)

    # Limits
    rail_limit = limits["ir_drop_pct"] / 100 * arguments.vdd * 1e3 * MARGIN_SCALE
    clock_limit = clock_drop.LIMIT_MV * MARGIN_SCALE
    clock = []
    for name, master in layout["clock_cells"].items():
        if name not in rails["VDD"].index:
            raise InputError(f"the clock cell {name} has no voltage")
        position = rails["VDD"].index[name]
        vdd = supply[position]
        vss = ground[rails["VSS"].index[name]]
        clock.append((vdd + vss, vdd, vss, name, master, rails["VDD"].x[position], rails["VDD"].y[position]))
    clock.sort(reverse=True)

    lines += heading("Drop against the limits", "-")
    lines += paragraph("The drop is linear in the current, so at 1.25 times the virus power it is 1.25 times the "
                       "figure that sign-off simulates. The specification's limits at that power are "
                       f"{rail_limit:g} mV on each rail, and {clock_limit:g} mV at every clock buffer and clock "
                       "gate with the VDD drop and the VSS rise added. Sign-off judges each rail at the virus "
                       f"power against {limits['ir_drop_pct']:g}% of {arguments.vdd:g} V, which is the same bar, "
                       "and the project's own check ``scripts/clock_drop.py`` judges the clock cells.")
    rows = []
    for net, drops in (("VDD", supply), ("VSS", ground)):
        position = int(drops.argmax())
        item = check_item(report, "ir", f"drop/{net}")
        rows.append((f"{net} {'drop' if net == 'VDD' else 'rise'}", f"{drops[position]:.2f}",
                     f"{drops[position] * MARGIN_SCALE:.2f}", f"{rail_limit:g}",
                     f"{rail_limit - drops[position] * MARGIN_SCALE:+.2f}", literal(rails[net].names[position]),
                     f"{item.get('status', '?')} (sign-off)"))
    rows.append(("Clock cells, both rails", f"{clock[0][0]:.2f}", f"{clock[0][0] * MARGIN_SCALE:.2f}",
                 f"{clock_limit:g}", f"{clock_limit - clock[0][0] * MARGIN_SCALE:+.2f}", literal(clock[0][3]),
                 "pass (own)" if clock[0][0] * MARGIN_SCALE <= clock_limit + 1e-9 else "miss (own)"))
    lines += table(("Where", "Worst (mV)", "At 1.25 times (mV)", "Limit (mV)", "Margin (mV)", "Instance", "Result"),
                   rows, right=(1, 2, 3, 4))

    # Drop map
    lines += heading("Drop map", "-")
    picture = os.path.relpath(os.path.abspath(arguments.map), os.path.dirname(os.path.abspath(arguments.out)))
    lines += paragraph("The map bins the supply pins of all instances at 1 um and shows the worst pin of each bin. "
                       f"The worst clock cell is at ({clock[0][5]:.1f}, {clock[0][6]:.1f}) um.")
    lines += [f".. figure:: {picture}", "   :width: 100%", ""]
    lines += paragraph(f"Static drop of {label}"
                       + (f" (``{run}``, commit ``{arguments.commit}``)" if arguments.label
                          else f" (commit ``{arguments.commit}``)")
                       + " at the virus power. From the left: the VDD drop, the VSS rise and their sum. Macros are "
                       "grey (svc service, tun tunnel, trn transport, adj adjacency, with the bank), rings are bumps "
                       "(red VDD, white VSS) with their feed points, magenta dots are clock buffers and inverters, "
                       "and white squares are clock gates.", "   ")

    # Worst instances
    lines += heading("Worst instances", "-")
    lines += paragraph(f"These are the {arguments.worst} worst instances of each rail, each at its node on that rail. "
                       "Fill, tap and decap cells are left out, since they draw no current and take the voltage "
                       "of the rail under them.")
    for net, drops in (("VDD", supply), ("VSS", ground)):
        lines += heading(f"{net} {'drop' if net == 'VDD' else 'rise'}", "~")
        rows = []
        for position in numpy.argsort(-drops, kind="stable"):
            name = rails[net].names[position]
            master = instances[name][0]
            if master.startswith(PHYSICAL):
                continue
            rows.append((str(len(rows) + 1), literal(name), master, f"{rails[net].x[position]:.2f}",
                         f"{rails[net].y[position]:.2f}", f"{drops[position]:.2f}",
                         f"{drops[position] * MARGIN_SCALE:.2f}"))
            if len(rows) == arguments.worst:
                break
        lines += table(("Rank", "Instance", "Cell", "x (um)", "y (um)", "Drop (mV)", "At 1.25 times (mV)"),
                       rows, right=(0, 3, 4, 5, 6))

    # Clock cells
    lines += heading("Clock buffers and clock gates", "-")
    counts = {}
    for master in layout["clock_cells"].values():
        counts[clock_drop.kind_of(master)] = counts.get(clock_drop.kind_of(master), 0) + 1
    over = sum(1 for entry in clock if entry[0] * MARGIN_SCALE > clock_limit + 1e-9)
    lines += paragraph("The clock cells are traced from the ports ``clk`` and ``reg_clk`` of the final database "
                       "through every cell that a clock net feeds, up to the flops and macros, as the clock-drop "
                       f"check does. That gives {len(clock)} cells "
                       f"({listing(f'{count} {kind}' for kind, count in sorted(counts.items()))}), of which {over} "
                       f"are above {clock_limit:g} mV at 1.25 times the power. These are the {arguments.worst} worst.")
    rows = [(str(rank), literal(name), master, f"{x:.2f}", f"{y:.2f}", f"{vdd:.2f}", f"{vss:.2f}", f"{both:.2f}",
             f"{both * MARGIN_SCALE:.2f}")
            for rank, (both, vdd, vss, name, master, x, y) in enumerate(clock[:arguments.worst], start=1)]
    lines += table(("Rank", "Instance", "Cell", "x (um)", "y (um)", "VDD (mV)", "VSS (mV)", "Both (mV)",
                    "At 1.25 times (mV)"), rows, right=(0, 3, 4, 5, 6, 7, 8))

    # Bumps and feed points
    fed = {bump: [] for bump in bumps}
    farthest = 0.0
    for net in drop_map.RAILS:
        for layer, x, y in sources[net]:
            bump = min(bumps, key=lambda entry: (entry[0] - x) ** 2 + (entry[1] - y) ** 2)
            distance = ((bump[0] - x) ** 2 + (bump[1] - y) ** 2) ** 0.5
            if bump[2] != net or distance > drop_map.BUMP_PITCH_UM / 2:
                raise InputError(f"the {net} feed point ({x:g}, {y:g}) on {layer} lies under no {net} bump")
            fed[bump].append((layer, x, y))
            farthest = max(farthest, distance)
    lines += heading("Bumps and feed points", "-")
    lines += paragraph("Bump centres are at (25 + 50i, 25 + 50j) um from the block origin, VDD where i + j is even, "
                       f"and {len(bumps)} of them lie over the die. Sign-off feeds each net only at the points of "
                       f"``power.sources`` in ``{arguments.config}``, and every one of them lies within "
                       f"{farthest:.1f} um of the centre of a bump of its own net. In the grid below, north is at "
                       "the top.")
    columns = sorted({x for x, _, _ in bumps})
    rows = []
    for y in sorted({y for _, y, _ in bumps}, reverse=True):
        row = [f"{y:g}"]
        for x in columns:
            here = [bump for bump in bumps if bump[0] == x and bump[1] == y]
            row.append(f"{here[0][2]} ({len(fed[here[0]])})" if here else "")
        rows.append(row)
    lines += table(("y (um)", *(f"x = {x:g}" for x in columns)), rows)
    lines += paragraph("The figure in brackets is the number of feed points of each bump.")
    rows = [(f"({x:g}, {y:g})", net, listing(sorted({layer for layer, _, _ in fed[(x, y, net)]})) or "none",
             " ".join(f"({px:g}, {py:g})" for _, px, py in sorted(fed[(x, y, net)])) or "none")
            for x, y, net in sorted(bumps, key=lambda entry: (entry[1], entry[0]))]
    lines += table(("Bump (um)", "Net", "Layer", "Feed points (um)"), rows)
    return lines


if __name__ == "__main__":
    main()
