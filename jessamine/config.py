import fnmatch
import glob
import os
import re
import tomllib
from dataclasses import dataclass, field
from pathlib import Path


class ConfigError(Exception):
    pass


METALS = [f"M{level}" for level in range(1, 10)]
CUTS = [f"V{level}" for level in range(1, 10)]
STRAP_LAYERS = {"M4", "M5", "M6"}
STACK_LAYERS = {"V2", "V3", "V4", "V5"}
ROLES = ("slow", "typical", "fast")
REASONS = ("no-free-track", "spare-reserve", "protected", "slack-budget", "below-tool-layers", "macro")

# key -> (type, required, default)
SCHEMA = {
    "design": {"database": (str, True, None), "netlist": (str, False, None)},
    "supply": {"power": (str, False, "VDD"), "ground": (str, False, "VSS"), "volts": (float, False, 0.7)},
    "liberty": {role: (list, True, None) for role in ROLES},
    "parasitics": {"rcx_rules": (str, False, None), "spef": (dict, False, None)},
    "activity": {"file": (str, True, None), "scope": (str, False, "")},
    "feeds": {"source": (str, False, None), "file": (str, False, None)},
    "resistance": None,
    "layers": {"straps": (list, False, ["M4", "M5", "M6"]), "stacks": (list, False, ["V2", "V3", "V4", "V5"])},
    "reserve": None,
    "protect": {"nets": (list, False, []), "crossing_cap_ff": (float, False, 0.5)},
    "limits": {"drop_limit_pct": (float, False, 5.0), "guard_ps": (float, False, 2.0),
               "target_pct": (float, False, None)},
    "timing": {"derate": (float, False, 0.05), "corners": (list, False, ["slow", "fast"])},
    "run": {"rounds": (int, False, 3), "window_um": (float, False, 20.0),
            "batch": (int, False, 40), "batches": (int, False, 200), "time_limit_s": (int, False, 1800),
            "selection_s": (int, False, 600), "refill_s": (int, False, 120), "round_s": (int, False, 300),
            "finish_s": (int, False, 420), "overlap_rule_check": (bool, False, True),
            "written_check_groups": (int, False, 4)},
    "mode": None,
}

# keys of earlier releases, refused with the reason rather than passed over as unknown
REMOVED = {
    "limits": {
        "hotspot_pct": "hot spots are drawn after every batch above 0.8 of the worst unsaturated cell's combined drop, "
                       "a rule of the tool for every block",
        "hotspot_share": "hot spots are drawn after every batch above 0.8 of the worst unsaturated cell's combined "
                         "drop, a rule of the tool for every block",
    },
    "run": {
        "jobs": "the number of processes belongs to the machine, not the block; give --jobs on the command line",
    },
}
MODE_KEYS = {"name": str, "sdc": list, "vars": dict}


@dataclass
class Mode:
    name: str
    sdc: list
    vars: dict = field(default_factory=dict)


@dataclass
class Config:
    path: Path
    database: Path
    netlist: Path | None
    power_net: str
    ground_net: str
    volts: float
    liberty: dict
    modes: list
    rcx_rules: Path | None
    spef: dict
    activity: Path
    activity_scope: str
    feed_source: str
    feeds: Path | None
    resistance: dict
    resistance_source: str
    strap_layers: list
    stack_layers: list
    reserve: dict
    protect_nets: list
    crossing_cap_ff: float
    drop_limit_pct: float
    guard_ps: float
    derate: float
    corners: list
    jobs: int
    rounds: int
    window_um: float
    batch: int
    batches: int
    time_limit_s: int
    selection_s: int
    refill_s: int = 120
    round_s: int = 300
    finish_s: int = 300
    overlap_rule_check: bool = True
    written_check_groups: int = 4
    target_pct: float | None = None

    @property
    def scenes(self):
        return [f"{mode.name}/{corner}" for mode in self.modes for corner in self.corners]

    def protected(self, net_name):
        return any(fnmatch.fnmatchcase(net_name, pattern) for pattern in self.protect_nets)


def _expand(text, base):
    unknown = [name for name in re.findall(r"\$\{?(\w+)\}?", text) if name not in os.environ]
    if unknown:
        raise ConfigError(f"{text}: environment variable ${unknown[0]} is not set")
    path = Path(os.path.expandvars(text))
    return path if path.is_absolute() else (base / path)


def _file(text, base, where):
    path = _expand(text, base)
    if not path.is_file():
        raise ConfigError(f"{where}: file not found: {path}")
    return path.resolve()


def _files(items, base, where):
    paths = []
    for item in items:
        if not isinstance(item, str):
            raise ConfigError(f"{where}: expected a list of paths")
        expanded = _expand(item, base)
        hits = sorted(glob.glob(str(expanded))) if any(char in item for char in "*?[") else [str(expanded)]
        if not hits:
            raise ConfigError(f"{where}: no file matches {expanded}")
        paths.extend(_file(hit, base, where) for hit in hits)
    return paths


