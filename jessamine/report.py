from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

HOTSPOT_COLUMNS = ("id", "x0_um", "y0_um", "x1_um", "y1_um", "cells", "worst_cell", "vdd_drop_mv", "vss_rise_mv",
                   "combined_mv", "after_combined_mv", "groups", "status", "reason")
UNFIXABLE_COLUMNS = ("cell", "x_um", "y_um", "after_mv", "best_possible_mv", "method")
STATUSES = ("fixed", "left")
REASONS = ("no-free-track", "spare-reserve", "protected", "slack-budget", "below-tool-layers", "macro", "time-limit")
BARRED_CAUSES = ("protection", "reserve", "timing", "legality")
TIMING_FIGURES = {"setup_wns": "setup WNS", "setup_tns": "setup TNS", "hold_wns": "hold WNS", "hold_tns": "hold TNS"}


class ReportError(Exception):
    pass


@dataclass
class DropFigures:
    worst_vdd: float
    worst_vss: float
    worst_combined: float
    above_limit: int
    above_threshold: int

    @classmethod
    def of(cls, vdd, vss, limit, threshold):
        vdd = np.asarray(vdd, dtype=float)
        vss = np.asarray(vss, dtype=float)
        combined = vdd + vss
        return cls(float(vdd.max()), float(vss.max()), float(combined.max()),
                   int(np.count_nonzero(combined > limit)), int(np.count_nonzero(combined > threshold)))


@dataclass
class HotspotRow:
    id: str
    box_um: tuple
    cells: int
    worst_cell: str
    vdd_drop_mv: float
    vss_rise_mv: float
    combined_mv: float
    after_combined_mv: float
    groups: list
    status: str
    reason: str

    def check(self):
        if self.status not in STATUSES:
            raise ReportError(f"{self.id}: status {self.status!r} is not fixed or left")
        if self.status == "left" and self.reason not in REASONS:
            raise ReportError(f"{self.id}: a hot spot left over needs a reason from the list, not {self.reason!r}")
        if self.status == "fixed" and self.reason != "-":
            raise ReportError(f"{self.id}: a fixed hot spot has no reason")


@dataclass
class UnfixableRow:
    cell: str
    x_um: float
    y_um: float
    after_mv: float
    best_possible_mv: float
    method: str


@dataclass
class Summary:
    design: str
    volts: float
    limit_pct: float
    threshold_pct: float
    before: DropFigures
    after: DropFigures = None
    shapes: dict = field(default_factory=dict)
    barred: dict = field(default_factory=dict)
    timing: list = field(default_factory=list)
    runtime_s: float = None
    hotspots: list = field(default_factory=list)
    unfixable: list = field(default_factory=list)
    undecided: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    critical: "CriticalFigures" = None
    stages: list = field(default_factory=list)
    moves: dict = field(default_factory=dict)
    replay: "ReplayFigures" = None


@dataclass
class ReplayFigures:
    """Rows of a replayed change list: judged, fitting, skipped by rule, and groups that fit but did not ship."""
    rows: int
    fitted: int
    skipped: dict
    groups: int
    backed_out: list
    backed_out_rows: int


def replay_lines(figures):
    skipped = sum(figures.skipped.values())
    shipped = figures.fitted - figures.backed_out_rows
    lines = [f"Replay of {figures.rows} rows of the given change list (fit.tsv): {figures.fitted} fit in "
             f"{figures.groups} groups and were taken as chosen on the unedited start, {skipped} were skipped."]
    rows = [("fit", str(figures.fitted))]
    rows += [(f"skipped for {rule}", str(count)) for rule, count in figures.skipped.items()]
    rows += [("fit, backed out", str(figures.backed_out_rows)), ("fit, shipped", str(shipped))]
    lines += table(("replayed rows", "count"), rows)
    if figures.backed_out:
        lines.append(f"Replayed groups backed out by verification, the rule check or the written-copy check: "
                     f"{', '.join(str(group) for group in figures.backed_out)}.")
    return lines


@dataclass
class CriticalFigures:
    """Added groups and shapes within coupling distance of nets near the setup or hold WNS."""
    setup_nets: int
    hold_nets: int
    slow_scenes: list
    periods: dict
    mapped: list
    default_ps: float
    counts: dict
    timed: bool

    @classmethod
    def of(cls, critical, counts, timed):
        return cls(len(critical.setup), len(critical.hold), list(critical.slow_scenes),
                   {clock.name: clock.period_s * 1e12 for clock in critical.clocks}, list(critical.mapped),
                   critical.default_s * 1e12, counts, timed)


