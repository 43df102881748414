"""Write the integration notes' tables of figures that follow the layouts: clock insertion, scan enable, power and drop."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
TOP_CLOCKS = ("core_clk", "hclk")
RAILS = ("VDD", "VSS")
SLICE_CELL = "rtd_slice"
GENERATOR = "scripts/handoff_figures.py"

PORT_SKEW = re.compile(r"^([-\d.eE]+) ns \(at most ([-\d.eE]+)\)")
DROP = re.compile(r"^([-\d.eE]+) % \(at most [-\d.eE]+\), ([-\d.eE]+) mV at (\S+)")
POWER_RUN = re.compile(r"^([-\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
SLICE_NOTE = re.compile(r"each rtd_slice counts with the ([-\d.]+) mW of its own run")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-\d.eE+]+)\s*V", re.M)


class InputError(Exception):
    pass


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing or empty: {path}")
    return path


def read_text(path):
    return require(path).read_text()


def read_report(folder, level):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from error
    if report.get("top") != level:
        raise InputError(f"{path}: a report of {report.get('top')!r}, not {level}")
    return report


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{where}: no figure {name}")
    return float(value)


def item(report, check, name, where):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise InputError(f"{where}: no item {check}/{name}")


def matched(pattern, text, where):
    found = pattern.search(text)
    if not found:
        raise InputError(f"{where}: no match for {pattern.pattern!r} in {text!r}")
    return found


# Liberty

def braced(text, start, where):
    """The text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError(f"{where}: unbalanced braces")


def numbers(text):
    return [float(word) for word in text.replace("\\", "").replace('"', "").replace(",", " ").split()]


def templates(text, where):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        index = re.search(r'index_1\("([^"]*)"\)', braced(text, match.end(), where))
        if index:
            found[match.group(1)] = numbers(index.group(1))
    return found


def pin_block(text, pin, where):
    match = re.search(r'\bpin\("?' + re.escape(pin) + r'"?\)\s*\{', text)
    if not match:
        raise InputError(f"{where}: no pin {pin}")
    return braced(text, match.start(), where)


def attribute(block, name, where):
    match = re.search(r"\b" + name + r"\s*:\s*([-\d.eE]+)\s*;", block)
    if not match:
        raise InputError(f"{where}: no {name}")
    return float(match.group(1))