def _typed(value, kind, where):
    if kind is float and isinstance(value, int) and not isinstance(value, bool):
        return float(value)
    if not isinstance(value, kind) or (kind in (int, float) and isinstance(value, bool)):
        raise ConfigError(f"{where}: expected {kind.__name__}, got {type(value).__name__}")
    return value


def _section(raw, name):
    given = raw.get(name, {})
    if not isinstance(given, dict):
        raise ConfigError(f"[{name}] must be a table")
    schema = SCHEMA[name]
    removed = sorted(set(given) & set(REMOVED.get(name, {})))
    if removed:
        raise ConfigError(f"{name}.{removed[0]} is no longer a setting: {REMOVED[name][removed[0]]}; remove the key")
    unknown = sorted(set(given) - set(schema))
    if unknown:
        raise ConfigError(f"[{name}] unknown key '{unknown[0]}'")
    values = {}
    for key, (kind, required, default) in schema.items():
        if key in given:
            values[key] = _typed(given[key], kind, f"{name}.{key}")
        elif required:
            raise ConfigError(f"[{name}] missing key '{key}'")
        else:
            values[key] = default
    return values


def _feeds(feeds, base):
    """(source, file): the block's own pins by default, or the points of a feed file."""
    source = feeds["source"]
    if source is None:
        source = "points" if feeds["file"] is not None else "pins"
    if source not in ("pins", "points"):
        raise ConfigError(f'feeds.source: unknown value "{source}"; give "pins" (the block\'s own supply pins, '
                          'the default) or "points" (with file = the feed file)')
    if source == "pins":
        if feeds["file"] is not None:
            raise ConfigError('feeds: source = "pins" takes no file; give source = "points" to feed the grid at the '
                              "points of the file, or drop the file")
        return source, None
    if not feeds["file"]:
        raise ConfigError('feeds: source = "points" needs file = the feed file (net, bump, layer and point a row)')
    return source, _file(feeds["file"], base, "feeds.file")


def machine_jobs():
    """Processes for a run where the command line gives none: the cores that this process may use."""
    try:
        return max(1, len(os.sched_getaffinity(0)))
    except AttributeError:
        return max(1, os.cpu_count() or 1)