CRITICAL_SETS = {"chosen": "chosen by selection", "timed": "timed in any round",
                 "shipped": "shipped with timing kept"}


def critical_lines(figures):
    periods = ", ".join(f"{name} {period:.0f} ps" for name, period in figures.periods.items())
    unmapped = [name for name in figures.periods if name not in figures.mapped]
    lines = [f"Straps beside critical nets. A net is near the setup WNS when its setup slack at the slow corner "
             f"({', '.join(figures.slow_scenes)}) is under 10% of the period of the clock that captures its worst "
             f"path, and near the hold WNS when its hold slack in any scene is within 5 ps of that scene's hold WNS. "
             f"A clock net counts by the endpoints that it captures or launches to. Periods come from the SDC as the timer read it ({periods}); an endpoint that no clock source reaches "
             f"takes {figures.default_ps:.0f} ps. Coupling distance is the candidates' own: a parallel run within "
             f"the layer's coupling table, or a crossing on the next layer. Of the nets that candidates couple to, "
             f"{figures.setup_nets} are near the setup WNS and {figures.hold_nets} near the hold WNS."]
    if unmapped:
        lines.append(f"No net carries the source of {', '.join(unmapped)}, so its endpoints took the longest period.")
    if not figures.timed:
        lines.append("No set passed verification, so none shipped with timing kept.")
    rows = []
    for name, label in CRITICAL_SETS.items():
        counts = figures.counts.get(name)
        if counts is None:
            continue
        rows.append([label] + [str(value) for check in ("setup", "hold", "either") for value in counts[check]])
    lines += table(("set", "setup groups", "setup shapes", "hold groups", "hold shapes", "either groups",
                    "either shapes"), rows)
    return lines


def stage_lines(stages, runtime_s=None):
    rows = [(name, f"{began:.0f}", f"{seconds:.0f}", note or "") for name, began, seconds, note in stages]
    lines = ["Stage times (s; stages that start before the one above ends ran beside it):"]
    lines += table(("stage", "start", "seconds", "note"), rows, ["<", ">", ">", "<"])
    if runtime_s is not None:
        lines.append(f"Wall time of the run {runtime_s:.0f} s.")
    return lines


def barred_counts(barred, rejected):
    """Candidates barred by cause for the report, from the generator's counts for each hot spot and the
    selection's own rejections."""
    made = {}
    for counts in barred.values():
        for cause, count in counts.items():
            made[cause] = made.get(cause, 0) + int(count)
    return {
        "protection": made.get("protected", 0) + rejected.get("protected", 0),
        "reserve": made.get("reserve", 0) + made.get("spare-reserve", 0) + rejected.get("spare-reserve", 0),
        "timing": made.get("slack-budget", 0) + rejected.get("slack-budget", 0),
        "legality": made.get("legality", 0),
        "macro": made.get("macro", 0),
        "pin access (pad checks)": made.get("pin-access", 0),
        "no free track": made.get("no-free-track", 0),
        "drop limit": rejected.get("limit", 0),
        "spacing to a chosen candidate": rejected.get("conflict", 0),
    }


def move_counts(taken, shipped, regenerated=()):
    """Candidates taken by selection and shipped: all, compound straps (with their own stacks down to the
    rails), and those that land on metal chosen in an earlier batch."""
    def counts(candidates):
        candidates = list(candidates)
        return (len(candidates), sum(1 for c in candidates if getattr(c, "compound", False)),
                sum(1 for c in candidates if getattr(c, "joins", ())))
    return {"taken": counts(taken), "shipped": counts(shipped), "made again": len(list(regenerated))}


def hotspot_rows(states, names, dbu, before, after=None):
    """Rows of hotspots.tsv from the selection's hot-spot states and per-instance drops (volts).

    Plain hot spots with no after state give rows for the analysis report only."""
    rows = []
    for item in states:
        hotspot = getattr(item, "hotspot", item)
        cells = np.asarray(hotspot.cells)
        worst = hotspot.worst_cell
        x0, y0, x1, y1 = (value / dbu for value in hotspot.box)
        combined = (before.vdd[worst] + before.vss[worst]) * 1e3
        rows.append(HotspotRow(
            id=hotspot.name, box_um=(x0, y0, x1, y1), cells=len(cells), worst_cell=names[worst],
            vdd_drop_mv=before.vdd[worst] * 1e3, vss_rise_mv=before.vss[worst] * 1e3, combined_mv=combined,
            after_combined_mv=float((after.vdd[cells] + after.vss[cells]).max()) * 1e3 if after else combined,
            groups=list(getattr(item, "taken", [])), status=getattr(item, "status", "-"),
            reason=getattr(item, "reason", "-")))
    return rows


