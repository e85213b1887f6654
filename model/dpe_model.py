"""Bit-exact reference model of LOVAGE-DPE, one function per step of its arithmetic."""

import math

# CORDIC
CORDIC_ANGLES = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20,
                 10, 5, 3, 1]
CORDIC_ITERATIONS = 16
CORDIC_BITS = 24
ANGLE_BITS = 18
GAIN_COMPENSATION = 39796
NORMALIZED_LIMIT = 1 << 17
HALF_TURN = 131072
QUARTER_TURN = 65536

# Tables built from their defining formulas
LOGC = [round(2048 * (math.log2(1 + (i + 0.5) / 32) - (i + 0.5) / 32)) for i in range(32)]
EXPT = [round(32768 * 2 ** (i / 64)) for i in range(64)]

# Partition datapath
DWELL_LENGTH = 64
PULSE_COUNT = 128
PASS1_BITS = 18
STEP2_BITS = 18
STEP4_BITS = 20
NOTCH_BITS = 20
ACCUMULATOR_BITS = 42
SHIFT_TRIP1 = 7
SHIFT_TRIP2 = 11
POWER_LIMIT = (1 << 31) - 1

# Engine constants
CORDIC_GAIN_LOG = 1474
DB_SCALE = 3083
WIDTH_CONSTANT = 16556
LAG1_COUNT_LOG = 47
RHO_CONSTANT = 15 << 11
TRIP2_POWER_OFFSET = 8192

# Flags
SEQ_ERROR = 1 << 0
SHORT = 1 << 1
SETTINGS = 1 << 2
EMPTY = 1 << 3
H_FLOOR = 1 << 4
V_FLOOR = 1 << 5

# Ring
PARTITIONS = 8
PARTITION_OF_HOP = [None, 0, 4, 5, 1, 2, 6, 7, 3]
HOP_OF_PARTITION = [PARTITION_OF_HOP.index(p) for p in range(PARTITIONS)]
NOTCH_RESET = [0x2, 0x0, 0x0]
TOP_SETTING_BYTES = 0x16
TOP_STATUS = 0x20
PARTITION_NOTCH = 0x80
PARTITION_STATUS = 0x88


