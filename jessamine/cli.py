import argparse
import faulthandler
import logging
import signal
import shutil
import sys
import time
from pathlib import Path

from jessamine import config as configuration

BAD_INPUT, FAILED = 2, 1


def _parser():
    parser = argparse.ArgumentParser(prog="jessamine", description="Power-grid augmentation of a routed block.")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every stage")
    commands = parser.add_subparsers(dest="command", required=True)
    machine = argparse.ArgumentParser(add_help=False)
    machine.add_argument("-j", "--jobs", type=int, default=None,
                         help="processes for generation, timing and extraction (default: the cores this process "
                              "may use)")

    analyze = commands.add_parser("analyze", parents=[machine], help="drop map and hot spots, no edits")
    analyze.add_argument("config")
    analyze.add_argument("--out", default=None)

    augment = commands.add_parser("augment", parents=[machine],
                                  help="full run: change list, report, augmented database")
    augment.add_argument("config")
    augment.add_argument("--out", required=True)
    augment.add_argument("--replay", default=None, help="a change list whose rows that fit are taken first")

    apply = commands.add_parser("apply", parents=[machine], help="replay a change list onto the configured database")
    apply.add_argument("config")
    apply.add_argument("--changes", required=True)
    apply.add_argument("--out", required=True)
    return parser


def _fresh(out, config):
    out = Path(out).resolve()
    if out == config.database.parent.resolve() or config.database.resolve().is_relative_to(out):
        raise configuration.ConfigError(f"--out {out} holds the input database; give another folder")
    return out


def main(argv=None):
    started = time.monotonic()
    arguments = _parser().parse_args(argv)
    faulthandler.register(signal.SIGUSR1)
    logging.basicConfig(level=logging.INFO if arguments.verbose else logging.WARNING,
                        format="%(message)s", stream=sys.stderr)

    # input checks come first, so that bad input writes nothing
    try:
        config = configuration.load(arguments.config, jobs=arguments.jobs)
        out = _fresh(arguments.out or Path("build") / "jessamine" / "analyze", config)
        change_list = None
        if arguments.command in ("apply", "augment"):
            from jessamine import changes
            source = arguments.changes if arguments.command == "apply" else arguments.replay
            if source:
                change_list = changes.read(source)
        from jessamine import pipeline
        pipeline.feed_points(config, check=True)
        if change_list is not None:
            pipeline.check_design(config, change_list)
    except configuration.ConfigError as error:
        print(f"jessamine: error: {error}", file=sys.stderr)
        return BAD_INPUT
    except Exception as error:
        if type(error).__name__ in ("ChangeListError", "FeedError"):
            print(f"jessamine: error: {error}", file=sys.stderr)
            return BAD_INPUT
        raise

    try:
        if arguments.command == "analyze":
            summary = pipeline.analyze(config, out)
            print(f"worst combined drop {summary.before.worst_combined * 1e3:.2f} mV; report in {out}")
        elif arguments.command == "augment":
            summary = pipeline.augment(config, out, change_list.rows if change_list else (), started=started)
            print(f"worst combined drop {summary.before.worst_combined * 1e3:.2f} mV -> "
                  f"{summary.after.worst_combined * 1e3:.2f} mV; report in {out}")
            if summary.replay is not None:
                figures = summary.replay
                print(f"replay: {figures.fitted} of {figures.rows} rows fit, {figures.backed_out_rows} of them "
                      f"backed out; see {out / 'fit.tsv'}")
        else:
            fitted, skipped = pipeline.apply(config, change_list, out, started=started)
            print(f"{fitted} rows fit, {skipped} skipped; see {Path(out) / 'fit.tsv'}")
    except configuration.ConfigError as error:
        print(f"jessamine: error: {error}", file=sys.stderr)
        return BAD_INPUT
    except Exception as error:
        print(f"jessamine: {arguments.command} failed: {type(error).__name__}: {error}", file=sys.stderr)
        if arguments.verbose:
            raise
        return FAILED
    return 0


if __name__ == "__main__":
    sys.exit(main())
