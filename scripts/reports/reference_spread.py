#!/usr/bin/env python3
"""Reference registers of the host stream and AXI4-Lite budgets: sign-off's pick against ours, on one layout."""

import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_bus")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def signoff_picks(path):
    """The one reference pin that sign-off's written constraints give each clock's budgets."""
    delay = re.compile(r"^set_(input|output)_delay\s")
    reference = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")
    picks = {}
    for number, line in enumerate(read_lines(path), 1):
        if not delay.match(line) or "-reference_pin" not in line:
            continue
        match = reference.search(line)
        if not match:
            raise CheckError(f"{path} line {number}: unparsed reference pin '{line[:100]}'")
        clock, pin = match.groups()
        picks.setdefault(clock, set()).add(pin)
    for clock in CLOCKS:
        if clock not in picks:
            raise CheckError(f"{path} has no reference pin for {clock}")
        if len(picks[clock]) != 1:
            raise CheckError(f"{path} gives {clock} several reference pins: {' '.join(sorted(picks[clock]))}")
    return {clock: next(iter(picks[clock])) for clock in CLOCKS}


def session_report(path):
    """Picks and register arrivals (ns) of one session of reference_spread.tcl."""
    report = {"ours": {}, "repick": {}, "signoff": {}, "sinks": {clock: {} for clock in CLOCKS}, "count": {}}
    ended = False
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if ended:
            raise CheckError(f"{path} line {number}: text after the end line")
        if not words:
            raise CheckError(f"{path} line {number}: empty line")
        kind = words[0]
        if kind in ("corner", "mode", "database", "spef") and len(words) == 2:
            report[kind] = words[1]
        elif kind == "parasitics" and len(words) == 3:
            if words[1:] != ["0", "0"]:
                raise CheckError(f"{path} line {number}: drivers without parasitics ({' '.join(words[1:])})")
            report["parasitics"] = True
        elif kind == "unannotated" and len(words) == 2:
            continue
        elif kind in ("ours", "repick", "signoff") and len(words) == 3 and words[1] in CLOCKS:
            report[kind][words[1]] = words[2]
        elif kind == "sink" and len(words) == 5 and words[1] in CLOCKS:
            report["sinks"][words[1]][words[2]] = (float(words[3]), float(words[4]))
        elif kind == "sinks" and len(words) == 3 and words[1] in CLOCKS:
            report["count"][words[1]] = int(words[2])
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise CheckError(f"{path} line {number}: unparsed line '{line[:100]}'")
    if not ended:
        raise CheckError(f"{path} has no end line")
    if not report.get("parasitics"):
        raise CheckError(f"{path} has no parasitics coverage line")
    for clock in CLOCKS:
        for kind in ("ours", "repick", "signoff"):
            if clock not in report[kind]:
                raise CheckError(f"{path} has no {kind} pin for {clock}")
        if report["count"].get(clock) != len(report["sinks"][clock]) or not report["sinks"][clock]:
            raise CheckError(f"{path}: the register lines of {clock} do not match their count")
        for kind in ("ours", "signoff"):
            if report[kind][clock] not in report["sinks"][clock]:
                raise CheckError(f"{path}: the {kind} pin of {clock} is not among its registers")
    return report


def signoff_midpoints(path):
    """Midway latency (ns) of each register, as sign-off's own timing run wrote it."""
    midpoints = {clock: {} for clock in CLOCKS}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("sink\t"):
            continue
        words = line.split("\t")
        if len(words) != 4:
            raise CheckError(f"{path} line {number}: unparsed register line '{line[:100]}'")
        if words[1] in midpoints:
            midpoints[words[1]][words[2]] = float(words[3])
    for clock in CLOCKS:
        if not midpoints[clock]:
            raise CheckError(f"{path} has no register lines of {clock}")
    return midpoints


def mean(values):
    return sum(values) / len(values)


def compare(sinks, ours, signoff):
    """Sign-off's pick minus ours at the late (setup) and early (hold) arrival, in ps."""
    return {"late": (sinks[signoff][1] - sinks[ours][1]) * 1000, "early": (sinks[signoff][0] - sinks[ours][0]) * 1000}


def candidates(sinks, window_ps):
    """Registers no more than the window farther from the clock's mean than the nearest one."""
    middle = {pin: (early + late) / 2 for pin, (early, late) in sinks.items()}
    centre = mean(list(middle.values()))
    nearest = min(abs(value - centre) for value in middle.values())
    return [pin for pin, value in middle.items() if (abs(value - centre) - nearest) * 1000 <= window_ps]


