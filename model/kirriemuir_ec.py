#!/usr/bin/env python3
"""Bit-exact reference model of the Kirriemuir-EC echo canceller."""

import argparse
import random
import sys

LANES = 2
TAPS = 8 * LANES
STAGES = 8
CARRIERS = 4

STREAM_SPACING = 28
CARRIER_SPACING = 112

DEFAULT_STEP = 0x04A5
DEFAULT_FLOOR = 0x0004
BLOCK_ID = 0x4B45

# Ring register addresses
REG_ID = 0x00
REG_STEP = 0x01
REG_FLOOR = 0x02
REG_FLAGS = 0x03
REG_RX_DROPS = 0x04
REG_REF_DROPS = 0x05
REG_SAT_COUNT = 0x06
REG_ACTIVE_STEP = 0x07
REG_ACTIVE_FLOOR = 0x08
REG_PUBLISH = 0x09


# Integer helpers, complex values being (I, Q) tuples

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sh(value, shift):
    return value << shift if shift >= 0 else value >> -shift


def hi16(part):
    return part >> 8


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rne(value, shift):
    """Divide by 2^shift, rounding to nearest with ties to even."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Complex helpers

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(a, real):
    return (a[0] * real, a[1] * real)


def cshr(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def csh(a, shift):
    return (sh(a[0], shift), sh(a[1], shift))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def mag2(a):
    return a[0] * a[0] + a[1] * a[1]


def hi16c(w):
    return (hi16(w[0]), hi16(w[1]))


ZERO = (0, 0)


# Packing of port words (I in the upper half)

def unpack(word, bits=12):
    return (to_signed(word >> bits, bits), to_signed(word, bits))


def pack(value, bits=12):
    mask = (1 << bits) - 1
    return ((value[0] & mask) << bits) | (value[1] & mask)


# Configuration

class Config:
    """MU, MU_K, BETA and FLOOR as the lattice latches them."""

    def __init__(self, step=DEFAULT_STEP, floor=DEFAULT_FLOOR):
        self.step = step & 0x07FF
        self.floor = floor & 0x7FFF

    @property
    def mu(self):
        return self.step & 0xF

    @property
    def mu_k(self):
        return (self.step >> 4) & 0xF

    @property
    def beta(self):
        return (self.step >> 8) & 0x7

    def __eq__(self, other):
        return (self.step, self.floor) == (other.step, other.floor)

    def __repr__(self):
        return "Config(step=0x%04X, floor=0x%04X)" % (self.step, self.floor)


# Reciprocal

def recip_table(index):
    return (1 << 30) // (32768 + 512 * index + 256)


def recip(power):
    """Return (y, z) with 1/power close to y * 2^(z-30)."""
    if not 0 <= power < (1 << 15):
        raise ValueError("power out of range: %r" % power)
    if power == 0:
        return 32767, 15
    z = 16 - power.bit_length()
    m = (power << z) & 0xFFFF
    y0 = recip_table((m >> 9) & 63)
    t = m * y0
    y1 = (y0 * ((1 << 31) - t)) >> 30
    return min(y1, 32767), z


def floored(power, floor):
    return max(power, floor, 1)


# Lattice

def lattice_stage(f, g, b_old, c_old, k, power, config):
    """One stage for one sample.

    f and g are the forward errors of the stage before, b_old and c_old the
    stored backward errors of the previous sample, k and power the stage's
    own state. Returns (f_m, b_m, g_m, c_m, k_new, power_new).
    """
    h = hi16c(k)
    hc = conj(h)
    f_out = csat(csub(f, cshr(cmul(hc, b_old), 15)), 16)
    b_out = csat(csub(b_old, cshr(cmul(h, f), 15)), 16)
    g_out = csat(csub(g, cshr(cmul(hc, c_old), 15)), 16)
    c_out = csat(csub(c_old, cshr(cmul(h, g), 15)), 16)

    energy = mag2(f) + mag2(b_old)
    energy_scaled = min(energy >> 13, 32767)
    power_new = power + ((energy_scaled - power) >> config.beta)
    y, z = recip(floored(power_new, config.floor))

    cross = cmul(f, conj(b_old))
    gradient = csub(cshr((2 * cross[0], 2 * cross[1]), 13),
                    cshr(cscale(hc, energy_scaled), 15))
    gradient = csat(gradient, 16)
    delta = csh(cscale(conj(gradient), y), z - 7 - config.mu_k)
    k_new = csat(cadd(k, delta), 24)
    return f_out, b_out, g_out, c_out, k_new, power_new


def whitened_step(u, d_w, s, w0, power_u, config):
    """Whitened error and step. Returns (step, power_u_new, e_w)."""
    u_scaled = min(mag2(u) >> 12, 32767)
    power_u_new = power_u + ((u_scaled - power_u) >> config.beta)
    y, z = recip(floored(power_u_new, config.floor))
    p0 = cmul(hi16c(w0), u)
    e_w = csat(csub(csub(d_w, s), cshr(p0, 15)), 16)
    step = csat(csh(cscale(e_w, y), z - 15 - config.mu), 16)
    return step, power_u_new, e_w


# Lanes

def coefficient_update(w, step, u_old):
    """w_k(n) from w_k(n-1), step(n-1) and u(n-1-k)."""
    return csat(cadd(w, cshr(cmul(step, conj(u_old)), 4)), 24)


def cancelled_output(d, y_sum):
    """Return (out, saturated) from d(n) and Y(n)."""
    parts = []
    clamped = False
    for d_part, y_part in zip(d, y_sum):
        rounded = rne((d_part << 15) - y_part, 15)
        limited = sat(rounded, 12)
        clamped |= limited != rounded
        parts.append(limited)
    return (parts[0], parts[1]), clamped


class Carrier:
    """Datapath state of one carrier: lanes, lattice and hand-back."""

    def __init__(self):
        self.w = [ZERO] * TAPS
        self.x_history = [ZERO] * TAPS      # x(n-1) ... x(n-T)
        self.u_history = [ZERO] * TAPS      # u(n-1) ... u(n-T)
        self.step = ZERO                    # step(n-1)
        self.k = [ZERO] * STAGES
        self.power = [0] * STAGES
        self.b_old = [ZERO] * STAGES        # b_{m-1}(n-1)
        self.c_old = [ZERO] * STAGES
        self.power_u = 0

    def copy(self):
        other = Carrier.__new__(Carrier)
        for name, value in self.__dict__.items():
            setattr(other, name, list(value) if isinstance(value, list) else value)
        return other

    def lanes(self, x, d):
        """Coefficient update, Y(n), S(n) and the output. Returns (out, saturated, S)."""
        self.w = [coefficient_update(self.w[k], self.step, self.u_history[k])
                  for k in range(TAPS)]
        xs = [x] + self.x_history[:TAPS - 1]
        y_sum = ZERO
        for k in range(TAPS):
            y_sum = cadd(y_sum, cmul(hi16c(self.w[k]), xs[k]))
        s_acc = ZERO
        for k in range(1, TAPS):
            s_acc = cadd(s_acc, cmul(hi16c(self.w[k]), self.u_history[k - 1]))
        out, clamped = cancelled_output(d, y_sum)
        return out, clamped, csat(cshr(s_acc, 15), 16)

    def lattice(self, x, d, s, config):
        """Whitening, reflection update and the step. Returns u(n)."""
        f = b = (x[0] << 2, x[1] << 2)
        g = c = (d[0] << 2, d[1] << 2)
        for m in range(STAGES):
            f_next, b_next, g_next, c_next, self.k[m], self.power[m] = lattice_stage(
                f, g, self.b_old[m], self.c_old[m], self.k[m], self.power[m], config)
            self.b_old[m] = b
            self.c_old[m] = c
            f, b, g, c = f_next, b_next, g_next, c_next
        u = f
        self.step, self.power_u, _ = whitened_step(u, g, s, self.w[0], self.power_u, config)
        return u

    def sample(self, x, d, config):
        """Process one sample. Returns (out, saturated)."""
        out, clamped, s = self.lanes(x, d)
        u = self.lattice(x, d, s, config)
        self.x_history = [x] + self.x_history[:TAPS - 1]
        self.u_history = [u] + self.u_history[:TAPS - 1]
        return out, clamped


# Input rules and the whole block

class Output:
    __slots__ = ("rx_index", "rx_cycle", "carrier", "value", "saturated")

    def __init__(self, rx_index, rx_cycle, carrier, value, saturated):
        self.rx_index = rx_index
        self.rx_cycle = rx_cycle
        self.carrier = carrier
        self.value = value
        self.saturated = saturated

    @property
    def word(self):
        return pack(self.value)

    def __repr__(self):
        return "Output(rx=%d, cycle=%d, carrier=%d, I=%d, Q=%d%s)" % (
            self.rx_index, self.rx_cycle, self.carrier, self.value[0], self.value[1],
            ", saturated" if self.saturated else "")


class Model:
    """The block as seen at its ports.

    Feed beats in cycle order with beat(); within one cycle the reference is
    taken before the received sample. A cycle is the clk edge at which the
    beat is seen at the port. Outputs collect in self.outputs.
    """

    def __init__(self, config=None):
        self.config = config or Config()
        self.rx_drops = 0
        self.ref_drops = 0
        self.sat_count = 0
        self.stale = [False] * CARRIERS
        self.ready = True
        self.clear_datapath()
        self.start_segment()

    def clear_datapath(self):
        """Per-carrier and input state back to reset; counters and flags kept."""
        self.carriers = [Carrier() for _ in range(CARRIERS)]
        self.last_accept = {"rx": None, "ref": None}
        self.last_accept_carrier = {"rx": [None] * CARRIERS, "ref": [None] * CARRIERS}
        self.reference = [ZERO] * CARRIERS
        self.fresh_reference = [False] * CARRIERS
        # Received samples with no reference at all since reset. Their stale
        # flag is not defined, so the cases avoid them.
        self.any_reference = [False] * CARRIERS
        self.unpaired_first = 0
        self.accepted = 0

    def start_segment(self):
        self.rx_index = 0
        self.outputs = []

    def copy(self):
        other = Model.__new__(Model)
        other.__dict__.update(self.__dict__)
        other.config = Config(self.config.step, self.config.floor)
        other.stale = list(self.stale)
        other.carriers = [carrier.copy() for carrier in self.carriers]
        other.last_accept = dict(self.last_accept)
        other.last_accept_carrier = {key: list(value)
                                     for key, value in self.last_accept_carrier.items()}
        other.reference = list(self.reference)
        other.fresh_reference = list(self.fresh_reference)
        other.any_reference = list(self.any_reference)
        other.outputs = list(self.outputs)
        return other

    @property
    def flags(self):
        value = sum(1 << c for c in range(CARRIERS) if self.stale[c])
        return value | 0x30

    def accepts(self, cycle, stream, carrier):
        if not self.ready:
            return False
        last = self.last_accept[stream]
        if last is not None and cycle - last < STREAM_SPACING:
            return False
        last = self.last_accept_carrier[stream][carrier]
        if last is not None and cycle - last < CARRIER_SPACING:
            return False
        return True

    def beat(self, cycle, stream, carrier, word):
        """Apply one beat. Returns True when it is accepted."""
        if stream == "rx":
            index = self.rx_index
            self.rx_index += 1
        accepted = self.accepts(cycle, stream, carrier)
        if not accepted:
            if stream == "rx":
                self.rx_drops = min(self.rx_drops + 1, 0xFFFF)
            else:
                self.ref_drops = min(self.ref_drops + 1, 0xFFFF)
            return False
        self.last_accept[stream] = cycle
        self.last_accept_carrier[stream][carrier] = cycle
        sample = unpack(word)
        if stream == "ref":
            self.reference[carrier] = sample
            self.fresh_reference[carrier] = True
            self.any_reference[carrier] = True
            return True
        if not self.fresh_reference[carrier]:
            self.stale[carrier] = True
            if not self.any_reference[carrier]:
                self.unpaired_first += 1
        self.fresh_reference[carrier] = False
        out, clamped = self.carriers[carrier].sample(self.reference[carrier], sample, self.config)
        if clamped:
            self.sat_count = min(self.sat_count + 1, 0xFFFF)
        self.outputs.append(Output(index, cycle, carrier, out, clamped))
        self.accepted += 1
        return True

    def run(self, beats):
        """Apply (cycle, stream, carrier, word) beats, sorting them first."""
        order = {"ref": 0, "rx": 1}
        for cycle, stream, carrier, word in sorted(beats, key=lambda b: (b[0], order[b[1]])):
            self.beat(cycle, stream, carrier, word)
        return self.outputs


# Self-test

def recip_error(power):
    y, z = recip(power)
    exact = (1 << 30) / power
    return (y * (1 << z) - exact) / exact


def self_test(verbose=True):
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    check("recip(0)", recip(0) == (32767, 15))
    check("recip(1)", recip(1) == (32766, 15))
    check("recip(32767)", recip(32767) == (16384, 1))
    worst = 0.0
    for power in range(1, 1 << 15):
        error = recip_error(power)
        worst = max(worst, abs(error))
        y, z = recip(power)
        if not (0 <= y <= 32767 and 0 <= z <= 15):
            check("recip(%d) range" % power, False)
    # Newton's step from a 64-entry table leaves about 2^-14, plus the clamp at 32767
    check("recip error bound", worst <= 2.0 ** -13)

    check("rne tie to even down", rne(1 << 14, 15) == 0)
    check("rne tie to even up", rne(3 << 14, 15) == 2)
    check("rne negative tie", rne(-(1 << 14), 15) == 0)
    check("rne negative tie odd", rne(-(3 << 14), 15) == -2)
    check("rne above half", rne((1 << 14) + 1, 15) == 1)
    check("sat high", sat(2048, 12) == 2047)
    check("sat low", sat(-2049, 12) == -2048)
    check("sh", sh(-5, -1) == -3 and sh(3, 2) == 12)

    out, clamped = cancelled_output((2047, -2048), (-(1 << 20), 1 << 20))
    check("output saturates", out == (2047, -2048) and clamped)
    out, clamped = cancelled_output((5, 5), (1 << 14, 3 << 14))
    check("output tie", out == (4, 4) and not clamped)

    # Reference and received sample in one cycle
    model = Model()
    model.beat(100, "ref", 2, pack((100, -50)))
    model.beat(100, "rx", 2, pack((10, 20)))
    check("same cycle pairing", model.carriers[2].x_history[0] == (100, -50))
    model.beat(120, "rx", 1, pack((1, 1)))
    check("stream spacing", model.rx_drops == 1)
    model.beat(211, "ref", 2, pack((1, 1)))
    model.beat(212, "ref", 2, pack((1, 1)))
    check("carrier spacing", model.ref_drops == 1)
    model.beat(300, "rx", 3, pack((1, 1)))
    model.beat(412, "rx", 3, pack((1, 1)))
    check("stale flag", model.stale[3] and not model.stale[2])

    if verbose:
        print("reciprocal worst relative error %.3g (bound %.3g)" % (worst, 2.0 ** -13))
        for name in failures:
            print("FAIL %s" % name)
        print("self-test %s" % ("passed" if not failures else "FAILED"))
    return not failures


# Command line

def parse_int(text):
    return int(text, 0)


def command_run(arguments):
    """Beats from a text file: 'cycle rx|ref carrier I Q' per line."""
    model = Model(Config(arguments.step, arguments.floor))
    beats = []
    with open(arguments.beats) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            cycle, stream, carrier, i_part, q_part = fields
            beats.append((int(cycle), stream, int(carrier), pack((int(i_part), int(q_part)))))
    for output in model.run(beats):
        print("%d %d %d %d %d" % (output.rx_index, output.rx_cycle, output.carrier,
                                  output.value[0], output.value[1]))
    print("# rx_drops %d ref_drops %d sat_count %d flags 0x%04X" % (
        model.rx_drops, model.ref_drops, model.sat_count, model.flags))


def command_demo(arguments):
    rng = random.Random(arguments.seed)
    model = Model()
    beats = []
    for n in range(arguments.samples):
        cycle = 28 * n
        carrier = n % CARRIERS
        x = (rng.randint(-1000, 1000), rng.randint(-1000, 1000))
        beats.append((cycle, "ref", carrier, pack(x)))
        beats.append((cycle + 3, "rx", carrier, pack((x[1] // 2, -x[0] // 2))))
    for output in model.run(beats):
        print(output)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kirriemuir-EC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="check the arithmetic")
    recip_parser = commands.add_parser("recip", help="print recip(p)")
    recip_parser.add_argument("power", type=parse_int, nargs="+")
    run_parser = commands.add_parser("run", help="run beats from a file")
    run_parser.add_argument("beats")
    run_parser.add_argument("--step", type=parse_int, default=DEFAULT_STEP)
    run_parser.add_argument("--floor", type=parse_int, default=DEFAULT_FLOOR)
    demo_parser = commands.add_parser("demo", help="print outputs of a short random run")
    demo_parser.add_argument("--samples", type=int, default=16)
    demo_parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    if arguments.command == "selftest":
        return 0 if self_test() else 1
    if arguments.command == "recip":
        for power in arguments.power:
            print("recip(%d) = y %d, z %d" % ((power,) + recip(power)))
        return 0
    if arguments.command == "run":
        command_run(arguments)
        return 0
    command_demo(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
