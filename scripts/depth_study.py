#!/usr/bin/env python3
# Prints the converge case's depth for 16- and 24-tap filters and echoes, by window, step and seed

import argparse
import importlib.util
import math
import os
import random
import statistics
import sys

# The 2.0 sources are a build copy that must stay as the build wrote it
sys.dont_write_bytecode = True

BENCH_FIRST = 385
SETTLED_FIRST = 513
BLOCK = 64
REQUIREMENT_DB = 30.0
STEPS = (0x04A5, 0x04A6)


class StudyError(Exception):
    pass


def load_release(folder, release):
    """The model and case generator of one release, each case module bound to its own model."""
    model_path = os.path.join(folder, "model", "kirriemuir_ec.py")
    cases_path = os.path.join(folder, "model", "cases.py")
    for path in (model_path, cases_path):
        if not os.path.isfile(path):
            raise StudyError("no %s" % path)
    saved = sys.modules.pop("kirriemuir_ec", None)
    try:
        spec = importlib.util.spec_from_file_location("kirriemuir_ec", model_path)
        model = importlib.util.module_from_spec(spec)
        sys.modules["kirriemuir_ec"] = model
        spec.loader.exec_module(model)
        spec = importlib.util.spec_from_file_location("cases_" + release.replace(".", "_"), cases_path)
        cases = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(cases)
    except Exception as error:
        raise StudyError("cannot import release %s from %s: %s" % (release, folder, error))
    finally:
        sys.modules.pop("kirriemuir_ec", None)
        if saved is not None:
            sys.modules["kirriemuir_ec"] = saved
    if cases.ec is not model:
        raise StudyError("release %s's case generator did not take its own model" % release)
    return model, cases


def converge_stimulus(cases, samples, seed=202, keep=None):
    """The converge case's beats and, per rx beat, the noise left by a perfect filter.

    keep, given, cuts every echo path to its first keep taps after the path
    is drawn, so that the generator's draws and the reference stay as they are.
    """
    rng = random.Random(seed)
    echoes = cases.make_echoes(rng, [300, 320, 280, 340], gain=0.3, noise=2.0)
    noise = []
    for echo in echoes:
        if keep is not None:
            echo.path = echo.path[:keep]
        record_noise(echo, noise)
    beats = cases.steady_traffic(echoes, samples * cases.ec.CARRIERS, start=40)
    return beats, noise


def record_noise(echo, noise):
    draw = echo.next

    def next_sample():
        x, d = draw()
        clean = sum(tap * past for tap, past in zip(echo.path, echo.history))
        noise.append((d[0] - clean.real) ** 2 + (d[1] - clean.imag) ** 2)
        return x, d

    echo.next = next_sample


def run_filter(model, cases, beats, step):
    outputs = cases.run_model(model.Model(model.Config(step)), beats)
    received = [model.unpack(beat[3]) for beat in cases.sort_beats(beats) if beat[1] == "rx"]
    if len(outputs) != len(received):
        raise StudyError("%d outputs for %d received samples" % (len(outputs), len(received)))
    return [(model.mag2(received[output.rx_index]), model.mag2(output.value), output.rx_index)
            for output in outputs]


def window(rows, carriers, first, last):
    """Sums of received, residual and noise power over samples first to last of each carrier."""
    chosen = rows[(first - 1) * carriers:last * carriers]
    if len(chosen) != (last - first + 1) * carriers:
        raise StudyError("samples %d to %d are not all there" % (first, last))
    return [sum(row[column] for row in chosen) for column in (0, 1, 2)]


def ratio_db(numerator, denominator, what):
    if not (numerator > 0 and denominator > 0):
        raise StudyError("%s: power %r over %r has no figure" % (what, numerator, denominator))
    return 10.0 * math.log10(numerator / denominator)


def study_row(model, cases, beats, noise, step, samples, label):
    rows = [(received, residual, noise[index])
            for received, residual, index in run_filter(model, cases, beats, step)]
    carriers = model.CARRIERS
    bench = window(rows, carriers, BENCH_FIRST, cases.CONVERGE_SAMPLES)
    settled = window(rows, carriers, SETTLED_FIRST, samples)
    figures = {
        "bench": ratio_db(bench[0], bench[1], label),
        "bench_bound": ratio_db(bench[0], bench[2], label),
        "settled": ratio_db(settled[0], settled[1], label),
        "bound": ratio_db(settled[0], settled[2], label),
        "excess": (settled[1] - settled[2]) / settled[2],
    }

    # Converge time, to the first 64-sample block within 3 dB of the settled depth
    figures["converged"] = None
    for first in range(1, samples + 1, BLOCK):
        block = window(rows, carriers, first, first + BLOCK - 1)
        if ratio_db(block[0], block[1], label) >= figures["settled"] - 3.0:
            figures["converged"] = first + BLOCK - 1
            break
    return figures