def unfixable_rows(verdicts, names, inst_x, inst_y, dbu):
    return [UnfixableRow(names[v.instance], inst_x[v.instance] / dbu, inst_y[v.instance] / dbu,
                         v.after * 1e3, v.best * 1e3, v.method) for v in verdicts]


def write_tsv(path, columns, rows):
    lines = ["\t".join(columns)] + ["\t".join(row) for row in rows]
    Path(path).write_text("\n".join(lines) + "\n")


def write_hotspots(path, rows):
    for row in rows:
        row.check()
    write_tsv(path, HOTSPOT_COLUMNS, [
        (row.id, *(f"{value:.3f}" for value in row.box_um), str(row.cells), row.worst_cell,
         f"{row.vdd_drop_mv:.3f}", f"{row.vss_rise_mv:.3f}", f"{row.combined_mv:.3f}",
         f"{row.after_combined_mv:.3f}", ",".join(str(group) for group in row.groups) or "-",
         row.status, row.reason)
        for row in rows])


def write_unfixable(path, rows):
    write_tsv(path, UNFIXABLE_COLUMNS, [
        (row.cell, f"{row.x_um:.3f}", f"{row.y_um:.3f}", f"{row.after_mv:.3f}", f"{row.best_possible_mv:.3f}",
         row.method)
        for row in rows])


def read_tsv(path, columns):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != tuple(columns):
        raise ReportError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ReportError(f"{path}:{number}: {len(fields)} fields for {len(columns)} columns")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_hotspots(path):
    rows = read_tsv(path, HOTSPOT_COLUMNS)
    for row in rows:
        if row["status"] not in STATUSES or (row["status"] == "left" and row["reason"] not in REASONS):
            raise ReportError(f"{path}: {row['id']} has status {row['status']} and reason {row['reason']}")
    return rows


def table(header, rows, align=None):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    align = align or ["<"] + [">"] * (len(header) - 1)

    def line(cells):
        return "  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(cells, align, widths)).rstrip()

    return [line(header), line(["-" * w for w in widths])] + [line(row) for row in rows]


def millivolts(volts, supply):
    return f"{volts * 1e3:.2f} mV ({100 * volts / supply:.2f}%)"


def picoseconds(seconds):
    if seconds is None:
        return "-"
    if not np.isfinite(seconds):
        return "unconstrained"
    return f"{seconds * 1e12:.1f}"


def summary_lines(summary):
    before, after = summary.before, summary.after
    limit = f"{summary.limit_pct:g}%"

    rows = [
        ("worst VDD drop", millivolts(before.worst_vdd, summary.volts),
         millivolts(after.worst_vdd, summary.volts) if after else "-"),
        ("worst VSS rise", millivolts(before.worst_vss, summary.volts),
         millivolts(after.worst_vss, summary.volts) if after else "-"),
        ("worst combined drop", millivolts(before.worst_combined, summary.volts),
         millivolts(after.worst_combined, summary.volts) if after else "-"),
        (f"cells above {limit}", str(before.above_limit), str(after.above_limit) if after else "-"),
        (f"cells above {summary.threshold_pct:g}%", str(before.above_threshold),
         str(after.above_threshold) if after else "-"),
    ]
    if after and before.worst_combined > 0:
        cut = 100 * (1 - after.worst_combined / before.worst_combined)
        rows.append(("worst combined cut", "", f"{cut:.1f}%"))
    return table(("standard cells", "before", "after"), rows)