def judge(arguments):
    failures = []
    rows = []
    for corner, kit_path, platform_path, sdc_path, tsv_path in arguments.corner:
        picks = signoff_picks(sdc_path)
        sessions = {"kit": session_report(kit_path), "platform": session_report(platform_path)}
        own = signoff_midpoints(tsv_path)
        for label, session in sessions.items():
            if session.get("corner") != corner or session.get("mode") != "func":
                raise CheckError(f"{label} session report is not of {corner}, func")
        for clock in CLOCKS:
            ours = sessions["kit"]["ours"][clock]
            signoff = picks[clock]
            for label, session in sessions.items():
                if session["signoff"][clock] != signoff:
                    raise CheckError(f"{label} session of {corner} timed {session['signoff'][clock]}, "
                                     f"not sign-off's {signoff}")
            print(f"{corner} {clock} ours {ours}")
            print(f"{corner} {clock} sign-off {signoff}")
            if signoff == ours:
                print(f"{corner} {clock} the same register")

            # Both pins timed in each session
            for label, session in sessions.items():
                sinks = session["sinks"][clock]
                difference = compare(sinks, ours, signoff)
                print(f"{corner} {clock} {label} libraries: ours early {sinks[ours][0]:.4f} late {sinks[ours][1]:.4f}, "
                      f"sign-off's early {sinks[signoff][0]:.4f} late {sinks[signoff][1]:.4f} ns; "
                      f"sign-off's minus ours {difference['late']:+.1f} ps late, {difference['early']:+.1f} ps early; "
                      f"our timer's own pick {session['repick'][clock]}")
                rows.append((corner, clock, label, difference))
                # A later reference at setup or an earlier one at hold makes sign-off's input check tighter than ours.
                if difference["late"] > arguments.margin:
                    failures.append(f"{corner} {clock} setup ({label} libraries): sign-off's reference arrives "
                                    f"{difference['late']:.1f} ps later than ours, over the {arguments.margin:g} ps margin")
                if -difference["early"] > arguments.margin:
                    failures.append(f"{corner} {clock} hold ({label} libraries): sign-off's reference arrives "
                                    f"{-difference['early']:.1f} ps earlier than ours, over the {arguments.margin:g} ps margin")

            # Sign-off's own midway latencies
            registers = own[clock]
            for pin in (ours, signoff):
                if pin not in registers:
                    raise CheckError(f"{tsv_path} has no latency of {pin}")
            centre = mean(list(registers.values()))
            ranked = sorted(registers, key=lambda pin: (abs(registers[pin] - centre), pin))
            print(f"{corner} {clock} sign-off's own timing: {len(registers)} registers, mean {centre:.4f} ns, "
                  f"sign-off's pick {(registers[signoff] - centre) * 1000:+.1f} ps from it (rank {ranked.index(signoff) + 1}), "
                  f"ours {(registers[ours] - centre) * 1000:+.1f} ps (rank {ranked.index(ours) + 1}), "
                  f"sign-off's minus ours {(registers[signoff] - registers[ours]) * 1000:+.1f} ps midway")

            # Registers that a small change of timing could have made the pick
            sinks = sessions["platform"]["sinks"][clock]
            near = candidates(sinks, arguments.window)
            late = [(sinks[pin][1] - sinks[ours][1]) * 1000 for pin in near]
            early = [(sinks[pin][0] - sinks[ours][0]) * 1000 for pin in near]
            print(f"{corner} {clock} {len(near)} registers within {arguments.window:g} ps of the nearest to the mean "
                  f"(platform libraries), against ours: late {min(late):+.1f} to {max(late):+.1f} ps, "
                  f"early {min(early):+.1f} to {max(early):+.1f} ps")

    print()
    print(f"{'Corner':<7}{'Clock':<10}{'Libraries':<11}{'Setup (late)':>14}{'Hold (early)':>14}")
    for corner, clock, label, difference in rows:
        print(f"{corner:<7}{clock:<10}{label:<11}{difference['late']:>+11.1f} ps{difference['early']:>+11.1f} ps")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reference spread: {'FAIL' if failures else 'PASS'} (margin {arguments.margin:g} ps)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    picks = commands.add_parser("picks", help="sign-off's reference pins, as the session's environment wants them")
    picks.add_argument("sdc", help="effective.sdc of one corner of sign-off's timing")
    verdict = commands.add_parser("judge", help="compare the picks and judge them against the margin")
    verdict.add_argument("--corner", nargs=5, action="append", required=True,
                         metavar=("NAME", "KIT_REPORT", "PLATFORM_REPORT", "EFFECTIVE_SDC", "STA_TSV"))
    verdict.add_argument("--margin", type=float, required=True, help="input margin of the views, ps")
    verdict.add_argument("--window", type=float, required=True, help="candidates' distance from the mean, ps")
    arguments = parser.parse_args()
    try:
        if arguments.command == "picks":
            found = signoff_picks(arguments.sdc)
            print(" ".join(f"{clock} {found[clock]}" for clock in CLOCKS))
            return 0
        return judge(arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    except ValueError as error:
        print(f"FAIL unparsed figure: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