class BoundError(ArithmeticError):
    """A value left the range that the specification guarantees."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def usat16(value):
    return max(0, min(0xFFFF, value))


def check_cordic(x, y):
    if not (fits(x, CORDIC_BITS) and fits(y, CORDIC_BITS)):
        raise BoundError(f"CORDIC register out of {CORDIC_BITS} bits: ({x}, {y})")


# Rotator

def cordic_rotate(x, y, angle, out_bits):
    """Rotate (x, y) by angle (1/65536 turn) with gain compensation."""
    angle &= 0xFFFF
    X = x << 2
    Y = y << 2
    Z = signed(angle, 16) << 2
    quadrant = angle >> 14
    if quadrant == 1:
        X, Y = -Y, X
        Z -= QUARTER_TURN
    elif quadrant == 2:
        X, Y = Y, -X
        Z += QUARTER_TURN
    check_cordic(X, Y)

    for i in range(CORDIC_ITERATIONS):
        d = 1 if Z >= 0 else -1
        X, Y = X - d * (Y >> i), Y + d * (X >> i)
        Z = signed(Z - d * CORDIC_ANGLES[i], ANGLE_BITS)
        check_cordic(X, Y)

    x_out = saturate((X * GAIN_COMPENSATION) >> 18, out_bits)
    y_out = saturate((Y * GAIN_COMPENSATION) >> 18, out_bits)
    return x_out, y_out


def cordic_vector(x, y):
    """Angle (1/65536 turn) and uncompensated magnitude of (x, y)."""
    X = x << 2
    Y = y << 2
    Z = 0
    if X < 0:
        X, Y = -X, -Y
        Z = HALF_TURN
    check_cordic(X, Y)

    for i in range(CORDIC_ITERATIONS):
        d = 1 if Y < 0 else -1
        X, Y = X - d * (Y >> i), Y + d * (X >> i)
        Z = signed(Z - d * CORDIC_ANGLES[i], ANGLE_BITS)
        check_cordic(X, Y)

    angle = ((Z + 2) >> 2) % 65536
    magnitude = X >> 2
    return angle, magnitude


def normalize(a, b):
    """Shift a pair down until its larger magnitude is below 2^17."""
    largest = max(abs(a), abs(b))
    shift = 0
    while (largest >> shift) >= NORMALIZED_LIMIT:
        shift += 1
    return a >> shift, b >> shift, shift


def vector(a, b):
    """Normalized vectoring: (angle, magnitude, shift)."""
    x, y, shift = normalize(a, b)
    angle, magnitude = cordic_vector(x, y)
    return angle, magnitude, shift


def rotate_pair(sample, angle, out_bits):
    return tuple(cordic_rotate(value[0], value[1], angle, out_bits) for value in sample)


# Notch

def notch_weight(register, tap):
    """Twice the tap coefficient, from a notch register (bit 2 sign, bits 1:0 code)."""
    code = register & 0x3
    magnitudes = [0, 1, 2, 4] if tap == 1 else [0, 1, 2, 2]
    magnitude = magnitudes[code]
    return -magnitude if register & 0x4 else magnitude


def notch_weights(registers):
    return [notch_weight(registers[tap], tap) for tap in range(3)]


def notch(current, previous, before_previous, weights):
    """One complex notch output from b[k], b[k-1] and b[k-2]."""
    w0, w1, w2 = weights
    result = []
    for part in range(2):
        total = w0 * current[part] + w1 * previous[part] + w2 * before_previous[part]
        value = total >> 1
        if not fits(value, NOTCH_BITS):
            raise BoundError(f"notch output {value} out of {NOTCH_BITS} bits")
        result.append(value)
    return tuple(result)


# Sums

def times_conjugate(u, w):
    return u[0] * w[0] + u[1] * w[1], u[1] * w[0] - u[0] * w[1]


def accumulate(h_values, v_values):
    """The eight 42-bit sums of one pass over s_h[k] and s_v[k]."""
    sums = [0] * 8
    for k in range(len(h_values)):
        h = h_values[k]
        v = v_values[k]
        sums[0] += h[0] * h[0] + h[1] * h[1]
        sums[1] += v[0] * v[0] + v[1] * v[1]
        if k >= 1:
            lag_h = times_conjugate(h, h_values[k - 1])
            lag_v = times_conjugate(v, v_values[k - 1])
            sums[2] += lag_h[0]
            sums[3] += lag_h[1]
            sums[4] += lag_v[0]
            sums[5] += lag_v[1]
        cross = times_conjugate(h, v)
        sums[6] += cross[0]
        sums[7] += cross[1]

    for index, value in enumerate(sums):
        if not fits(value, ACCUMULATOR_BITS):
            raise BoundError(f"sum {index} = {value} wraps in {ACCUMULATOR_BITS} bits")
    return sums


def stored_words(sums, shift, flag_h, flag_v):
    """Shift a trip's sums to 32 bits, with gate flags in bit 31 of the powers."""
    words = []
    for index, value in enumerate(sums):
        value >>= shift
        if index < 2:
            flag = flag_h if index == 0 else flag_v
            word = min(value, POWER_LIMIT) | (int(flag) << 31)
        else:
            word = saturate(value, 32) & 0xFFFFFFFF
        words.append(word)
    return words


def beat_words(words):
    """Split eight stored sums into the low and high 128-bit bank words."""
    low = 0
    high = 0
    for j in range(4):
        low |= words[j] << (32 * j)
        high |= words[4 + j] << (32 * j)
    return low, high


# Pass 1 and pass 2

def code_angle(code_value):
    return (code_value & 0xFF) << 8


def pass1_rotate(sample, code_value):
    return rotate_pair(sample, -code_angle(code_value), PASS1_BITS)


def doppler_phase(sums):
    """Mean first-trip Doppler phase from the combined lag-1 sum."""
    angle, _, _ = vector(sums[2] + sums[4], sums[3] + sums[5])
    return angle


def pass2(raw, first, phi_d, code, notch_registers):
    """Derotate, notch and recohere a stored dwell, giving d_h[k] and d_v[k]."""
    weights = notch_weights(notch_registers)
    # Step 4 recoheres at pulse m: the notch's centre tap, max(k - 1, 0), when
    # tap 1 or tap 2 is in use, else the newest tap, k.
    centre = weights[1] != 0 or weights[2] != 0

    def recohered(k):
        return max(k - 1, 0) if centre else k

    angles = []
    for m in range(len(raw)):
        pulse = (first + m) % PULSE_COUNT
        previous_pulse = (first + m - 1) % PULSE_COUNT
        angles.append((code_angle(code[pulse]) - code_angle(code[previous_pulse]) + m * phi_d) % 65536)
    history = [None, None]
    d_h = []
    d_v = []
    for k, sample in enumerate(raw):
        pulse = (first + k) % PULSE_COUNT
        theta = (k * phi_d) % 65536

        b = rotate_pair(sample, -(code_angle(code[pulse]) + theta), STEP2_BITS)

        # The notch history starts as two copies of b[0], not zeros, so a constant
        # first trip is removed from the first sample on.
        c = []
        for polarization in range(2):
            if history[polarization] is None:
                history[polarization] = [b[polarization], b[polarization]]
            previous, before_previous = history[polarization]
            c.append(notch(b[polarization], previous, before_previous, weights))
            history[polarization] = [b[polarization], previous]

        d = rotate_pair(c, angles[recohered(k)], STEP4_BITS)
        d_h.append(d[0])
        d_v.append(d[1])
    return d_h, d_v


