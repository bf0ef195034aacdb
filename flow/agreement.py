"""Drop model of a database against a finished signoff ir check, over every standard cell on both nets.

    python3 flow/agreement.py --config TOML --database ODB --signoff RUN --out DIR

The snapshot and the instance power are taken of the database given, as `jessamine analyze` takes them of the
configured one: metal added beside signal wires changes their capacitance and so their drivers' power. Exits 1 when
a net's largest error is above the bar.
"""

import argparse
import dataclasses
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from jessamine import config as configuration  # noqa: E402
from jessamine.compare import compare  # noqa: E402
from jessamine.pipeline import take_snapshot  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bar", type=float, default=2.0)
    args = parser.parse_args()

    out = Path(args.out)
    for path in (Path(args.database), Path(args.signoff) / "report.json"):
        if not path.is_file():
            sys.exit(f"missing {path}")
    config = dataclasses.replace(configuration.load(args.config), database=Path(args.database).resolve())
    snapshot = take_snapshot(config, out)
    summary = compare(snapshot, Path(args.database).resolve(), out / "compare", args.bar, signoff=args.signoff)
    print(f"{args.database} against {args.signoff}")
    for net, entry in summary["nets"].items():
        print(f"{net}: signoff worst {entry['psm_worst_mv']:.3f} mV, model worst {entry['model_worst_mv']:.3f} mV, "
              f"largest error {entry['max_error_mv']:.4f} mV ({entry['max_error_pct_of_worst']:.3f}% of the worst) "
              f"at {entry['at']}, {entry['cells']} cells")
    (out / "agreement.json").write_text(json.dumps(summary, indent=1) + "\n")
    if not summary["pass"]:
        sys.exit(f"the model is more than {args.bar}% of the worst drop from signoff on a net")


if __name__ == "__main__":
    main()