def interpolate(points, values, at, where):
    if len(points) != len(values) or not points[0] <= at <= points[-1]:
        raise InputError(f"{where}: {at} ps lies outside the table {points}")
    for low in range(len(points) - 1):
        if points[low] <= at <= points[low + 1]:
            share = (at - points[low]) / (points[low + 1] - points[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise InputError(f"{where}: no table point for {at} ps")


def insertion(text, pin, kind, slew, where):
    """Rising-edge delay of the clock tree path of one kind at the clock pin, at the given pin transition."""
    block = pin_block(text, pin, where)
    table = templates(text, where)
    for match in re.finditer(r"timing\(\)\s*\{", block):
        group = braced(block, match.start(), where)
        if not re.search(r"timing_type\s*:\s*" + kind + r"\s*;", group):
            continue
        rise = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)", group)
        if not rise or rise.group(1) not in table:
            raise InputError(f"{where}: {pin} {kind} has no rise table")
        return interpolate(table[rise.group(1)], numbers(rise.group(2)), slew, f"{where} {pin} {kind}")
    raise InputError(f"{where}: {pin} has no {kind}")


def read_models(views, level):
    models = {}
    for corner in CORNERS:
        path = views / f"{level}_{corner}.lib"
        text = read_text(path)
        if f"library ({level}_{corner})" not in text:
            raise InputError(f"{path}: not the {corner} model of {level}")
        models[corner] = (path, text)
    return models


# tables

def percent(value):
    return f"{value:.3f}%" if value < 1 else f"{value:.2f}%"


def millivolts(value):
    return f"{value:.2f}" if value < 10 else f"{value:.1f}"


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def heading(sources):
    return [f".. Generated by {GENERATOR} from {', '.join(sources)}.",
            f".. Do not edit: run python3 {GENERATOR} again once these change.", ""]


def clock_table(top_models, slice_models, top_report, slice_report, slew):
    rows = []
    levels = (("rtd_top", TOP_CLOCKS, top_models, top_report), (SLICE_CELL, ("core_clk",), slice_models, slice_report))
    for level, clocks, models, report in levels:
        for clock in clocks:
            for corner in CORNERS:
                path, text = models[corner]
                low = insertion(text, clock, "min_clock_tree_path", slew, path)
                high = insertion(text, clock, "max_clock_tree_path", slew, path)
                mean = 1000 * figure(report, f"clock_arrival_{clock}_func_{corner}_ns", f"{level} report")
                skew = item(report, "clocks", f"port_skew/func/{corner}/{clock}", f"{level} report")
                spread, limit = (1000 * float(value) for value in matched(PORT_SKEW, skew["text"], f"{level} report").groups())
                rows.append([f"``{level}``", f"``{clock}``", corner, f"{low:.0f}", f"{high:.0f}", f"{mean:.1f}",
                             f"{spread:.1f} ({limit:g})"])
    header = ["level", "pin", "corner", "insertion, min (ps)", "insertion, max (ps)", "mean at the registers (ps)",
              "port register skew, worst (limit, ps)"]
    return list_table(f"Clock insertion at a {slew:g} ps rising transition on the pin", [12, 12, 9, 14, 14, 17, 22],
                      header, rows)


def scan_enable_table(top_models):
    rows = []
    for corner in CORNERS:
        path, text = top_models[corner]
        block = pin_block(text, "scan_en", path)
        rows.append([corner, f"{attribute(block, 'capacitance', path):.1f}", f"{attribute(block, 'max_transition', path):.0f}"])
    return list_table("Scan enable pin of rtd_top", [20, 40, 40],
                      ["corner", "capacitance (fF)", "largest transition (ps)"], rows)


def power_tables(top_signoff, slice_report, top_report, limits):
    where = "rtd_top report"
    total = item(top_report, "power", "total", where)
    _, run, mode, corner = matched(POWER_RUN, total["text"], where).groups()
    total_mw = figure(top_report, "power_mw", where)
    slices_mw = figure(top_report, "macro_power_mw", where)
    note = next((text for text in top_report["checks"]["power"].get("notes", []) if SLICE_NOTE.search(text)), None)
    if note is None:
        raise InputError(f"{where}: no power of each {SLICE_CELL}")
    each_mw = float(SLICE_NOTE.search(note).group(1))

    # The report gives each slice's power only as a rounded note, so the slices placed in the power
    # table must account for the whole macro figure before it is shared out among them.
    instances = require(top_signoff / "power" / "instances.tsv")
    count = 0
    with instances.open() as handle:
        for line in handle:
            fields = line.split("\t")
            if len(fields) > 1 and fields[1] == SLICE_CELL:
                count += 1
    if count == 0 or abs(slices_mw / count - each_mw) > 0.01:
        raise InputError(f"{instances}: {count} slices do not make the {slices_mw:.2f} mW of macros at {each_mw} mW each")
    each_mw = slices_mw / count

    volts = {}
    for rail in RAILS:
        log = top_signoff / "ir" / f"{rail}.log"
        volts[rail] = float(matched(SUPPLY, read_text(log), log).group(1))
    supply = volts["VDD"]
    if supply <= 0:
        raise InputError(f"{top_signoff / 'ir' / 'VDD.log'}: supply of {supply} V")

    power = list_table(f"Power on the {run.split('=')[-1]} test, mode {mode}, corner {corner}, at {supply:g} V",
                       [40, 30, 30], ["part", "power (mW)", "current (mA)"], [
                           ["whole block", f"{total_mw:.1f}", f"{total_mw / supply:.0f}"],
                           [f"each of the {count} slices", f"{each_mw:.2f}", f"{each_mw / supply:.1f}"],
                           ["the top's own cells", f"{total_mw - slices_mw:.1f}", f"{(total_mw - slices_mw) / supply:.0f}"],
                       ])

    drops = {}
    for level, report in (("rtd_top", top_report), (SLICE_CELL, slice_report)):
        for rail in RAILS:
            text = item(report, "ir", f"drop/{rail}", f"{level} report")["text"]
            pct, drop_mv, place = matched(DROP, text, f"{level} report").groups()
            drops[level, rail] = (float(pct), float(drop_mv), place)
    rows = []
    for level, name in ((SLICE_CELL, "inside a slice"), ("rtd_top", "top, from the bumps to the slices' pins")):
        cells = [f"{percent(drops[level, rail][0])} ({millivolts(drops[level, rail][1])} mV, ``{drops[level, rail][2]}``)" for rail in RAILS]
        rows.append([name, f"{limits[level]:g}%"] + cells)
    rows.append(["both levels, worst points added", f"{limits['rtd_top'] + limits[SLICE_CELL]:g}%"]
                + [percent(drops["rtd_top", rail][0] + drops[SLICE_CELL, rail][0]) for rail in RAILS])
    drop = list_table("Static drop on each rail", [30, 12, 29, 29],
                      ["grid", "share", "VDD, worst (at)", "VSS, worst (at)"], rows)
    return power, drop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-views", type=Path, default=Path("build/rtd_top_spares/views"))
    parser.add_argument("--slice-views", type=Path, default=Path("build/rtd_slice_spares/views"))
    parser.add_argument("--top-signoff", type=Path, default=Path("build/signoff/rtd_top_spares"))
    parser.add_argument("--slice-signoff", type=Path, default=Path("build/signoff/rtd_slice_spares"))
    parser.add_argument("--limits", type=Path, default=Path("signoff"), help="folder of the limits files")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="transition at the clock pins in ps")
    parser.add_argument("--out", type=Path, default=Path("doc/handoff"))
    arguments = parser.parse_args()

    top_models = read_models(arguments.top_views, "rtd_top")
    slice_models = read_models(arguments.slice_views, SLICE_CELL)
    top_report = read_report(arguments.top_signoff, "rtd_top")
    slice_report = read_report(arguments.slice_signoff, SLICE_CELL)
    limits = {}
    for level in ("rtd_top", SLICE_CELL):
        path = arguments.limits / f"{level}.limits.toml"
        try:
            limits[level] = float(tomllib.loads(read_text(path))["limits"]["ir_drop_pct"])
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise InputError(f"{path}: no ir_drop_pct under [limits] ({error})") from error

    # The GDS checksums tie the figures to the databases that make views hands over.
    def gds_of(report, name):
        found = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(f"/final/{name}.gds")]
        return found[0] if len(found) == 1 else None

    top_gds = gds_of(top_report, "rtd_top")
    slice_gds = gds_of(slice_report, SLICE_CELL)
    if not top_gds or not slice_gds:
        raise InputError("a sign-off report names no GDS among its inputs")
    signed = f"the sign-off reports of rtd_top (GDS {top_gds[:12]}) and rtd_slice (GDS {slice_gds[:12]})"

    clocks = heading([f"{arguments.top_views}/*.lib", f"{arguments.slice_views}/*.lib", signed]) + \
        clock_table(top_models, slice_models, top_report, slice_report, arguments.clock_slew)
    scan = heading([f"{arguments.top_views}/*.lib"]) + scan_enable_table(top_models)
    power, drop = power_tables(arguments.top_signoff, slice_report, top_report, limits)
    supply = heading([signed, f"{arguments.top_signoff}/power/instances.tsv", f"{arguments.top_signoff}/ir/*.log",
                      f"{arguments.limits}/*.limits.toml"]) + power + [""] + drop

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, lines in (("clocks.rst", clocks), ("scan_enable.rst", scan), ("power.rst", supply)):
        (arguments.out / name).write_text("\n".join(lines) + "\n")
        print(f"handoff: {arguments.out / name}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, InputError) as error:
        print(f"handoff: FAIL {error}", file=sys.stderr)
        sys.exit(1)