# Engine

def log2q(x):
    if not 1 <= x < (1 << 34):
        raise BoundError(f"log2q argument {x} out of range")
    n = x.bit_length() - 1
    f = ((x << 40) >> n) >> 29 & 2047
    return (n << 11) + f + LOGC[f >> 6]


def exp2q(y):
    n = y >> 11
    f = y & 2047
    t = EXPT[f >> 5]
    if n >= 0:
        return (t << n) >> 15
    return t >> (15 - n)


def split_trip(words):
    """Flag-free powers, the two power flags and the six signed sums of a trip."""
    p_h = words[0] & POWER_LIMIT
    p_v = words[1] & POWER_LIMIT
    flag_h = words[0] >> 31
    flag_v = words[1] >> 31
    others = [signed(word, 32) for word in words[2:]]
    return p_h, p_v, flag_h, flag_v, others


def trip_moments(words, trip, settings):
    """The six moments and the floor flags of one trip."""
    p_h, p_v, _, _, (r1h_re, r1h_im, r1v_re, r1v_im, rhv_re, rhv_im) = split_trip(words)
    noise_h, noise_v = settings.noise(trip)

    sh = max(p_h - noise_h, 1)
    sv = max(p_v - noise_v, 1)
    floors = (H_FLOOR if p_h <= noise_h else 0) | (V_FLOOR if p_v <= noise_v else 0)

    lh = log2q(sh)
    lv = log2q(sv)
    ls = log2q(sh + sv)

    phi1, m1, s1 = vector(r1h_re + r1v_re, r1h_im + r1v_im)
    phi2, m2, s2 = vector(rhv_re, rhv_im)
    l1 = log2q(max(m1, 1)) + (s1 << 11) - CORDIC_GAIN_LOG
    l2 = log2q(max(m2, 1)) + (s2 << 11) - CORDIC_GAIN_LOG

    e = TRIP2_POWER_OFFSET if trip else 0
    z = sat16((((lh + e) * DB_SCALE) >> 16) + settings.z_offset())
    zdr = sat16((((lh - lv) * DB_SCALE) >> 16) + settings.zdr_offset())
    vel = (-phi1) % 65536
    dd = max(ls - l1 - LAG1_COUNT_LOG, 0)
    width = 0 if dd == 0 else usat16(exp2q((log2q(dd) >> 1) + WIDTH_CONSTANT))
    rho = usat16(exp2q(l2 - ((lh + lv) >> 1) + RHO_CONSTANT))
    phidp = (phi2 + settings.phidp_offset()) % 65536
    return (z, zdr, vel, width, rho, phidp), floors


def gate_flags(trip1_words, trip2_words):
    _, _, seq_error, short, _ = split_trip(trip1_words)
    _, _, settings_flag, empty, _ = split_trip(trip2_words)
    return ((SEQ_ERROR if seq_error else 0) | (SHORT if short else 0)
            | (SETTINGS if settings_flag else 0) | (EMPTY if empty else 0))


def result_beat(moments, flags, trip, gate_seq):
    z, zdr, vel, width, rho, phidp = moments
    beat = z & 0xFFFF
    beat |= (zdr & 0xFFFF) << 16
    beat |= vel << 32
    beat |= width << 48
    beat |= rho << 64
    beat |= phidp << 80
    beat |= (flags & 0x7FFF) << 96
    beat |= trip << 111
    beat |= (gate_seq & 0xFFFF) << 112
    return beat


def unpack_beat(beat):
    """Fields of a result beat, for messages and tests."""
    return {
        "z": signed(beat & 0xFFFF, 16),
        "zdr": signed((beat >> 16) & 0xFFFF, 16),
        "vel": (beat >> 32) & 0xFFFF,
        "width": (beat >> 48) & 0xFFFF,
        "rho": (beat >> 64) & 0xFFFF,
        "phidp": (beat >> 80) & 0xFFFF,
        "flags": (beat >> 96) & 0x7FFF,
        "trip": (beat >> 111) & 1,
        "gate_seq": (beat >> 112) & 0xFFFF,
    }


