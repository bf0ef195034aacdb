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
    timed_by: str = None
    fallback: "FallbackFigures" = None
    share: float = None
    threshold_after_pct: float = None
    over: list = field(default_factory=list)
    batches: list = field(default_factory=list)
    replay: "ReplayFigures" = None


@dataclass
class FallbackFigures:
    """The fallback set as drawn and as timed beside round 1 (timing is None where it was not timed)."""
    note: str
    groups: int
    chosen: int
    timed: bool
    passed: bool
    cause: str
    worse: list
    timing: list

    @classmethod
    def of(cls, fallback, record):
        scenes = {}
        for row in getattr(record, "rows", None) or []:
            scenes.setdefault(row["scene"], {"scene": row["scene"]})[row["figure"]] = (row["start"], row["edited"])
        return cls(fallback.note(), len(fallback.groups), fallback.chosen, bool(scenes),
                   bool(record is not None and record.passed),
                   getattr(record, "cause", "-") if record is not None else "-",
                   list(getattr(record, "worse", [])), list(scenes.values()))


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


def over_rows(instances, states, verdicts, names, inst_x, inst_y, dbu, combined):
    """Every cell above the limit after the run with the hot spot that holds it, that hot spot's reason and
    the saturation solve's verdict where the cell was examined."""
    by_instance = {verdict.instance: verdict for verdict in verdicts}
    rows = []
    for instance, state in zip(instances, states):
        verdict = by_instance.get(instance)
        if verdict is None:
            outcome, bound = "not examined", "-"
        else:
            outcome = "unfixable" if verdict.unfixable else "not shown unfixable"
            bound = f"{verdict.bound * 1e3:.2f}"
        rows.append({"cell": names[instance], "x_um": inst_x[instance] / dbu, "y_um": inst_y[instance] / dbu,
                     "after_mv": combined[instance] * 1e3, "hotspot": state.hotspot.name if state else "-",
                     "reason": state.reason if state else "-", "verdict": outcome, "bound_mv": bound})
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
    # to 1 fs, the resolution at which verification and signoff compare slack
    if seconds is None:
        return "-"
    if not np.isfinite(seconds):
        return "unconstrained"
    return f"{seconds * 1e12:.3f}"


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
        ("cells above the hot-spot line", f"{before.above_threshold} ({summary.threshold_pct:.2f}%)",
         f"{after.above_threshold} ({after_line(summary):.2f}%)" if after else "-"),
    ]
    if after and before.worst_combined > 0:
        cut = 100 * (1 - after.worst_combined / before.worst_combined)
        rows.append(("worst combined cut", "", f"{cut:.1f}%"))
    return table(("standard cells", "before", "after"), rows)


def after_line(summary):
    return summary.threshold_pct if summary.threshold_after_pct is None else summary.threshold_after_pct


def line_text(summary):
    if summary.share is None:
        return f"a hot-spot threshold of {summary.threshold_pct:.2f}%"
    text = (f"hot spots drawn after every batch above {summary.share:g} of the worst unsaturated cell's combined "
            f"drop ({summary.threshold_pct:.2f}% at the start")
    if summary.after is not None:
        text += f", {after_line(summary):.2f}% at the end"
    return text + "), and every cell above the limit in one"


