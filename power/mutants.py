#!/usr/bin/env python3
"""Mutants of the clock gating of release 2.3, run against the bench with its assertions and the lockstep comparison.

Each mutant is a small edit of a line that power/rtl.patch added, applied
alone to a copy of the 2.3 copy's rtl/. The twelve bench runs, which carry
the assertions of power/test.patch, run on it first. A mutant that passes
them goes to the lockstep comparison with 2.2. A mutant is killed when a
run or the comparison fails. The unmutated RTL must pass both first, and
every edit must apply exactly once, or the script stops with a non-zero
exit status.

  python3 power/mutants.py --build DIR --lockstep 'COMMAND {rtl} {build}' [--jobs N] [--survivors M01,...]
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ["workload", "converge", "jitter", "core_reset", "ring_reset", "bist", "floor", "rules", "config",
         "stress", "stress_2", "counters"]

LANE = "kirriemuir_ec_lane.v"
BIST = "kirriemuir_ec_bist.v"
INPUT = "kirriemuir_ec_input.v"
LATTICE = "kirriemuir_ec_lattice.v"

# (name, what it does, [(file, old text, new text), ...])
MUTANTS = [
    ("M01", "lane read data gate without bist_mode",
     [(LANE, ".enable    (read_issued | bist_mode),", ".enable    (read_issued),")]),
    ("M02", "lane new word gate at cycle 7",
     [(LANE, ".enable    (at_cycle2),", ".enable    (at_cycle7),")]),
    ("M03", "lane x_early gate also opens on whitened_issue",
     [(LANE, ".enable    (update_issue),", ".enable    (update_issue | whitened_issue),")]),
    ("M04", "lane u_newest gate on u_shift",
     [(LANE, ".enable    (u_load),", ".enable    (u_shift),")]),
    ("M05", "lane u_middle and u_oldest gate on u_load",
     [(LANE, ".enable    (u_shift),", ".enable    (u_load),")]),
    ("M06", "write-back gate of the next entry",
     [(LANE, ".enable    (w_new_valid & (w_new_index == entry)),", ".enable    (w_new_valid & (w_new_index == entry + 1)),")]),
    ("M07", "write-back gate without w_new_valid",
     [(LANE, ".enable    (w_new_valid & (w_new_index == entry)),", ".enable    (w_new_index == entry),")]),
    ("M08", "full-rate product gate without whitened_issue",
     [(LANE, ".enable    (update_issue | whitened_issue),", ".enable    (update_issue),")]),
    ("M09", "full-rate product gate always open",
     [(LANE, ".enable    (update_issue | whitened_issue),", ".enable    (1'b1),")]),
    ("M10", "output product gate always open",
     [(LANE, ".enable    (output_issue),", ".enable    (1'b1),")]),
    ("M11", "output product gate on even cycles only",
     [(LANE, ".enable    (output_issue),", ".enable    (output_issue & even),")]),
    ("M12", "w_last_hi gate on m1_whitened",
     [(LANE, ".enable    (m1_update),", ".enable    (m1_whitened),")]),
    ("M13", "whitened sum gate without slot_start",
     [(LANE, ".enable    (slot_start | datapath_clear | m1_whitened),", ".enable    (datapath_clear | m1_whitened),")]),
    ("M14", "output sum (real) gate without datapath_clear",
     [(LANE, ".enable    (slot_start | datapath_clear | m2_real),", ".enable    (slot_start | m2_real),")]),
    ("M15", "output sum (imaginary) gate on m2_real",
     [(LANE, ".enable    (slot_start | datapath_clear | m2_imag),", ".enable    (slot_start | datapath_clear | m2_real),")]),
    ("M16", "BIST port gate on bist_en_q",
     [(BIST, ".enable    (bist_en),", ".enable    (bist_en_q),")]),
    ("M17", "BIST per-SRAM gate on men_p, one edge late",
     [(BIST, ".enable    (hit),", ".enable    (men_p),")]),
    ("M18", "BIST per-SRAM gate always open",
     [(BIST, ".enable    (hit),", ".enable    (1'b1),")]),
    ("M19", "reference word gate without datapath_clear",
     [(INPUT, ".enable    (datapath_clear | ref_take),", ".enable    (ref_take),")]),
    ("M20", "hand-back gate also opens on the carrier's reference",
     [(INPUT, ".enable    (datapath_clear | hand_back),", ".enable    (datapath_clear | hand_back | ref_take),")]),
    ("M21", "hand-back gate of carrier 0 for every carrier",
     [(INPUT, "wire hand_back = ub_valid & (ub_carrier == history);", "wire hand_back = ub_valid & (ub_carrier == 2'd0);")]),
    ("M22", "slot gate without datapath_clear",
     [(INPUT, ".enable    (datapath_clear | rx_accept),", ".enable    (rx_accept),")]),
    ("M23", "lattice hand-back gate without datapath_clear",
     [(LATTICE, ".enable    (datapath_clear | (hb_valid & (hb_carrier == carrier_index))),",
       ".enable    (hb_valid & (hb_carrier == carrier_index)),")]),
    ("M24", "lattice hand-back gate of the wrong carrier",
     [(LATTICE, ".enable    (datapath_clear | (hb_valid & (hb_carrier == carrier_index))),",
       ".enable    (datapath_clear | (hb_valid & (hb_carrier == 3 - carrier_index))),")]),
    ("M25", "SRAM A read register gate without bist_mode",
     [(LATTICE, ".enable    (a_read_done | bist_mode),", ".enable    (a_read_done),")]),
    ("M26", "SRAM B read register gate on a_read_done",
     [(LATTICE, ".enable    (b_read_done | bist_mode),", ".enable    (a_read_done | bist_mode),")]),
]


class RunnerError(Exception):
    pass


def apply_edits(rtl, edits):
    for name, old, new in edits:
        path = os.path.join(rtl, name)
        if not os.path.isfile(path):
            raise RunnerError("no %s" % path)
        text = open(path).read()
        count = text.count(old)
        if count != 1:
            raise RunnerError("edit of %s does not apply: %r found %d times" % (name, old, count))
        open(path, "w").write(text.replace(old, new))


def run_bench(label, rtl):
    """Builds the bench on rtl and runs the twelve runs. Returns {test: first error line or None}."""
    work = os.path.join(BUILD, label, "bench")
    shutil.rmtree(work, ignore_errors=True)
    # The bench reads build/power/src/tests/cases relative to where it runs
    run = os.path.join(work, "run")
    os.makedirs(os.path.join(run, "build", "power"))
    os.symlink(ROOT, os.path.join(run, "build", "power", "src"))
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, "tb", "sim.mk"), "sim",
               "SIM_BUILD=" + os.path.join(work, "sim"),
               "SIM_RTL=" + " ".join(sources),
               "SIM_BENCH=" + os.path.join(ROOT, "tb", "kirriemuir_ec_tb.sv"),
               "SIM_CELLS=" + " ".join(os.path.join(ROOT, "tb", "cells", cell) for cell in
                                       ("sg13g2_slgcp_1.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.sv")),
               "SIM_TESTS=" + " ".join(TESTS), "SIM_JOBS=2",
               # The runs are short, so the model is compiled without optimization
               'SIM_FLAGS=-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"']
    result = subprocess.run(command, cwd=run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            universal_newlines=True)
    outcome = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in TESTS:
            outcome[fields[0]] = line
    if set(outcome) != set(TESTS):
        raise RunnerError("%s: the bench did not build or run (make status %d):\n%s"
                          % (label, result.returncode, result.stdout[-3000:]))
    errors = {}
    for test in TESTS:
        if "BENCH PASS" in outcome[test]:
            errors[test] = None
            continue
        log = os.path.join(work, "sim", "logs", test + ".log")
        first = "no log"
        if os.path.isfile(log):
            first = "no ERROR line"
            for line in open(log):
                if line.startswith("ERROR") or "Assertion failed" in line or "%Error" in line:
                    first = line.strip()[:160]
                    break
        errors[test] = first
    return errors


def run_lockstep(label, rtl):
    """Runs the lockstep comparison on rtl. Returns None when it passes, else its last lines."""
    build = os.path.join(BUILD, label, "lockstep")
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    command = LOCKSTEP.format(rtl=rtl, build=build)
    result = subprocess.run(command, shell=True, cwd=os.path.dirname(os.path.dirname(os.path.dirname(ROOT))),
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    lines = result.stdout.strip().splitlines()
    if result.returncode == 0 and lines and lines[-1].startswith("LOCKSTEP PASS"):
        return None
    failing = [line for line in lines if line.startswith("LOCKSTEP FAIL")]
    return (failing or lines[-1:] or ["no output"])[0][:200]


def main():
    global BUILD, LOCKSTEP
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="folder for the builds")
    parser.add_argument("--lockstep", required=True,
                        help="command of the lockstep comparison, with {rtl} and {build}, run from the project's root")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--jobs", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--survivors", default=None,
                        help="comma-separated mutants expected to survive; any other outcome fails")
    arguments = parser.parse_args()
    BUILD = os.path.abspath(arguments.build)
    LOCKSTEP = arguments.lockstep

    mutants = list(MUTANTS)
    if arguments.only:
        wanted = arguments.only.split(",")
        mutants = [m for m in mutants if m[0] in wanted]
    os.makedirs(BUILD, exist_ok=True)
    for name, _, edits in mutants:
        scratch = os.path.join(BUILD, "check", name)
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), scratch)
        try:
            apply_edits(scratch, edits)
        except RunnerError as error:
            raise RunnerError("%s: %s" % (name, error))
        finally:
            shutil.rmtree(scratch, ignore_errors=True)

    baseline = run_bench("baseline", os.path.join(ROOT, "rtl"))
    failing = [test for test, error in baseline.items() if error]
    if failing:
        raise RunnerError("the unmutated RTL fails %s: %s" % (", ".join(failing), baseline[failing[0]]))
    locked = run_lockstep("baseline", os.path.join(ROOT, "rtl"))
    if locked:
        raise RunnerError("the unmutated RTL fails the lockstep comparison: %s" % locked)
    print("baseline    passes %d runs and the lockstep comparison" % len(TESTS))
    sys.stdout.flush()

    def run_mutant(mutant):
        name, what, edits = mutant
        rtl = os.path.join(BUILD, name, "rtl")
        shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        apply_edits(rtl, edits)
        errors = run_bench(name, rtl)
        killers = [test for test in TESTS if errors[test]]
        if killers:
            verdict = ("bench", killers, errors[killers[0]])
        else:
            locked = run_lockstep(name, rtl)
            verdict = ("lockstep", [], locked) if locked else None
        shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
        return verdict

    survived = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
        for (name, what, _), verdict in zip(mutants, pool.map(run_mutant, mutants)):
            if verdict is None:
                survived.append(name)
                print("%-4s SURVIVED (%s)" % (name, what))
            elif verdict[0] == "bench":
                print("%-4s killed   by %s (%s): %s" % (name, ", ".join(verdict[1]), what, verdict[2]))
            else:
                print("%-4s killed   by the lockstep comparison (%s): %s" % (name, what, verdict[2]))
            sys.stdout.flush()
    print("%d mutants, %d killed, %d survived" % (len(mutants), len(mutants) - len(survived), len(survived)))
    if arguments.survivors is not None:
        expected = [name for name in arguments.survivors.split(",") if name]
        if sorted(survived) != sorted(expected):
            print("power mutants: survivors %s, expected %s" % (",".join(survived) or "none", ",".join(expected)))
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RunnerError as error:
        print("power mutants: %s" % error)
        sys.exit(2)