def report_text(summary):
    lines = [f"jessamine report for {summary.design}", "",
             f"Supply {summary.volts:g} V. Drop is judged over standard cells at the typical corner, VDD drop "
             f"and VSS rise combined, against a limit of {summary.limit_pct:g}% and a hot-spot threshold of "
             f"{summary.threshold_pct:g}%.", ""]
    lines += summary_lines(summary)
    lines.append("")

    if summary.shapes:
        lines += table(("layer", "shapes added"), sorted((layer, str(n)) for layer, n in summary.shapes.items()))
    else:
        lines.append("No shapes were added.")
    lines.append("")

    if summary.moves:
        rows = [(stage, str(total), str(compound), str(joining))
                for stage, (total, compound, joining) in ((key, summary.moves[key]) for key in ("taken", "shipped"))]
        lines += table(("candidates", "all", "compound", "on earlier batches"), rows)
        lines.append(f"Candidates made again against chosen metal during selection: {summary.moves['made again']}.")
        lines.append("")

    if summary.barred:
        lines += table(("candidates barred by", "count"),
                       [(cause, str(summary.barred.get(cause, 0))) for cause in BARRED_CAUSES] +
                       [(cause, str(n)) for cause, n in sorted(summary.barred.items()) if cause not in BARRED_CAUSES])
        lines.append("")

    if summary.timing:
        header = ["scene"] + [f"{label} {when}" for label in TIMING_FIGURES.values()
                              for when in ("before", "after")]
        rows = []
        for entry in summary.timing:
            row = [entry["scene"]]
            for name in TIMING_FIGURES:
                before_value, after_value = entry.get(name, (None, None))
                row += [picoseconds(before_value), picoseconds(after_value)]
            rows.append(row)
        lines.append("Timing (ps):")
        lines += table(header, rows)
    else:
        lines.append("Timing was not run.")
    lines.append("")

    if summary.critical is not None:
        lines += critical_lines(summary.critical)
        lines.append("")

    if summary.replay is not None:
        lines += replay_lines(summary.replay)
        lines.append("")

    if summary.stages:
        lines += stage_lines(summary.stages, summary.runtime_s)
        lines.append("")
    elif summary.runtime_s is not None:
        lines += [f"Run time {summary.runtime_s:.0f} s.", ""]

    if summary.hotspots:
        rows = []
        for row in summary.hotspots:
            rows.append((row.id, f"{row.box_um[0]:.1f},{row.box_um[1]:.1f}-{row.box_um[2]:.1f},{row.box_um[3]:.1f}",
                         str(row.cells), row.worst_cell, f"{row.vdd_drop_mv:.2f}", f"{row.vss_rise_mv:.2f}",
                         f"{row.combined_mv:.2f}", f"{row.after_combined_mv:.2f}" if after_known(summary) else "-",
                         str(len(row.groups)), row.status if after_known(summary) else "-",
                         row.reason if after_known(summary) else "-"))
        lines.append("Hot spots (mV, box in um):")
        lines += table(("id", "box", "cells", "worst cell", "VDD", "VSS", "combined", "after", "groups", "status",
                        "reason"), rows, ["<", "<", ">", "<", ">", ">", ">", ">", ">", "<", "<"])
    elif summary.before is not None and summary.before.above_threshold:
        lines.append(f"{summary.before.above_threshold} standard cells are above the {summary.threshold_pct:g}% "
                     "threshold; hotspots.tsv lists their hot spots.")
    else:
        lines.append(f"No standard cell is above the {summary.threshold_pct:g}% threshold.")
    lines.append("")

    if summary.unfixable:
        lines.append(f"Cells above {summary.limit_pct:g}% shown unfixable (a lower bound over every subset of the "
                     "legal candidates is above the limit):")
        lines += table(("cell", "x um", "y um", "after mV", "bound mV", "method"),
                       [(r.cell, f"{r.x_um:.2f}", f"{r.y_um:.2f}", f"{r.after_mv:.2f}", f"{r.best_possible_mv:.2f}",
                         r.method) for r in summary.unfixable])
        lines.append("")
    if summary.undecided:
        lines.append(f"Cells above {summary.limit_pct:g}% not shown unfixable (best subset found and lower bound):")
        lines += table(("cell", "x um", "y um", "after mV", "best mV", "bound mV"),
                       [(r["cell"], f"{r['x_um']:.2f}", f"{r['y_um']:.2f}", f"{r['after_mv']:.2f}",
                         f"{r['best_mv']:.2f}", f"{r['bound_mv']:.2f}") for r in summary.undecided])
        lines.append("")

    for note in summary.notes:
        lines.append(note)
    return "\n".join(lines).rstrip() + "\n"


def after_known(summary):
    return summary.after is not None


def write_report(path, summary):
    Path(path).write_text(report_text(summary))


def write_all(folder, summary):
    folder = Path(folder)
    write_hotspots(folder / "hotspots.tsv", summary.hotspots)
    write_unfixable(folder / "unfixable.tsv", summary.unfixable)
    write_report(folder / "report.txt", summary)