def report_text(summary):
    lines = [f"jessamine report for {summary.design}", "",
             f"Supply {summary.volts:g} V. Drop is judged over standard cells at the typical corner, VDD drop "
             f"and VSS rise combined, against a limit of {summary.limit_pct:g}%, with {line_text(summary)}.", ""]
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
        lines.append(timing_title(summary.timed_by))
        lines += timing_table(summary.timing)
    else:
        lines.append("Timing was not run.")
    lines.append("")

    if summary.fallback is not None:
        lines += fallback_lines(summary.fallback)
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

    if summary.batches:
        lines += batch_lines(summary.batches)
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
        lines.append(f"{summary.before.above_threshold} standard cells are above the hot-spot line "
                     f"({summary.threshold_pct:.2f}%); hotspots.tsv lists their hot spots.")
    else:
        lines.append(f"No standard cell is above the hot-spot line ({summary.threshold_pct:.2f}%).")
    lines.append("")

    if summary.over:
        lines.append(f"Cells above {summary.limit_pct:g}% after the run, each with the hot spot that holds it and "
                     "that hot spot's reason:")
        lines += table(("cell", "x um", "y um", "after mV", "hot spot", "reason", "verdict", "bound mV"),
                       [(r["cell"], f"{r['x_um']:.2f}", f"{r['y_um']:.2f}", f"{r['after_mv']:.2f}", r["hotspot"],
                         r["reason"], r["verdict"], r["bound_mv"]) for r in summary.over],
                       ["<", ">", ">", ">", "<", "<", "<", ">"])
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


def timing_title(timed_by):
    if timed_by == "empty":
        return "Timing (ps): nothing shipped, so the after figures are the start's (verify/rounds.tsv row empty):"
    if timed_by:
        return f"Timing (ps) of the shipped set, as timed in verification round {timed_by} (verify/rounds.tsv):"
    return "Timing (ps):"


def timing_table(entries, before=True):
    header = ["scene"] + [f"{label} {when}" for label in TIMING_FIGURES.values()
                          for when in (("before", "after") if before else ("after",))]
    rows = []
    for entry in entries:
        row = [entry["scene"]]
        for name in TIMING_FIGURES:
            before_value, after_value = entry.get(name, (None, None))
            row += [picoseconds(before_value), picoseconds(after_value)] if before else [picoseconds(after_value)]
        rows.append(row)
    return table(header, rows)


def fallback_lines(figures):
    text = figures.note[0].upper() + figures.note[1:] + "."
    if figures.timed:
        verdict = "passed" if figures.passed else "was worse in " + ", ".join(figures.worse)
        lines = [f"{text} Timed beside round 1, it {verdict}:"]
        return lines + timing_table(figures.timing, before=False)
    if figures.groups and figures.groups == figures.chosen:
        return [f"{text} It holds every chosen group, so round 1 timed it."]
    if figures.groups:
        cause = figures.cause if figures.cause.startswith("not timed") else f"not timed ({figures.cause})"
        return [f"{text} It was {cause}."]
    return [text]


def batch_lines(batches):
    """The updated model against the model rebuilt from the shapes chosen so far, after each batch."""
    lines = ["Selection batches. After each batch the model is built again from the shapes chosen so far, as a "
             "snapshot of the written copy would be, and the next batch is ranked on it. The columns give the "
             "largest difference at a standard cell between the updated model and the rebuilt one, as a share of "
             "the rebuilt net's worst drop, and the candidates left out of the batch because the rebuilt model "
             "showed them raising its worst cell:"]
    rows = [(str(row["batch"]), str(row["taken"]), str(row["groups"]), f"{row['updated_mv']:.3f}",
             f"{row['worst_mv']:.3f}", f"{row['power']['pct']:.3f}", f"{row['ground']['pct']:.3f}",
             ",".join(str(number) for number in row.get("left_out", ())) or "-",
             f"{row['seconds'] + row.get('leave_out_s', 0.0):.1f}")
            for row in batches]
    lines += table(("batch", "taken", "groups", "updated mV", "rebuilt mV", "VDD %", "VSS %", "left out", "seconds"),
                   rows, [">"] * 9)
    return lines


def after_known(summary):
    return summary.after is not None


def write_report(path, summary):
    Path(path).write_text(report_text(summary))


def write_all(folder, summary):
    folder = Path(folder)
    write_hotspots(folder / "hotspots.tsv", summary.hotspots)
    write_unfixable(folder / "unfixable.tsv", summary.unfixable)
    write_report(folder / "report.txt", summary)