# Sample format

def pack_sample(h, v, pulse, start):
    word = h[0] & 0xFFFF
    word |= (h[1] & 0xFFFF) << 16
    word |= (v[0] & 0xFFFF) << 32
    word |= (v[1] & 0xFFFF) << 48
    word |= (pulse & 0x7F) << 64
    word |= int(bool(start)) << 71
    return word


def unpack_sample(word):
    h = (signed(word & 0xFFFF, 16), signed((word >> 16) & 0xFFFF, 16))
    v = (signed((word >> 32) & 0xFFFF, 16), signed((word >> 48) & 0xFFFF, 16))
    pulse = (word >> 64) & 0x7F
    start = (word >> 71) & 1
    return h, v, pulse, start


# Settings held in the ring's core domain

class Settings:
    def __init__(self):
        self.reset()

    def reset(self):
        self.code = [[0] * PULSE_COUNT for _ in range(PARTITIONS)]
        self.notch = [list(NOTCH_RESET) for _ in range(PARTITIONS)]
        self.orphan = [False] * PARTITIONS
        self.top = [0] * TOP_SETTING_BYTES
        self.misaligned = False

    def top_value(self, address, size):
        return sum(self.top[address + i] << (8 * i) for i in range(size))

    def noise(self, trip):
        base = 8 * trip
        return self.top_value(base, 4), self.top_value(base + 4, 4)

    def z_offset(self):
        return signed(self.top_value(0x10, 2), 16)

    def zdr_offset(self):
        return signed(self.top_value(0x12, 2), 16)

    def phidp_offset(self):
        return self.top_value(0x14, 2)


# Distributor

class Distributor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.next = 0
        self.started = 0
        self.previous_start = None
        self.waiting_for_start = True

    def route(self, start):
        """Transfers for one accepted sample: a list of (partition, is_skip), and
        whether the sample set the misaligned bit."""
        if self.waiting_for_start and not start:
            return [], False

        transfers = []
        misaligned = False
        group_start = start and (self.waiting_for_start or self.previous_start is False
                                 or self.started >> self.next & 1)
        if group_start:
            if self.started:
                transfers = [(p, True) for p in range(PARTITIONS) if not self.started >> p & 1]
            misaligned = self.next != 0 or bool(transfers)
            self.started = 0
            self.next = 0
            self.waiting_for_start = False

        transfers.append((self.next, False))
        if start:
            self.started |= 1 << self.next
        self.next = (self.next + 1) % PARTITIONS
        self.previous_start = bool(start)
        return transfers, misaligned


# Partitions

class Gate:
    def __init__(self, partition, index):
        self.partition = partition
        self.index = index
        self.raw = []
        self.a_h = []
        self.a_v = []
        self.first = None
        self.last_pulse = None
        self.seq_error = False
        self.short = False
        self.settings = False
        self.empty = False
        self.complete = False
        self.phi_d = None
        self.trip1 = None
        self.trip2 = None

    @property
    def address(self):
        return self.index % 256


class Partition:
    def __init__(self, number, settings):
        self.number = number
        self.settings = settings
        self.reset()

    def reset(self):
        self.gates = []
        self.open_gate = None

    def new_gate(self):
        gate = Gate(self.number, len(self.gates))
        self.gates.append(gate)
        return gate

    def close_open_gate(self):
        if self.open_gate is not None:
            self.open_gate.short = True
            self.finish(self.open_gate)
            self.open_gate = None

    def take_sample(self, h, v, pulse, start):
        if start:
            self.close_open_gate()
            self.open_gate = self.new_gate()
        elif self.open_gate is None:
            self.settings.orphan[self.number] = True
            return

        gate = self.open_gate
        self.pass1_sample(gate, h, v, pulse)
        if len(gate.raw) == DWELL_LENGTH:
            self.finish(gate)
            self.open_gate = None

    def take_skip(self):
        self.close_open_gate()
        gate = self.new_gate()
        gate.empty = True
        gate.short = True
        self.finish(gate)

    def pass1_sample(self, gate, h, v, pulse):
        if gate.first is None:
            gate.first = pulse
        elif pulse != (gate.last_pulse + 1) % PULSE_COUNT:
            gate.seq_error = True
        gate.last_pulse = pulse

        a_h, a_v = pass1_rotate((h, v), self.settings.code[self.number][pulse])
        gate.raw.append((h, v))
        gate.a_h.append(a_h)
        gate.a_v.append(a_v)

    def finish(self, gate):
        """Trip-1 entry, Doppler, pass 2 and trip-2 entry of a closed gate."""
        sums1 = accumulate(gate.a_h, gate.a_v)
        gate.trip1 = stored_words(sums1, SHIFT_TRIP1, gate.seq_error, gate.short)

        if gate.raw:
            gate.phi_d = doppler_phase(sums1)
            d_h, d_v = pass2(gate.raw, gate.first, gate.phi_d,
                             self.settings.code[self.number], self.settings.notch[self.number])
        else:
            d_h, d_v = [], []
        sums2 = accumulate(d_h, d_v)
        gate.trip2 = stored_words(sums2, SHIFT_TRIP2, gate.settings, gate.empty)
        gate.complete = True

    def mark_in_flight(self):
        if self.open_gate is not None:
            self.open_gate.settings = True


