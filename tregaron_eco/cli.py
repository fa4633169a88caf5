# ------------------------------------------------------------------
# cli.py  Command line: run, check and replay
# ------------------------------------------------------------------

from __future__ import annotations

import argparse
import os
import signal
import sys
import threading
import traceback

from tregaron_eco.config import InputError, load_config

EXIT_GOOD   = 0
EXIT_FAILED = 1
EXIT_INPUT  = 2

# Path of the OpenROAD executable for the workers and replay
OPENROAD_VARIABLE = "TREGARON_OPENROAD"


class _Parser(argparse.ArgumentParser):
    """A parser whose usage errors are bad input of status 2."""

    def error(self, message: str) -> None:
        raise InputError("command line", message)


def _parser() -> argparse.ArgumentParser:
    parser = _Parser(prog="tregaron-eco", description="Post-route timing ECO for ASAP7 blocks")
    commands = parser.add_subparsers(dest="command", required=True, parser_class=_Parser)

    run = commands.add_parser("run", help="check the inputs, run every round and write the outputs")
    run.add_argument("config", metavar="CONFIG")

    check = commands.add_parser("check", help="check the inputs, loading every worker")
    check.add_argument("config", metavar="CONFIG")

    replay = commands.add_parser("replay", help="apply a change list to a start database")
    replay.add_argument("changes", metavar="CHANGES")
    replay.add_argument("start", metavar="START")
    replay.add_argument("out", metavar="OUT")
    return parser


def _openroad() -> str:
    return os.environ.get(OPENROAD_VARIABLE) or "openroad"


def _command(arguments: argparse.Namespace, argv: list[str]) -> int:
    from tregaron_eco import coordinator

    if arguments.command == "replay":
        return coordinator.replay(arguments.changes, arguments.start, arguments.out,
                                  openroad=_openroad())

    config = load_config(arguments.config)
    command_line = ["tregaron-eco"] + argv
    if arguments.command == "check":
        return coordinator.Coordinator(config, command_line, openroad=_openroad()).check()
    return coordinator.Coordinator(config, command_line, openroad=_openroad()).run()


def _terminate(number, frame) -> None:
    # A stop by signal unwinds like an interrupt, so the workers are stopped too.
    raise KeyboardInterrupt


def main(argv: list[str] | None = None) -> int:
    argv = list(sys.argv[1:] if argv is None else argv)
    if threading.current_thread() is threading.main_thread():
        signal.signal(signal.SIGTERM, _terminate)
    try:
        arguments = _parser().parse_args(argv)
        status = _command(arguments, argv)
    except InputError as error:
        sys.stderr.write(error.message + "\n")
        return EXIT_INPUT
    except KeyboardInterrupt:
        sys.stderr.write("tregaron-eco: interrupted\n")
        return EXIT_FAILED
    except Exception as error:
        # Any fault of the tool's own is a failed step, never a crash status.
        sys.stderr.write(f"tregaron-eco: failed: {type(error).__name__}: {error}\n")
        sys.stderr.write(traceback.format_exc())
        return EXIT_FAILED
    return status


if __name__ == "__main__":
    sys.exit(main())
