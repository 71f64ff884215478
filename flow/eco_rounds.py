# Routed ECO in rounds

import os
import re
import shutil
import subprocess
from pathlib import Path

# A round is kept only when it ends better than the database it started from, so the stage never
# hands on a database worse than the routed one. A second round on the routed database of release
# 1.1 gained 0.22 ns and a third lost 0.04 ns, hence three rounds at most.
MAX_ROUNDS = 3


SETUP = ("func_setup_slow_wns_ns", "func_setup_slow_tns_ns")
SLACKS = ("func_hold_fast_wns_ns", "func_hold_slow_wns_ns", "shift_setup_slow_wns_ns",
          "shift_hold_slow_wns_ns", "shift_setup_fast_wns_ns", "shift_hold_fast_wns_ns")
COUNTS = ("func_slew_violators", "func_capacitance_violators", "shift_slew_violators",
          "shift_capacitance_violators")
FIGURES = SETUP + SLACKS + COUNTS


def say(text):
    print(f"eco_rounds: {text}", flush=True)


# Read a round's figures before and after, and fail on any that is missing
def read_figures(report):
    before, after = {}, {}
    for line in report.read_text().splitlines():
        match = re.fullmatch(r"(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line.strip())
        if match and match.group(1) in FIGURES:
            before[match.group(1)] = float(match.group(2))
            after[match.group(1)] = float(match.group(3))
    missing = [name for name in FIGURES if name not in after]
    if missing:
        raise SystemExit(f"eco_rounds: {report} lacks {' '.join(missing)}")
    return before, after


# Count the checks other than func setup that miss, then rank by setup WNS and TNS
def merit(figures):
    misses = sum(figures[name] < 0.0 for name in SLACKS) + sum(figures[name] > 0 for name in COUNTS)
    return (-misses, round(figures[SETUP[0]], 3), round(figures[SETUP[1]], 1))


def summary(figures):
    return (f"setup {figures[SETUP[0]]:.3f} ns (TNS {figures[SETUP[1]]:.1f}), hold "
            f"{figures['func_hold_fast_wns_ns']:.3f}/{figures['func_hold_slow_wns_ns']:.3f} ns, "
            f"{int(figures['func_slew_violators'] + figures['func_capacitance_violators'])} slew or load misses")


# Copy one round's files to the stage's names
def publish(build, stem, name="eco"):
    # The stage's own log and hash stay, since make writes them
    for old in build.glob(f"{name}[._]*"):
        if old.name not in (f"{name}.log", f"{name}.hash") and not old.name.startswith("eco_round"):
            old.unlink()
    for source in sorted(build.glob(f"{stem}[._]*")):
        suffix = source.name[len(stem):]
        if suffix != ".log":
            shutil.copyfile(source, build / f"{name}{suffix}")


def main():
    build = Path(os.environ.get("FLOW_BUILD", "build/flow"))
    openroad = os.environ.get("OPENROAD", "openroad")

    # Run the rounds
    for old in build.glob("eco_round*"):
        old.unlink()
    input_db = build / "droute.odb"
    kept = None
    best = None
    lines = []
    for number in range(1, MAX_ROUNDS + 1):
        stem = f"eco_round{number}"
        say(f"round {number} from {input_db.name}, log in {build / stem}.log")
        environment = dict(os.environ, ECO_INPUT=str(input_db), ECO_NAME=stem)
        with open(build / f"{stem}.log", "w") as log:
            result = subprocess.run([openroad, "-exit", "flow/eco.tcl"], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT)
        if result.returncode != 0:
            if number == 1:
                raise SystemExit(f"eco_rounds: round 1 failed, see {build / stem}.log")
            say(f"round {number} failed and is dropped, see {build / stem}.log")
            lines.append(f"eco_round_{number} failed")
            break

        before, after = read_figures(build / f"{stem}.rpt")
        if best is None:
            best = before
            lines.append(f"eco_input {summary(before)}")
        if merit(after) > merit(best):
            say(f"round {number} kept, {summary(after)}")
            lines.append(f"eco_round_{number} kept {summary(after)}")
            kept, best, input_db = stem, after, build / f"{stem}.odb"
        else:
            say(f"round {number} dropped, {summary(after)}, not better than {summary(best)}")
            lines.append(f"eco_round_{number} dropped {summary(after)}")
            break
        if merit(best)[0] == 0 and best[SETUP[0]] >= 0.0:
            say("every check met, no further round")
            break

    # Hand on the last kept round, or the routed database when none improved on it
    if kept:
        publish(build, kept)
    else:
        say("no round improved on the routed database, which is handed on")
        publish(build, "eco_round1")
        for corner in ("slow", "fast"):
            shutil.copyfile(build / f"eco_round1_before_{corner}.spef", build / f"eco_after_{corner}.spef")
        shutil.copyfile(build / "droute.odb", build / "eco.odb")
    lines.append(f"eco_round_kept {0 if kept is None else int(kept[len('eco_round'):])}")
    with open(build / "eco.rpt", "a") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)


if __name__ == "__main__":
    main()