# Block

class DpeModel:
    """Transaction-level model of the block: order and values, not cycles."""

    def __init__(self):
        self.settings = Settings()
        self.distributor = Distributor()
        self.partitions = [Partition(p, self.settings) for p in range(PARTITIONS)]
        self.next_gate = 0
        self.beats = []

    # Resets

    def core_reset(self):
        self.distributor.reset()
        for partition in self.partitions:
            partition.reset()
        self.next_gate = 0
        self.beats = []

    def ring_reset(self):
        # The core-side copy of a ring reset counts as a settings write.
        for partition in self.partitions:
            partition.mark_in_flight()
        self.settings.reset()

    # Ring registers

    def write(self, hop, address, data):
        data &= 0xFF
        if hop == 0:
            if address < TOP_SETTING_BYTES:
                self.settings.top[address] = data
            elif address == TOP_STATUS:
                self.settings.misaligned = False
            return

        number = PARTITION_OF_HOP[hop]
        if address < PULSE_COUNT:
            self.settings.code[number][address] = data
            self.partitions[number].mark_in_flight()
        elif PARTITION_NOTCH <= address < PARTITION_NOTCH + 3:
            self.settings.notch[number][address - PARTITION_NOTCH] = data & 0x7
            self.partitions[number].mark_in_flight()
        elif address == PARTITION_STATUS:
            self.settings.orphan[number] = False

    def read(self, hop, address):
        if hop == 0:
            if address < TOP_SETTING_BYTES:
                return self.settings.top[address]
            if address == TOP_STATUS:
                return int(self.settings.misaligned)
            return 0

        number = PARTITION_OF_HOP[hop]
        if address < PULSE_COUNT:
            return self.settings.code[number][address]
        if PARTITION_NOTCH <= address < PARTITION_NOTCH + 3:
            return self.settings.notch[number][address - PARTITION_NOTCH]
        if address == PARTITION_STATUS:
            return int(self.settings.orphan[number])
        return 0

    # Sample stream

    def accept(self, word):
        """One sample taken at smp_data; returns the transfers it caused."""
        h, v, pulse, start = unpack_sample(word)
        transfers, misaligned = self.distributor.route(start)
        if misaligned:
            self.settings.misaligned = True
        for number, is_skip in transfers:
            if is_skip:
                self.partitions[number].take_skip()
            else:
                self.partitions[number].take_sample(h, v, pulse, start)
        self.run_engine()
        return transfers

    def run_engine(self):
        """Read every gate that is stored, in gate order, and send its two beats."""
        while True:
            number = self.next_gate % PARTITIONS
            index = self.next_gate // PARTITIONS
            gates = self.partitions[number].gates
            if index >= len(gates) or not gates[index].complete:
                return
            gate = gates[index]
            flags = gate_flags(gate.trip1, gate.trip2)
            for trip, words in enumerate((gate.trip1, gate.trip2)):
                moments, floors = trip_moments(words, trip, self.settings)
                self.beats.append(result_beat(moments, flags | floors, trip, self.next_gate))
            self.next_gate += 1

    def take_beats(self):
        beats = self.beats
        self.beats = []
        return beats

    def open_gates(self):
        return sum(partition.open_gate is not None for partition in self.partitions)

    def bank_entries(self, number):
        """(address, the four beats for brd_req_sel 0 to 3) of a partition's stored gates."""
        return [(gate.address, list(beat_words(gate.trip1) + beat_words(gate.trip2)))
                for gate in self.partitions[number].gates if gate.complete]
