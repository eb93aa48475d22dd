"""Command line: case folders and reports."""

import argparse
import os
import sys

from . import cases

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def command_cases(arguments):
    cases.generate(arguments.root, arguments.seed)


def command_core(arguments):
    from . import core, words
    values = []
    with open(arguments.input) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    position = 0
    while position < len(values):
        first, second = values[position] & 0xFFFFFFFF, values[position + 1] & 0xFFFFFFFF
        fields = words.parse_descriptor0(first)
        count = fields["hit_count"]
        hits = [words.parse_hit_payload(value & 0xFFFFFFFF)
                for value in values[position + 2:position + 2 + count]]
        module = words.Module(fields["module_id"], hits, fields["overflow"],
                              fields["trailer_restored"])
        result = core.run(hits)
        for word in result.words:
            print(f"0{word:08X}")
        done = words.done_desc(second, fields["event_tag"], fields["link"], module.module_id,
                               len(result.clusters), module.overflow, module.trailer_restored,
                               result.cap_reached, result.any_split)
        print(f"1{done & 0xFFFFFFFF:08X}")
        print(f"2{result.cycles:08X}")
        position += 2 + count


def command_report(arguments):
    from . import core, report
    cap = core.CAP if arguments.cap is None else arguments.cap
    report.run(arguments.seed, arguments.events, arguments.stress_every,
               {"reserve": arguments.reserve, "cores": arguments.cores, "slots": arguments.slots},
               lambda text: print(text, flush=True), cap)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="schedclust")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("cases", help="regenerate every generated case folder")
    generate.add_argument("--seed", type=int, default=cases.DEFAULT_SEED)
    generate.add_argument("--root", default=os.path.join(REPOSITORY, "tests", "cases"))
    generate.set_defaults(run=command_cases)

    single = commands.add_parser("core", help="expect.hex records for a core in.hex")
    single.add_argument("input", help="core input file, 9 hex digits a line")
    single.set_defaults(run=command_core)

    figures = commands.add_parser("report", help="mix, split, latency and adversarial figures")
    figures.add_argument("--seed", type=int, default=cases.DEFAULT_SEED)
    figures.add_argument("--events", type=int, default=1000)
    figures.add_argument("--stress-every", type=int, default=10)
    figures.add_argument("--reserve", type=int, default=1)
    figures.add_argument("--cores", type=int, default=24)
    figures.add_argument("--slots", type=int, default=2)
    figures.add_argument("--cap", type=int, help="core cycle cap, the core's CAP if not given")
    figures.set_defaults(run=command_report)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
