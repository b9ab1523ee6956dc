import argparse
import sys

from . import tags


def check_ops(arguments):
    try:
        with open(arguments.trace, encoding="ascii") as stream:
            lines = stream.readlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL {arguments.trace}: {error}")
        return 1
    result = tags.check_trace(lines, arguments.variant, lift_idle=not arguments.old_activation,
                              lag_rule=arguments.lag_rule)
    print(("PASS " if result.ok else "FAIL ") + f"{arguments.trace}: {result.message}")
    if result.ok:
        print(f"tag wraps of the group clocks: {result.wraps}")
        if arguments.variant == "B":
            print(f"latest release after its due time: {result.late} time units")
    return 0 if result.ok else 1


def check_traffic(arguments):
    from . import traffic
    return traffic.main(arguments.folder)


def long_run(arguments):
    from . import longrun
    return longrun.main(arguments)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    ops = commands.add_parser("check-ops", help="compare a recorded operation trace with the tag model")
    ops.add_argument("trace")
    ops.add_argument("--variant", choices=sorted(tags.VARIANTS), required=True)
    ops.add_argument("--old-activation", action="store_true",
                     help="let an idle set keep its lag when it wakes up (the rule before the lift)")
    ops.add_argument("--lag-rule", choices=tags.LAG_RULES, default="realign",
                     help="how far a set may trail (default realign, the rule the RTL implements)")
    ops.set_defaults(run=check_ops)

    traffic = commands.add_parser("check-traffic", help="score a testbench folder against the traffic model")
    traffic.add_argument("folder")
    traffic.set_defaults(run=check_traffic)

    long = commands.add_parser("long", help="generated long traces with fairness checks")
    long.add_argument("--variant", choices=sorted(tags.VARIANTS), required=True)
    long.add_argument("--seconds", type=float, default=2.0, help="simulated time per scenario")
    long.add_argument("--seed", type=int, default=1)
    long.add_argument("--scenario", action="append",
                      help="run only this scenario (repeatable). writes runs only when named.")
    long.add_argument("--write-ops", metavar="FOLDER", help="write each scenario's trace as an ops.log")
    long.add_argument("--unfair", choices=["wide", "flow-order"], default="", help="use a broken pick rule")
    long.add_argument("--old-activation", action="store_true",
                      help="let an idle set keep its lag when it wakes up (the rule before the lift)")
    long.add_argument("--lag-limit", type=lambda text: int(text, 0), default=tags.LAG_LIMIT,
                      help="replace D (default 2^29)")
    long.add_argument("--lag-rule", choices=tags.LAG_RULES, default="realign",
                      help="how far a set may trail (default realign, the rule the RTL implements)")
    long.set_defaults(run=long_run)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
