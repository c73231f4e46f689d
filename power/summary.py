#!/usr/bin/env python3
"""Collects the power and drop reports of the workloads into one text report and holds each level's
drop in a named case to its limit. Exits 1 on any report that is missing or cannot be parsed, and on a
drop over its limit."""

import argparse
import os
import re
import sys

GROUPS = ["Clock", "Sequential", "Combinational", "Macro", "Total"]


class ReportError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        return handle.read()


def table(path):
    rows = {}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise ReportError(f"{path}: unparsed line {line!r}")
        rows[fields[0]] = fields[1]
    return rows


def groups(directory, run):
    rows = table(os.path.join(directory, f"{run}.groups.tsv"))
    try:
        return {group: float(rows[group]) * 1e3 for group in GROUPS}, rows
    except (KeyError, ValueError) as error:
        raise ReportError(f"{directory}/{run}.groups.tsv: {error}")


def annotation(directory, run):
    text = read(os.path.join(directory, f"{run}.power.rpt"))
    counts = dict(re.findall(r"^(vcd|unannotated|constant|propagated)\s+(\d+)\s*$", text, re.M))
    if "vcd" not in counts or "unannotated" not in counts:
        raise ReportError(f"{directory}/{run}.power.rpt: no activity annotation counts")
    return {key: int(value) for key, value in counts.items()}


def drops(log_path):
    text = read(log_path)
    if re.search(r"^(IR ERROR|\[ERROR)", text, re.M):
        raise ReportError(f"{log_path}: " + re.search(r"^(IR ERROR|\[ERROR).*$", text, re.M).group(0))
    results = {}
    for match in re.finditer(r"^IR CASE (\S+) (\S+) sources (\d+)$(.*?)^IR DONE \1 \2$", text, re.M | re.S):
        case, net, sources, body = match.groups()
        fields = {}
        for key, pattern in [("power_w", r"Total power\s*:\s*(\S+) W"), ("supply_v", r"Supply voltage\s*:\s*(\S+) V"),
                             ("worst_v", r"Worstcase IR drop\s*:\s*(\S+) V"), ("pct", r"Percentage drop\s*:\s*(\S+) %")]:
            found = re.search(pattern, body)
            if not found:
                raise ReportError(f"{log_path}: {case} {net} has no '{pattern}' line")
            fields[key] = float(found.group(1))
        fields["sources"] = int(sources)
        results[(case, net)] = fields
    if not results:
        raise ReportError(f"{log_path}: no drop report")
    return results


def tile_directories(directory):
    tiles = sorted(os.path.join(directory, "tile", name) for name in os.listdir(os.path.join(directory, "tile"))
                   if os.path.isdir(os.path.join(directory, "tile", name)))
    if not tiles:
        raise ReportError(f"no tile reports under {directory}/tile")
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--cases", nargs="+", required=True, help="drop cases, as CASE:RUN:SCALE:SRAM")
    parser.add_argument("--sram-mw", type=float, required=True)
    parser.add_argument("--limit", nargs="+", default=[], help="drop limits, as LEVEL:CASE:PERCENT, on each rail")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cell_groups = ["Clock", "Sequential", "Combinational"]
    lines = []
    verdicts = []
    try:
        row_drops = drops(os.path.join(options.dir, "ir", "row.log"))
        tile_drops = drops(os.path.join(options.dir, "ir", "tile.log"))
        tiles = tile_directories(options.dir)
        duty = {}
        lines.append("standard-cell power in mW at the typical corner over each run's window")
        lines.append(f"{'run':<10} {'part':<18} " + " ".join(f"{g:>13}" for g in cell_groups)
                     + f" {'cells':>8} {'vcd pins':>9} {'unannot':>8}")
        for run in options.runs:
            strip, rows = groups(options.dir + "/row", run)
            counts = annotation(options.dir + "/row", run)
            duty[run] = float(rows["sram_enable_duty"])
            parts = [("row logic", strip, counts)]
            per_tile = []
            for tile in tiles:
                values, tile_rows = groups(tile, run)
                per_tile.append((tile_rows["scope"].split("/")[-1], values, annotation(tile, run)))
            total_tiles = {g: sum(values[g] for _, values, _ in per_tile) for g in GROUPS}
            tile_counts = {key: sum(c[key] for _, _, c in per_tile) for key in ("vcd", "unannotated")}
            parts.append((f"{len(per_tile)} tiles", total_tiles, tile_counts))
            parts.append(("row", {g: strip[g] + total_tiles[g] for g in GROUPS},
                          {key: counts[key] + tile_counts[key] for key in ("vcd", "unannotated")}))
            name, values, tile_count = max(per_tile, key=lambda entry: entry[1]["Total"])
            parts.append((name, values, tile_count))
            for part, values, part_counts in parts:
                cells = sum(values[g] for g in cell_groups)
                lines.append(f"{run:<10} {part:<18} " + " ".join(f"{values[g]:>13.3f}" for g in cell_groups)
                             + f" {cells:>8.3f} {part_counts['vcd']:>9} {part_counts['unannotated']:>8}")
            lines.append(f"{run:<10} {'sram':<18} library {strip['Macro']:.3f}, enabled in {100 * duty[run]:.1f}% "
                         f"of cycles, estimate {options.sram_mw:.1f} read in every cycle")
        lines.append("")
        lines.append("static drop in mV and % of the supply; the tile's is its own, from the points where the row feeds it")
        lines.append(f"{'case':<12} {'scale':>5} {'sram mW':>7} {'net':<4} {'row mW':>7} {'row mV':>7} {'row %':>6} "
                     f"{'tile mW':>7} {'tile mV':>7} {'tile %':>6} {'sum %':>6}")
        for entry in options.cases:
            case, run, scale, sram = entry.split(":")
            sram_mw = float(scale) * options.sram_mw * (duty[run] if sram == "duty" else 1.0)
            for net in ["VDD", "VSS"]:
                if (case, net) not in row_drops or (case, net) not in tile_drops:
                    raise ReportError(f"no drop report for {case} {net}")
                row = row_drops[(case, net)]
                tile = tile_drops[(case, net)]
                lines.append(f"{case:<12} {float(scale):>5.2f} {sram_mw:>7.2f} {net:<4} {row['power_w'] * 1e3:>7.2f} "
                             f"{row['worst_v'] * 1e3:>7.2f} {row['pct']:>6.2f} {tile['power_w'] * 1e3:>7.2f} "
                             f"{tile['worst_v'] * 1e3:>7.2f} {tile['pct']:>6.2f} {row['pct'] + tile['pct']:>6.2f}")
        for entry in options.limit:
            level, case, limit = entry.split(":")
            reports = {"row": row_drops, "tile": tile_drops}[level]
            for net in ["VDD", "VSS"]:
                if (case, net) not in reports:
                    raise ReportError(f"no drop report of the {level} for {case} {net}")
                drop = reports[(case, net)]
                verdict = "PASS" if drop["pct"] <= float(limit) else "FAIL"
                verdicts.append(f"{verdict} power_drop: {level} {net} {drop['pct']:.2f}% ({drop['worst_v'] * 1e3:.2f} mV) "
                                f"in case {case}, at most {float(limit):.1f}%")
    except (ReportError, KeyError, ValueError, OSError) as error:
        print(f"power summary: {error}", file=sys.stderr)
        return 1

    if verdicts:
        lines += [""] + verdicts
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
