#!/usr/bin/env python3
"""Mutants of the reset mends of release 2.6, run against the bench's twelve runs and the unit benches.

Each mutant is a small edit of a line that the mends changed, applied alone
to a copy of the release's rtl/. A mutant is killed when a bench run or one
of the unit benches that 2.6 changes or adds fails. A unit bench that
compiles none of the edited files is not run again, since it passes as on
the unmutated RTL. The unmutated RTL must pass every run and every unit
bench first, and every edit must apply exactly once, or the script stops
with a non-zero exit status.

  python3 reset/mutants.py --build DIR [--rtl DIR] [--bench FILE] [--unit DIR] [--cells DIR] [--jobs N]
                           [--only M01,...] [--survivors M04,...]
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ["workload", "converge", "jitter", "core_reset", "ring_reset", "bist", "floor", "rules", "config",
         "stress", "stress_2", "counters"]

TOP = "kirriemuir_ec.v"
CTRL = "kirriemuir_ec_ctrl.v"
BIST = "kirriemuir_ec_bist.v"
CORE = "kirriemuir_ec_ring_core.v"

# Unit benches: (top, RTL files or None for all, cells)
RING = ["kirriemuir_ec_sync.v", "kirriemuir_ec_reset_sync.v", "kirriemuir_ec_ring_node.v",
        "kirriemuir_ec_ring_core.v", "kirriemuir_ec_ring.v"]
GATE_CELL = "sg13g2_slgcp_1.v"
SRAM_CELL = "RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
UNIT_BENCHES = [
    ("ctrl_tb", [CTRL, BIST, "kirriemuir_ec_clock_gate.v"], [GATE_CELL]),
    ("ring_tb", RING, []),
    ("ring_status_tb", RING, []),
    ("core_reset_tb", None, [GATE_CELL, SRAM_CELL]),
]
UNIT_SECONDS = 600

# (name, what it does, [(file, old text, new text), ...])
MUTANTS = [
    ("M01", "SRAM clear enabled under core reset",
     [(CTRL, "      clear_hold   <= 1'b0;\n      clear_active <= 1'b0;",
       "      clear_hold   <= 1'b0;\n      clear_active <= 1'b1;")]),
    ("M02", "no SRAM clear after core reset",
     [(CTRL, "end else if (leave | reset_exit) begin", "end else if (leave) begin")]),
    ("M03", "end of core reset never seen",
     [(CTRL, "      reset_exit <= ~reset_q;", "      reset_exit <= 1'b0;")]),
    ("M04", "end of core reset seen only after a reset that meets a clk edge",
     [(CTRL, "  always @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n      reset_q    <= 1'b0;",
       "  always @(posedge clk) begin\n    if (!rst_n) begin\n      reset_q    <= 1'b0;")]),
    ("M05", "status held without the end of core reset",
     [(CTRL, "assign clear_busy  = ~reset_q | reset_exit | clear_hold | clear_active;",
       "assign clear_busy  = ~reset_q | clear_hold | clear_active;")]),
    ("M06", "status held without the clear's wait",
     [(CTRL, "assign clear_busy  = ~reset_q | reset_exit | clear_hold | clear_active;",
       "assign clear_busy  = ~reset_q | reset_exit | clear_active;")]),
    ("M07", "BIST mode not left after core reset",
     [(TOP, "    .reset_exit     (reset_exit),\n    .bist_en_q", "    .reset_exit     (1'b0),\n    .bist_en_q")]),
    ("M08", "BIST mode left an edge early at the end of a session",
     [(BIST, "wire sram_mode_clear = (bist_mode & ~bist_en_d) | reset_exit;",
       "wire sram_mode_clear = (bist_mode & ~bist_en_q) | reset_exit;")]),
    ("M09", "BIST mode left whenever bist_en was low an edge before",
     [(BIST, "wire sram_mode_clear = (bist_mode & ~bist_en_d) | reset_exit;",
       "wire sram_mode_clear = ~bist_en_d | reset_exit;")]),
    ("M10", "A_BIST_EN cleared by core reset",
     [(BIST, "        always @(posedge clk) begin\n          en_p <= (en_p | sram_mode_set) & ~sram_mode_clear;",
       "        always @(posedge clk or negedge rst_n) begin\n          if (!rst_n) en_p <= 1'b0;\n"
       "          else en_p <= (en_p | sram_mode_set) & ~sram_mode_clear;")]),
    ("M11", "A_BIST_EN set an edge after the switch",
     [(BIST, "wire sram_mode_set   = bist_switch;", "wire sram_mode_set   = bist_mode;")]),
    ("M12", "BIST mode left at the end of core reset only in a session",
     [(BIST, "wire sram_mode_clear = (bist_mode & ~bist_en_d) | reset_exit;",
       "wire sram_mode_clear = (bist_mode & ~bist_en_d) | (reset_exit & bist_en_q);")]),
    ("M13", "status request cleared by core reset",
     [(TOP, "    .rst_both_n     (both_rst_n),", "    .rst_both_n     (core_rst_n),")]),
    ("M14", "status request cleared by either reset",
     [(TOP, "wire either_rst_n = rst_n | ring_rst_n;", "wire either_rst_n = rst_n & ring_rst_n;")]),
    ("M15", "status request cleared by ring reset alone",
     [(TOP, "wire either_rst_n = rst_n | ring_rst_n;", "wire either_rst_n = ring_rst_n;")]),
    ("M16", "status request's reset synchronizer kept in test mode",
     [(TOP, "    .rst_in_n  (either_rst_n),\n    .test_mode (test_mode),",
       "    .rst_in_n  (either_rst_n),\n    .test_mode (1'b0),")]),
    ("M17", "status request never taken back",
     [(CORE, "    end else if (status_ack_s) begin\n      status_req <= 1'b0;",
       "    end else if (1'b0) begin\n      status_req <= 1'b0;")]),
    ("M18", "status request's reset released on ring_clk",
     [(TOP, "  kirriemuir_ec_reset_sync u_reset_sync_both (\n    .clk       (clk),",
       "  kirriemuir_ec_reset_sync u_reset_sync_both (\n    .clk       (ring_clk),")]),
    ("M19", "status held without the first cycle after core reset",
     [(CTRL, "assign clear_busy  = ~reset_q | reset_exit | clear_hold | clear_active;",
       "assign clear_busy  = reset_exit | clear_hold | clear_active;")]),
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


def case_folder(bench):
    """The folder of cases that the bench reads, relative to where it runs."""
    found = re.search(r'string case_dir = "([^"]+)";', open(bench).read())
    if not found:
        raise RunnerError("%s names no case folder" % bench)
    return found.group(1)


def run_bench(label, rtl):
    """Builds the bench on rtl and runs the twelve runs. Returns {test: first error line or None}."""
    work = os.path.join(BUILD, label, "bench")
    shutil.rmtree(work, ignore_errors=True)
    run = os.path.join(work, "run")
    cases = os.path.join(run, CASES)
    os.makedirs(os.path.dirname(cases))
    os.symlink(os.path.join(ROOT, "tests", "cases"), cases)
    sources = rtl_sources(rtl)
    command = ["make", "--no-print-directory", "-f", os.path.join(ROOT, "tb", "sim.mk"), "sim",
               "SIM_BUILD=" + os.path.join(work, "sim"),
               "SIM_RTL=" + " ".join(sources),
               "SIM_BENCH=" + BENCH,
               "SIM_CELLS=" + " ".join(os.path.join(CELLS, cell) for cell in (GATE_CELL, SRAM_CELL)),
               "SIM_TESTS=" + " ".join(TESTS), "SIM_JOBS=2", "SIM_PERIOD_NS=" + PERIOD,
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
                    first = line.strip()[:200]
                    break
        errors[test] = first
    return errors


def rtl_sources(rtl):
    return sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))


def run_unit(label, rtl, edited):
    """Builds and runs the unit benches that compile an edited file, all of them when edited is None.

    Returns {bench: first error line or None} for the benches run.
    """
    errors = {}
    for top, files, cells in UNIT_BENCHES:
        sources = rtl_sources(rtl) if files is None else [os.path.join(rtl, name) for name in files]
        if edited is not None and not any(os.path.join(rtl, name) in sources for name in edited):
            continue
        work = os.path.join(BUILD, label, "unit", top)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--top-module", top, "-Mdir", work, "-o", top,
                   os.path.join(UNIT, top + ".sv")] + [os.path.join(CELLS, cell) for cell in cells] + sources
        built = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
        if built.returncode != 0:
            raise RunnerError("%s: %s did not build:\n%s" % (label, top, built.stdout[-3000:]))
        try:
            result = subprocess.run([os.path.join(work, top)], cwd=ROOT, stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, universal_newlines=True, timeout=UNIT_SECONDS)
            lines = result.stdout.splitlines()
        except subprocess.TimeoutExpired:
            errors[top] = "%s: no end after %d s" % (top, UNIT_SECONDS)
            continue
        failures = [line for line in lines
                    if line.startswith("TEST FAIL") or line.startswith("FAIL") or "%Error" in line
                    or "Assertion failed" in line]
        passed = any(line.startswith("TEST PASS") for line in lines)
        if failures or not passed:
            errors[top] = "%s: %s" % (top, (failures[0] if failures else "no TEST PASS").strip()[:200])
        else:
            errors[top] = None
    return errors


def main():
    global BUILD, BENCH, CASES, PERIOD, UNIT, CELLS
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="folder for the builds")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL that the mutants edit")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb", "kirriemuir_ec_tb.sv"))
    parser.add_argument("--unit", default=os.path.join(ROOT, "tests", "unit"), help="folder of the unit benches")
    parser.add_argument("--cells", default=os.path.join(ROOT, "tb", "cells"), help="folder of the cell models")
    parser.add_argument("--period", default="6.25", help="clk period in ns")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--jobs", type=int, default=1, help="mutants built and run at once")
    parser.add_argument("--survivors", default=None,
                        help="comma-separated mutants expected to survive; any other outcome fails")
    arguments = parser.parse_args()
    BUILD = os.path.abspath(arguments.build)
    BENCH = os.path.abspath(arguments.bench)
    CASES = case_folder(BENCH)
    PERIOD = arguments.period
    UNIT = os.path.abspath(arguments.unit)
    CELLS = os.path.abspath(arguments.cells)
    source = os.path.abspath(arguments.rtl)

    mutants = list(MUTANTS)
    if arguments.only:
        wanted = arguments.only.split(",")
        mutants = [m for m in mutants if m[0] in wanted]
    os.makedirs(BUILD, exist_ok=True)
    for name, _, edits in mutants:
        scratch = os.path.join(BUILD, "check", name)
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(source, scratch)
        try:
            apply_edits(scratch, edits)
        except RunnerError as error:
            raise RunnerError("%s: %s" % (name, error))
        finally:
            shutil.rmtree(scratch, ignore_errors=True)

    baseline = run_bench("baseline", source)
    baseline.update(run_unit("baseline", source, None))
    failing = [test for test, error in baseline.items() if error]
    if failing:
        raise RunnerError("the unmutated RTL fails %s: %s" % (", ".join(failing), baseline[failing[0]]))
    print("baseline    passes %d runs and %d unit benches" % (len(TESTS), len(UNIT_BENCHES)))
    sys.stdout.flush()

    def run_mutant(mutant):
        name, what, edits = mutant
        rtl = os.path.join(BUILD, name, "rtl")
        shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
        shutil.copytree(source, rtl)
        apply_edits(rtl, edits)
        errors = run_bench(name, rtl)
        units = run_unit(name, rtl, sorted(set(edit[0] for edit in edits)))
        errors.update(units)
        killers = [test for test in TESTS if errors[test]] + [top for top, _, _ in UNIT_BENCHES if units.get(top)]
        shutil.rmtree(os.path.join(BUILD, name), ignore_errors=True)
        return (killers, errors[killers[0]]) if killers else None

    survived = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
        for (name, what, _), verdict in zip(mutants, pool.map(run_mutant, mutants)):
            if verdict is None:
                survived.append(name)
                print("%-4s SURVIVED (%s)" % (name, what))
            else:
                print("%-4s killed   by %s (%s): %s" % (name, ", ".join(verdict[0]), what, verdict[1]))
            sys.stdout.flush()
    print("%d mutants, %d killed, %d survived" % (len(mutants), len(mutants) - len(survived), len(survived)))
    if arguments.survivors is not None:
        expected = [name for name in arguments.survivors.split(",") if name]
        if sorted(survived) != sorted(expected):
            print("reset mutants: survivors %s, expected %s" % (",".join(survived) or "none", ",".join(expected)))
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RunnerError as error:
        print("reset mutants: %s" % error)
        sys.exit(2)