def load(path, jobs=None):
    path = Path(path)
    if not path.is_file():
        raise ConfigError(f"configuration not found: {path}")
    try:
        raw = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise ConfigError(f"{path}: {error}") from None
    base = path.resolve().parent

    unknown = sorted(set(raw) - set(SCHEMA))
    if unknown:
        raise ConfigError(f"unknown section [{unknown[0]}]")
    design = _section(raw, "design")
    supply = _section(raw, "supply")
    liberty_raw = _section(raw, "liberty")
    parasitics = _section(raw, "parasitics")
    activity = _section(raw, "activity")
    feeds = _section(raw, "feeds")
    layers = _section(raw, "layers")
    protect = _section(raw, "protect")
    limits = _section(raw, "limits")
    timing = _section(raw, "timing")
    run = _section(raw, "run")

    # files
    database = _file(design["database"], base, "design.database")
    if database.suffix != ".odb":
        raise ConfigError(f"design.database: expected an OpenROAD .odb database, got {database.name}")
    netlist = _file(design["netlist"], base, "design.netlist") if design["netlist"] else None
    liberty = {role: _files(liberty_raw[role], base, f"liberty.{role}") for role in ROLES}
    activity_file = _file(activity["file"], base, "activity.file")
    if activity_file.suffix not in (".saif", ".vcd"):
        raise ConfigError(f"activity.file: expected a .saif or .vcd file, got {activity_file.name}")
    feed_source, feeds_file = _feeds(feeds, base)
    rcx = _file(parasitics["rcx_rules"], base, "parasitics.rcx_rules") if parasitics["rcx_rules"] else None
    spef = {}
    for role, item in (parasitics["spef"] or {}).items():
        if role not in ROLES:
            raise ConfigError(f"parasitics.spef: unknown corner role '{role}'")
        spef[role] = _file(item, base, f"parasitics.spef.{role}")
    if rcx is None and not {"slow", "fast"} <= spef.keys():
        raise ConfigError("parasitics: give rcx_rules, or a spef for the slow and the fast corner")

    # supply
    if supply["power"] == supply["ground"]:
        raise ConfigError("supply: power and ground must be different nets")
    if not 0 < supply["volts"] < 2:
        raise ConfigError(f"supply.volts: {supply['volts']} V is out of range")

    # modes
    modes_raw = raw.get("mode")
    if not isinstance(modes_raw, list) or not modes_raw:
        raise ConfigError("at least one [[mode]] with a name and its sdc is needed")
    modes = []
    for index, entry in enumerate(modes_raw):
        where = f"mode[{index}]"
        extra = sorted(set(entry) - set(MODE_KEYS))
        if extra:
            raise ConfigError(f"{where}: unknown key '{extra[0]}'")
        for key in ("name", "sdc"):
            if key not in entry:
                raise ConfigError(f"{where}: missing key '{key}'")
        for key, kind in MODE_KEYS.items():
            if key in entry:
                _typed(entry[key], kind, f"{where}.{key}")
        modes.append(Mode(entry["name"], _files(entry["sdc"], base, f"{where}.sdc"),
                          {str(key): str(value) for key, value in entry.get("vars", {}).items()}))
    names = [mode.name for mode in modes]
    if len(set(names)) != len(names):
        raise ConfigError("mode names must be unique")

    # resistance
    given = raw.get("resistance")
    if not isinstance(given, dict):
        raise ConfigError("[resistance] is needed: ohms a square for each metal and ohms a cut for each via layer")
    source = given.get("source")
    if not isinstance(source, str) or not source.strip():
        raise ConfigError("resistance.source must name the document the figures come from")
    resistance = {}
    for key, value in given.items():
        if key == "source":
            continue
        if key not in METALS and key not in CUTS:
            raise ConfigError(f"resistance: unknown layer '{key}'")
        value = _typed(value, float, f"resistance.{key}")
        if value <= 0:
            raise ConfigError(f"resistance.{key} must be positive")
        resistance[key] = value
    missing = [layer for layer in METALS[:6] + CUTS[:5] if layer not in resistance]
    if missing:
        raise ConfigError(f"resistance: no figure for {missing[0]}")

    # layers, reserve, corners
    for layer in layers["straps"]:
        if layer not in STRAP_LAYERS:
            raise ConfigError(f"layers.straps: unknown or unsupported layer '{layer}' (allowed: M4, M5, M6)")
    for layer in layers["stacks"]:
        if layer not in STACK_LAYERS:
            raise ConfigError(f"layers.stacks: unknown or unsupported layer '{layer}' (allowed: V2 to V5)")
    reserve_raw = raw.get("reserve", {})
    if not isinstance(reserve_raw, dict):
        raise ConfigError("[reserve] must be a table")
    reserve = {layer: 0.25 for layer in layers["straps"]}
    for layer, value in reserve_raw.items():
        if layer not in METALS:
            raise ConfigError(f"reserve: unknown layer '{layer}'")
        value = _typed(value, float, f"reserve.{layer}")
        if not 0 <= value < 1:
            raise ConfigError(f"reserve.{layer} must lie in [0, 1)")
        reserve[layer] = value
    for corner in timing["corners"]:
        if corner not in ("slow", "fast", "typical"):
            raise ConfigError(f"timing.corners: unknown corner '{corner}'")
    if not {"slow", "fast"} <= set(timing["corners"]):
        raise ConfigError("timing.corners must hold the slow and the fast corner")
    if not 0 <= timing["derate"] < 0.5:
        raise ConfigError("timing.derate must lie in [0, 0.5)")
    if not 0 < limits["drop_limit_pct"] < 100 or (limits["target_pct"] is not None and
                                                   not 0 < limits["target_pct"] < 100):
        raise ConfigError("limits: percentages must lie between 0 and 100")
    jobs = machine_jobs() if jobs is None else jobs
    if isinstance(jobs, bool) or not isinstance(jobs, int) or jobs < 1:
        raise ConfigError(f"--jobs must be a positive whole number, not {jobs!r}")
    if run["rounds"] < 1 or run["batch"] < 1 or run["batches"] < 1 or run["window_um"] <= 0:
        raise ConfigError("run: rounds, batch, batches and window_um must be positive")
    if run["selection_s"] < 1 or run["time_limit_s"] < 1 or run["round_s"] < 1 or run["finish_s"] < 1:
        raise ConfigError("run: selection_s, time_limit_s, round_s and finish_s must be positive")
    if run["refill_s"] < 0:
        raise ConfigError("run.refill_s must not be negative (0 turns the refill off)")
    if run["written_check_groups"] < 0:
        raise ConfigError("run.written_check_groups must not be negative (0 turns the written-copy check off)")
    if run["round_s"] + run["finish_s"] >= run["time_limit_s"]:
        raise ConfigError(f"run: round_s ({run['round_s']} s) and finish_s ({run['finish_s']} s) leave no time for "
                          f"selection within time_limit_s ({run['time_limit_s']} s)")

    return Config(
        path=path.resolve(), database=database, netlist=netlist, power_net=supply["power"],
        ground_net=supply["ground"], volts=supply["volts"], liberty=liberty, modes=modes, rcx_rules=rcx, spef=spef,
        activity=activity_file, activity_scope=activity["scope"],
        feed_source=feed_source, feeds=feeds_file, resistance=resistance,
        resistance_source=source, strap_layers=layers["straps"], stack_layers=layers["stacks"], reserve=reserve,
        protect_nets=protect["nets"], crossing_cap_ff=protect["crossing_cap_ff"],
        drop_limit_pct=limits["drop_limit_pct"], guard_ps=limits["guard_ps"], target_pct=limits["target_pct"],
        derate=timing["derate"], corners=timing["corners"], jobs=jobs, rounds=run["rounds"],
        window_um=run["window_um"], batch=run["batch"], batches=run["batches"],
        time_limit_s=run["time_limit_s"], selection_s=run["selection_s"], refill_s=run["refill_s"],
        round_s=run["round_s"], finish_s=run["finish_s"], overlap_rule_check=run["overlap_rule_check"],
        written_check_groups=run["written_check_groups"])

