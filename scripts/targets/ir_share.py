"""Static IR drop per rail at 1.25 times peak power, from both levels' ir results."""
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys

PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0
LIMIT_TEXT = "at most 3% at 1.25 x peak (2.4% at workload power, shared as 0.6% tile and 1.8% top)"
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# rail of the chip: (level, net) pairs whose drops add
RAILS = {
    "VDD_TILE": [("tile", "VDD"), ("top", "VDD_TILE")],
    "VDD": [("top", "VDD")],
    "VSS": [("tile", "VSS"), ("top", "VSS")],
}


class Unreadable(Exception):
    pass


def log_value(log, label):
    match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)\s*V\s*$", log, re.MULTILINE)
    if not match:
        raise Unreadable(f"no '{label}' line in the solver log")
    return float(match.group(1))


def net_drop(folder, net):
    """Worst drop of one net in volts, and its supply, from the voltage CSV."""
    table = folder / f"{net}.voltage.csv"
    log_path = folder / f"{net}.log"
    if not table.is_file() or not log_path.is_file():
        raise Unreadable(f"no {table.name} or {log_path.name} in {folder}")
    log = log_path.read_text()
    supply = log_value(log, "Supply voltage")
    logged_drop = log_value(log, "Worstcase IR drop")

    voltages = []
    with table.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise Unreadable(f"{table} has an unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                voltages.append(float(row[5]))
            except (IndexError, ValueError):
                raise Unreadable(f"{table} line {number} is not a voltage row")
    if not voltages:
        raise Unreadable(f"{table} has no rows")

    drop = max(voltages) if supply == 0 else supply - min(voltages)

    # The log prints three digits, the table to the microvolt.
    if abs(drop - logged_drop) > 0.006 * logged_drop + 2e-6:
        raise Unreadable(f"{net}: {drop * 1e3:.3f} mV from the table against {logged_drop * 1e3:.3f} mV in the log")
    return drop, supply


def level_drops(folder, database, nets):
    """Drops in percent of the level's supply, and the power run they rest on."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"no report.json in {folder}")
    report = json.loads(report_path.read_text())

    # The drops must be those of the database under check.
    digest = hashlib.sha256(pathlib.Path(database).read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise Unreadable(f"the ir results in {folder} are not of {database}")

    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise Unreadable(f"power check in {folder} did not pass")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise Unreadable(f"no power total in {report_path}")
    milliwatts, run, mode, corner = match.groups()

    # Scaling to 1.25 times peak holds only for the peak workload's activity.
    if "workload" not in run:
        raise Unreadable(f"power in {folder} is from run {run}, not the workload")

    drops = {}
    supplies = set()
    for net in nets:
        drop, supply = net_drop(folder / "ir", net)
        drops[net] = drop
        if supply:
            supplies.add(supply)
    if len(supplies) != 1:
        raise Unreadable(f"power nets in {folder} have supplies {sorted(supplies)}")
    supply = supplies.pop()
    basis = f"{float(milliwatts):.2f} mW, {run}, {corner}, {supply:g} V"
    return {net: 100 * drop / supply for net, drop in drops.items()}, supply, basis


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile's signoff output folder")
    parser.add_argument("--top", required=True, help="top's signoff output folder")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", required=True)
    arguments = parser.parse_args()

    levels = {}
    problems = {}
    for level, folder, database in (("tile", arguments.tile, arguments.tile_db),
                                    ("top", arguments.top, arguments.top_db)):
        folder = pathlib.Path(folder)
        nets = sorted({net for parts in RAILS.values() for name, net in parts if name == level})
        if not (folder / "ir").is_dir():
            problems[level] = f"no {level} IR results in {folder}/ir"
            continue
        try:
            levels[level] = level_drops(folder, database, nets)
        except (Unreadable, OSError, ValueError, KeyError) as error:
            problems[level] = str(error)

    rows = []
    if len(levels) == 2 and levels["tile"][1] != levels["top"][1]:
        problems["both"] = f"tile at {levels['tile'][1]:g} V, top at {levels['top'][1]:g} V"
    for level, result in levels.items():
        rows.append((f"ir_basis_{level}", result[2], f"peak is {PEAK_FACTOR} x this power", "REPORTED"))

    for rail, parts in RAILS.items():
        known = []
        missing = []
        for level, net in parts:
            if level in levels and "both" not in problems:
                known.append(f"{level} {net} {levels[level][0][net]:.3f}%")
            else:
                missing.append(problems.get(level) or problems["both"])
        if missing:
            figure = "; ".join([f"{part} at workload power" for part in known] + list(dict.fromkeys(missing)))
            rows.append((f"ir_{rail}", figure, LIMIT_TEXT, "FAIL"))
            continue
        workload = sum(levels[level][0][net] for level, net in parts)
        peak = PEAK_FACTOR * workload
        figure = f"{peak:.2f}% at 1.25 x peak ({' + '.join(known)} at workload power)"
        verdict = "PASS" if peak <= LIMIT_PCT else "FAIL"
        rows.append((f"ir_{rail}", figure, LIMIT_TEXT, verdict))

    for row in rows:
        print("\t".join(row))
    return 1 if any(row[3] == "FAIL" for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