def check_case(model, cases, folder, name):
    """The release's converge case as its generator writes it, against its case file."""
    case, notes = cases.case_converge()
    path = os.path.join(folder, "tests", "cases", "converge.hex")
    if not os.path.isfile(path):
        raise StudyError("no %s" % path)
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if words != case.words + [cases.TAG_END << 56]:
        raise StudyError("%s differs from what %s's generator writes" % (path, name))
    depth_min = [word & 0xFFFFFFFF for word in words
                 if word >> 56 == cases.TAG_PARAM and (word >> 48) & 0xFF == cases.PARAM_DEPTH_MIN]
    if len(depth_min) != 1:
        raise StudyError("%s holds %d DEPTH_MIN records" % (path, len(depth_min)))
    return notes["depth_db"], depth_min[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cancellation depth of the converge case")
    parser.add_argument("--release-1", default=".", help="folder of the 1.0 sources (default: .)")
    parser.add_argument("--release-2", default="build/3lane/src",
                        help="folder of the 2.0 sources (default: build/3lane/src)")
    parser.add_argument("--samples", type=int, default=4096, help="samples a carrier (default: 4096)")
    parser.add_argument("--seeds", type=int, default=40, help="seeds from 202 on (default: 40)")
    arguments = parser.parse_args(argv)

    releases = {}
    for name, folder in (("1.0", arguments.release_1), ("2.0", arguments.release_2)):
        model, cases = load_release(folder, name)
        releases[name] = (model, cases, folder)
    if arguments.seeds < 2:
        raise StudyError("--seeds must be at least 2")
    if arguments.samples < 2 * releases["1.0"][1].CONVERGE_SAMPLES:
        raise StudyError("--samples must be at least %d" % (2 * releases["1.0"][1].CONVERGE_SAMPLES))

    # Cases as the bench reads them
    print("converge case, seed 202, STEP 0x%04X, samples %d to 512 of each carrier"
          % (STEPS[0], BENCH_FIRST))
    print("%-8s %-5s %-9s %s" % ("release", "taps", "depth dB", "DEPTH_MIN"))
    case_depth = {}
    for name, (model, cases, folder) in releases.items():
        case_depth[name], depth_min = check_case(model, cases, folder, name)
        print("%-8s %-5d %-9.2f %d" % (name, model.TAPS, case_depth[name], depth_min))
    print()

    # Echo and filter crossed
    echoes = [("1.0", None), ("2.0", None), ("2.0", 16)]
    runs = [(echo, "1.0", STEPS[0]) for echo in echoes] + [(echo, "2.0", STEPS[0]) for echo in echoes]
    runs += [(("1.0", None), filter_release, STEPS[1]) for filter_release in ("1.0", "2.0")]
    print("echo and filter crossed, seed 202; settled is samples %d to %d of each carrier"
          % (SETTLED_FIRST, arguments.samples))
    print("%-6s %-10s %-7s %-7s %-8s %-6s %-8s %-6s %-13s %s" % (
        "echo", "echo taps", "filter", "STEP", "385-512", "bound", "settled", "bound",
        "excess/noise", "converged"))
    stimuli = {}
    for (echo_release, keep), filter_release, step in runs:
        model, cases, _ = releases[filter_release]
        echo_cases = releases[echo_release][1]
        if (echo_release, keep) not in stimuli:
            stimuli[echo_release, keep] = converge_stimulus(echo_cases, arguments.samples, keep=keep)
        beats, noise = stimuli[echo_release, keep]
        label = "echo %s, filter %s, STEP 0x%04X" % (echo_release, filter_release, step)
        figures = study_row(model, cases, beats, noise, step, arguments.samples, label)

        # The crossing must give each release's own case where echo and filter match
        if echo_release == filter_release and keep is None and step == STEPS[0]:
            if figures["bench"] != case_depth[echo_release]:
                raise StudyError("%s: %.4f dB against the case's %.4f dB"
                                 % (label, figures["bench"], case_depth[echo_release]))
        echo_taps = echo_cases.ec.TAPS if keep is None else keep
        converged = "-" if figures["converged"] is None else str(figures["converged"])
        print("%-6s %-10s %-7d 0x%04X  %-8.2f %-6.2f %-8.2f %-6.2f %-13.2f %s" % (
            echo_release, "0-%d" % (echo_taps - 1), model.TAPS, step, figures["bench"],
            figures["bench_bound"], figures["settled"], figures["bound"], figures["excess"],
            converged))
    print()

    # Seeds
    seeds = range(202, 202 + arguments.seeds)
    print("each release's own case from seeds %d to %d, samples 385 to 512" % (seeds[0], seeds[-1]))
    print("%-8s %-5s %-8s %-8s %-8s %s" % ("release", "taps", "mean dB", "sd dB", "lowest", "below 30"))
    for name, (model, cases, _) in releases.items():
        depths = []
        for seed in seeds:
            beats, noise = converge_stimulus(cases, cases.CONVERGE_SAMPLES, seed=seed)
            rows = run_filter(model, cases, beats, STEPS[0])
            totals = window(rows, model.CARRIERS, BENCH_FIRST, cases.CONVERGE_SAMPLES)
            depths.append(ratio_db(totals[0], totals[1], "%s seed %d" % (name, seed)))
        print("%-8s %-5d %-8.2f %-8.2f %-8.2f %d of %d" % (
            name, model.TAPS, statistics.mean(depths), statistics.stdev(depths), min(depths),
            sum(depth < REQUIREMENT_DB for depth in depths), len(depths)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except StudyError as error:
        print("depth_study: %s" % error, file=sys.stderr)
        sys.exit(1)
